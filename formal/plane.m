-- Plane store, stages 0 and 1, one rule per clk cycle

const
  FORWARD_PREVIOUS: 1;   -- copy of the previous plane write into the stage-1 mux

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

  item_stage: record
    valid: boolean;
    index: plane_index;
    expected: record_data;
  end;

  read_stage: record
    valid: boolean;
    bypass: boolean;
    data: read_bus;
    expected: record_data;
  end;

var
  store: array [plane_index] of record_data;
  reference: array [plane_index] of record_data;
  write: plane_write;            -- write register, record accepted on the last edge
  previous: read_bus;            -- copy of the last record written
  item: item_stage;              -- stage 0, item register and macro read address
  read: read_stage;              -- stage 1, bypass flag and macro read data

procedure clear_write(var stage: plane_write);
begin
  stage.valid := false;
  undefine stage.index;
  undefine stage.data;
end;

procedure clear_item(var stage: item_stage);
begin
  stage.valid := false;
  undefine stage.index;
  undefine stage.expected;
end;

procedure clear_read(var stage: read_stage);
begin
  stage.valid := false;
  undefine stage.bypass;
  undefine stage.data;
  undefine stage.expected;
end;

ruleset first: record_data; second: record_data do
  startstate
  begin
    store[0] := first;
    store[1] := second;
    reference := store;
    clear_write(write);
    previous := JUNK;
    clear_item(item);
    clear_read(read);
  end;
end;

-- One clk cycle.  A record and an item may both be accepted on the edge
-- that ends it.
ruleset load: boolean; load_index: plane_index; load_data: record_data;
        accept: boolean; accept_index: plane_index do
  rule "clk"
    (load | (load_index = 0 & load_data = 0))
    & (accept | accept_index = 0)
  ==>
  var
    selected: read_bus;
    read_data: read_bus;
  begin
    -- stage-1 mux
    if read.valid then
      selected := read.data;
      if FORWARD_PREVIOUS = 1 & read.bypass then
        selected := previous;
      end;
      assert selected != JUNK "item used the macro's undefined read data";
      assert selected = read.expected "item did not see its newest plane record";
    end;

    -- macro read of the stage-0 plane
    if item.valid then
      if write.valid & write.index = item.index then
        read_data := JUNK;
      else
        read_data := store[item.index];
      end;
    end;

    -- an item sees every record accepted on or before its own edge
    if load then
      reference[load_index] := load_data;
    end;

    -- clock edge
    if item.valid then
      read.valid := true;
      read.bypass := write.valid & write.index = item.index;
      read.data := read_data;
      read.expected := item.expected;
    else
      clear_read(read);
    end;

    if write.valid then
      store[write.index] := write.data;
      previous := write.data;
    end;

    if load then
      write.valid := true;
      write.index := load_index;
      write.data := load_data;
    else
      clear_write(write);
    end;

    if accept then
      item.valid := true;
      item.index := accept_index;
      item.expected := reference[accept_index];
    else
      clear_item(item);
    end;
  end;
end;
