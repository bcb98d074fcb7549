-- Depth read-modify-write, stages 3 to 6, one rule per clk cycle

const
  FORWARD_LOOP: 1;       -- write register into the stage-5 compare
  FORWARD_STAGE4: 1;     -- write register into the stage-4 mux
  FORWARD_PREVIOUS: 1;   -- copy of the previous write into the stage-4 mux

  WORDS: 2;
  VALUES: 4;
  JUNK: VALUES;          -- macro read of the word written on the same edge

type
  word_address: 0..WORDS-1;
  depth: 0..VALUES-1;
  read_bus: 0..VALUES;
  item_value: 0..1;

  evaluate_stage: record
    valid: boolean;
    address: word_address;
    value: item_value;
  end;

  data_stage: record
    valid: boolean;
    address: word_address;
    value: item_value;
    data: read_bus;
  end;

  write_stage: record
    valid: boolean;
    address: word_address;
    data: depth;
  end;

var
  store: array [word_address] of depth;
  reference: array [word_address] of depth;
  evaluate: evaluate_stage;      -- stage 3, read address to the macro
  clamp: data_stage;             -- stage 4, macro read data
  test: data_stage;              -- stage 5, registered operand
  write: write_stage;            -- stage 6, write register
  previous: write_stage;         -- last edge's write

-- Injective in the old word and not commutative, so a stale or reordered
-- operand always shows in the result.
function update(old: depth; value: item_value): depth;
begin
  return (3 * old + value) % VALUES;
end;

procedure clear_write(var stage: write_stage);
begin
  stage.valid := false;
  undefine stage.address;
  undefine stage.data;
end;

procedure clear_data(var stage: data_stage);
begin
  stage.valid := false;
  undefine stage.address;
  undefine stage.value;
  undefine stage.data;
end;

ruleset first: depth; second: depth do
  startstate
  begin
    store[0] := first;
    store[1] := second;
    reference := store;
    evaluate.valid := false;
    undefine evaluate.address;
    undefine evaluate.value;
    clear_data(clamp);
    clear_data(test);
    clear_write(write);
    clear_write(previous);
  end;
end;

ruleset issue: boolean; address: word_address; value: item_value do
  rule "clk"
    issue | (address = 0 & value = 0)
  ==>
  var
    operand: read_bus;
    result: depth;
    selected: read_bus;
    read_data: read_bus;
  begin
    -- stage 5 compare and loop
    if test.valid then
      operand := test.data;
      if FORWARD_LOOP = 1 & write.valid & write.address = test.address then
        operand := write.data;
      end;
      assert operand != JUNK "item used the macro's undefined read data";
      result := update(operand, test.value);
      reference[test.address] := update(reference[test.address], test.value);
      assert result = reference[test.address] "item missed an earlier item's write";
    end;

    -- stage 4 mux, newest first
    if clamp.valid then
      selected := clamp.data;
      if FORWARD_PREVIOUS = 1 & previous.valid & previous.address = clamp.address then
        selected := previous.data;
      end;
      if FORWARD_STAGE4 = 1 & write.valid & write.address = clamp.address then
        selected := write.data;
      end;
    end;

    -- macro read captured on this edge
    if evaluate.valid then
      if write.valid & write.address = evaluate.address then
        read_data := JUNK;
      else
        read_data := store[evaluate.address];
      end;
    end;

    -- clock edge
    if write.valid then
      store[write.address] := write.data;
    end;
    previous := write;

    if test.valid then
      write.valid := true;
      write.address := test.address;
      write.data := result;
    else
      clear_write(write);
    end;

    if clamp.valid then
      test.valid := true;
      test.address := clamp.address;
      test.value := clamp.value;
      test.data := selected;
    else
      clear_data(test);
    end;

    if evaluate.valid then
      clamp.valid := true;
      clamp.address := evaluate.address;
      clamp.value := evaluate.value;
      clamp.data := read_data;
    else
      clear_data(clamp);
    end;

    evaluate.valid := issue;
    if issue then
      evaluate.address := address;
      evaluate.value := value;
    else
      undefine evaluate.address;
      undefine evaluate.value;
    end;
  end;
end;

-- Once the pipeline drains, the array holds what in-order execution gives.
invariant "array matches when drained"
  (!evaluate.valid & !clamp.valid & !test.valid & !write.valid) ->
  (store[0] = reference[0] & store[1] = reference[1]);
