-- Plane store write port and read bypass, one rule per clk cycle

const
  FORWARD_WRITE: 1;      -- plane write register into the stage-1 mux
  FORWARD_PREVIOUS: 1;   -- copy of the previous plane write into the mux

  PLANES: 2;
  VALUES: 4;
  JUNK: VALUES;          -- macro read of the record written on the same edge

type
  plane_index: 0..PLANES-1;
  record_data: 0..VALUES-1;
  read_bus: 0..VALUES;

  plane_write: record
    valid: boolean;
    index: plane_index;
    data: record_data;
  end;

  issue_stage: record
    valid: boolean;
    index: plane_index;
    data: read_bus;
    expected: record_data;
  end;

var
  store: array [plane_index] of record_data;
  reference: array [plane_index] of record_data;
  write: plane_write;            -- record accepted on the last edge
  previous: plane_write;         -- record written on the last edge
  issue: issue_stage;            -- stage 0, macro read data

procedure clear_write(var s: plane_write);
begin
  s.valid := false;
  undefine s.index;
  undefine s.data;
end;

ruleset first: record_data; second: record_data do
  startstate
  begin
    store[0] := first;
    store[1] := second;
    reference := store;
    clear_write(write);
    clear_write(previous);
    issue.valid := false;
    undefine issue.index;
    undefine issue.data;
    undefine issue.expected;
  end;
end;

-- One clk cycle.  pl_ and wi_ may both transfer on the edge that ends it.
-- The item's plane index goes to the macro read address from wi_data, so
-- the read is captured on the edge that accepts the item.
ruleset load: boolean; load_index: plane_index; load_data: record_data;
        accept: boolean; item_index: plane_index do
  rule "clk"
    (load | (load_index = 0 & load_data = 0))
    & (accept | item_index = 0)
  ==>
  var
    selected: read_bus;
    read_data: read_bus;
  begin
    -- stage-0 mux, newest record first
    if issue.valid then
      selected := issue.data;
      if FORWARD_PREVIOUS = 1 & previous.valid & previous.index = issue.index then
        selected := previous.data;
      end;
      if FORWARD_WRITE = 1 & write.valid & write.index = issue.index then
        selected := write.data;
      end;
      assert selected != JUNK "item used the macro's undefined read data";
      assert selected = issue.expected "item did not see its newest plane record";
    end;

    -- macro read captured on this edge
    if accept then
      if write.valid & write.index = item_index then
        read_data := JUNK;
      else
        read_data := store[item_index];
      end;
    end;

    -- a record accepted on this edge is seen by an item accepted on it
    if load then
      reference[load_index] := load_data;
    end;

    -- clock edge
    if write.valid then
      store[write.index] := write.data;
    end;
    previous := write;

    if load then
      write.valid := true;
      write.index := load_index;
      write.data := load_data;
    else
      clear_write(write);
    end;

    issue.valid := accept;
    if accept then
      issue.index := item_index;
      issue.data := read_data;
      issue.expected := reference[item_index];
    else
      undefine issue.index;
      undefine issue.data;
      undefine issue.expected;
    end;
  end;
end;
