-- Query table merge pipeline with AHB table access, one rule per clk cycle

const
  FORWARD_WRITE: 1;      -- write register into the addition
  FORWARD_PREVIOUS: 1;   -- copy of the previous write into the read data
  AHB_PRIORITY: 1;       -- 0: AHB accesses use free cycles only

  ENTRIES: 2;
  VALUES: 4;
  JUNK: VALUES;          -- macro read of the entry written on the same edge
  WAIT_LIMIT: 3;         -- cycles an AHB access may wait for a slot

type
  entry: 0..ENTRIES-1;
  total: 0..VALUES-1;
  read_bus: 0..VALUES;
  operation: enum {MERGE, TABLE_READ, TABLE_WRITE};
  wait_count: 0..WAIT_LIMIT;

  stage: record
    valid: boolean;
    op: operation;
    index: entry;
    data: read_bus;      -- write data for TABLE_WRITE, read data otherwise
  end;

  write_stage: record
    valid: boolean;
    index: entry;
    data: total;
  end;

  table_request: record
    valid: boolean;
    write: boolean;
    index: entry;
    data: total;
  end;

var
  table: array [entry] of total;
  reference: array [entry] of total;
  read: stage;                   -- read address to the macro
  add: stage;                    -- macro read data, addition
  write: write_stage;            -- write register
  previous: write_stage;         -- last edge's write
  request: table_request;        -- from the register file, held until taken
  waited: wait_count;

procedure clear_stage(var s: stage);
begin
  s.valid := false;
  undefine s.op;
  undefine s.index;
  undefine s.data;
end;

procedure clear_write(var s: write_stage);
begin
  s.valid := false;
  undefine s.index;
  undefine s.data;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.write;
  undefine request.index;
  undefine request.data;
end;

ruleset first: total; second: total do
  startstate
  begin
    table[0] := first;
    table[1] := second;
    reference := table;
    clear_stage(read);
    clear_stage(add);
    clear_write(write);
    clear_write(previous);
    clear_request();
    waited := 0;
  end;
end;

-- One clk cycle.  A merge may be waiting in the queue (merge_index), and a
-- new table access may arrive from the register file when none is held.
ruleset merge_waiting: boolean; merge_index: entry;
        arrives: boolean; arrive_write: boolean; arrive_index: entry; arrive_data: total do
  rule "clk"
    (merge_waiting | merge_index = 0)
    & (arrives | (!arrive_write & arrive_index = 0 & arrive_data = 0))
    & (!arrives | !request.valid)
    & (arrive_write | arrive_data = 0)
  ==>
  var
    operand: read_bus;
    result: total;
    read_data: read_bus;
    take_request: boolean;
  begin
    -- operand mux and addition, newest write first
    if add.valid then
      operand := add.data;
      if add.op != TABLE_WRITE then
        if FORWARD_PREVIOUS = 1 & previous.valid & previous.index = add.index then
          operand := previous.data;
        end;
        if FORWARD_WRITE = 1 & write.valid & write.index = add.index then
          operand := write.data;
        end;
        assert operand != JUNK "operation used the macro's undefined read data";
      end;
      switch add.op
      case MERGE:
        result := (operand + 1) % VALUES;
        reference[add.index] := (reference[add.index] + 1) % VALUES;
        assert result = reference[add.index] "merge missed an earlier write";
      case TABLE_READ:
        assert operand = reference[add.index] "table read out of order";
      case TABLE_WRITE:
        result := operand;
        reference[add.index] := operand;
      end;
    end;

    -- macro read captured on this edge
    if read.valid then
      if write.valid & write.index = read.index then
        read_data := JUNK;
      else
        read_data := table[read.index];
      end;
    end;

    -- clock edge
    if write.valid then
      table[write.index] := write.data;
    end;
    previous := write;

    if add.valid & add.op != TABLE_READ then
      write.valid := true;
      write.index := add.index;
      write.data := result;
    else
      clear_write(write);
    end;

    if read.valid then
      add := read;
      if read.op != TABLE_WRITE then
        add.data := read_data;
      end;
    else
      clear_stage(add);
    end;

    -- slot for the next operation
    if AHB_PRIORITY = 1 then
      take_request := request.valid;
    else
      take_request := request.valid & !merge_waiting;
    end;

    if take_request then
      read.valid := true;
      read.index := request.index;
      if request.write then
        read.op := TABLE_WRITE;
        read.data := request.data;
      else
        read.op := TABLE_READ;
        undefine read.data;
      end;
      clear_request();
      waited := 0;
    elsif merge_waiting then
      read.valid := true;
      read.op := MERGE;
      read.index := merge_index;
      undefine read.data;
    else
      clear_stage(read);
    end;

    if request.valid then
      assert waited < WAIT_LIMIT "table access starved by merges";
      waited := waited + 1;
    end;

    if arrives then
      request.valid := true;
      request.write := arrive_write;
      request.index := arrive_index;
      request.data := arrive_data;
      waited := 0;
    end;
  end;
end;

invariant "table matches when drained"
  (!read.valid & !add.valid & !write.valid) ->
  (table[0] = reference[0] & table[1] = reference[1]);
