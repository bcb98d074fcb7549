-- AHB crossing between hclk and clk: request/acknowledge, flush, clk_ready, resets

const
  -- 1: the hclk side runs the flush handshake after hresetn alone
  -- 0: it only waits for the acknowledge to read low (the first plan)
  FLUSH_HANDSHAKE: 1;

  IDS: 4;

type
  access_id: 0..IDS-1;

  hclk_state: enum {
    H_IDLE,        -- no access, req low
    H_DATA,        -- address phase taken, waiting for the data phase
    H_REQ,         -- req high, waiting for the acknowledge
    H_REL,         -- req low, waiting for the acknowledge to fall
    H_WAIT_ACK,    -- after hresetn without the flush: waiting for ack low
    H_FLUSH_WAIT,  -- after hresetn: waiting for ack and flush_ack low
    H_FLUSH_REQ,   -- flush_req high, waiting for flush_ack
    H_FLUSH_REL    -- flush_req low, waiting for flush_ack and ack low
  };

  clk_state: enum {
    C_INIT,        -- reset and table initialization, clk_ready low
    C_IDLE,
    C_BUSY,        -- access captured, table or register access under way
    C_DONE,        -- access performed, acknowledge on the next cycle
    C_ACK,         -- ack high with held read data, waiting for req low
    C_FLUSH        -- flush_ack high, waiting for flush_req low
  };

  response: enum {NO_RESPONSE, OKAY, ERROR_RESPONSE};

var
  -- hclk side
  hstate: hclk_state;
  req: boolean;
  flush_req: boolean;
  held_address: access_id;       -- no reset
  held_data: access_id;          -- no reset
  held_write: boolean;           -- no reset
  current: access_id;            -- access on the bus
  ack_sync: boolean;
  flush_ack_sync: boolean;
  ready_sync: boolean;

  -- clk side
  cstate: clk_state;
  ack: boolean;
  flush_ack: boolean;
  clk_ready: boolean;
  seen_low: boolean;
  req_sync: boolean;
  flush_req_sync: boolean;
  address: access_id;
  write_data: access_id;
  write: boolean;
  read_data: access_id;

  -- reference
  performed: array [access_id] of boolean;
  last: response;
  cut_by_hresetn: boolean;       -- an access on clk outlived hresetn, kept for traces

-- Checks on each message that crosses

procedure hclk_sees_ack(value: boolean);
begin
  switch hstate
  case H_REQ:
    if !value then
      error "ack falls while a request waits";
    end;
    assert read_data = current "access completed by another access's acknowledge";
    if held_write then
      assert performed[current] "write acknowledged but not performed";
    end;
    last := OKAY;
    req := false;
    hstate := H_REL;
  case H_REL:
    if value then
      error "ack rises while the request is released";
    end;
    hstate := H_IDLE;
  case H_WAIT_ACK, H_FLUSH_WAIT, H_FLUSH_REQ:
    -- left over from an access cut by hresetn
  case H_FLUSH_REL:
    if value then
      error "ack rises during the flush release";
    end;
  else
    error "ack changes with no access in progress";
  end;
end;

procedure hclk_sees_flush_ack(value: boolean);
begin
  switch hstate
  case H_FLUSH_WAIT:
    -- left over from a flush cut by hresetn
  case H_FLUSH_REQ:
    if !value then
      error "flush_ack falls while flush_req is high";
    end;
    flush_req := false;
    hstate := H_FLUSH_REL;
  case H_FLUSH_REL:
    if value then
      error "flush_ack rises after the flush was released";
    end;
  else
    error "flush_ack changes outside a flush";
  end;
end;

procedure hclk_sees_ready(value: boolean);
begin
  if !value & hstate = H_REQ then
    last := ERROR_RESPONSE;
    req := false;
    hstate := H_REL;
  end;
end;

procedure clk_sees_req(value: boolean);
begin
  switch cstate
  case C_INIT:
  case C_IDLE:
    if !value then
      seen_low := true;
    elsif seen_low then
      address := held_address;
      write_data := held_data;
      write := held_write;
      cstate := C_BUSY;
    end;
  case C_BUSY, C_DONE:
    -- Without the flush a new request can arrive here, and the clk side
    -- does not look at the line until it is idle again.
    if value & FLUSH_HANDSHAKE = 1 then
      error "request rises while an older access is in progress";
    end;
  case C_ACK:
    if value then
      error "request rises while ack is high";
    end;
  case C_FLUSH:
    error "request changes during the flush";
  end;
end;

procedure clk_sees_flush_req(value: boolean);
begin
  if FLUSH_HANDSHAKE = 0 then
    error "flush request without the flush handshake";
  end;
end;

procedure clear_clk_access();
begin
  undefine address;
  undefine write_data;
  undefine write;
end;

startstate
begin
  hstate := H_FLUSH_WAIT;
  if FLUSH_HANDSHAKE = 0 then
    hstate := H_WAIT_ACK;
  end;
  req := false;
  flush_req := false;
  held_address := 0;
  held_data := 0;
  held_write := false;
  current := 0;
  ack_sync := false;
  flush_ack_sync := false;
  ready_sync := false;

  cstate := C_INIT;
  ack := false;
  flush_ack := false;
  clk_ready := false;
  seen_low := false;
  req_sync := false;
  flush_req_sync := false;
  clear_clk_access();
  undefine read_data;

  for i: access_id do
    performed[i] := false;
  end;
  last := NO_RESPONSE;
  cut_by_hresetn := false;
end;

-- Synchronizers

-- Every hclk level lasts at least one hclk period, longer than the clk
-- synchronizer, so the clk side sees every level.  hclk changes req and
-- flush_req only after the clk side has seen the current level.

rule "req reaches clk"
  req_sync != req
==>
begin
  req_sync := req;
  clk_sees_req(req);
end;

rule "flush_req reaches clk"
  flush_req_sync != flush_req
==>
begin
  flush_req_sync := flush_req;
  clk_sees_flush_req(flush_req);
end;

-- clk levels can be shorter than an hclk period, so these may be missed.

rule "ack reaches hclk"
  ack_sync != ack
==>
begin
  ack_sync := ack;
  hclk_sees_ack(ack);
end;

rule "flush_ack reaches hclk"
  flush_ack_sync != flush_ack
==>
begin
  flush_ack_sync := flush_ack;
  hclk_sees_flush_ack(flush_ack);
end;

rule "clk_ready reaches hclk"
  ready_sync != clk_ready
==>
begin
  ready_sync := clk_ready;
  hclk_sees_ready(clk_ready);
end;

-- hclk side

ruleset is_write: boolean do
  rule "address phase"
    hstate = H_IDLE
  ==>
  begin
    current := (current + 1) % IDS;
    performed[current] := false;
    last := NO_RESPONSE;
    if !ready_sync then
      last := ERROR_RESPONSE;
    else
      held_address := current;
      held_write := is_write;
      hstate := H_DATA;
    end;
  end;
end;

rule "data phase"
  hstate = H_DATA & req_sync = req
==>
begin
  if !ready_sync then
    last := ERROR_RESPONSE;
    hstate := H_IDLE;
  else
    held_data := current;
    req := true;
    hstate := H_REQ;
  end;
end;

rule "released"
  hstate = H_REL & !ack_sync
==>
begin
  hstate := H_IDLE;
end;

rule "old acknowledge low"
  hstate = H_WAIT_ACK & !ack_sync
==>
begin
  hstate := H_IDLE;
end;

rule "flush request"
  hstate = H_FLUSH_WAIT & !ack_sync & !flush_ack_sync & flush_req_sync = flush_req
==>
begin
  flush_req := true;
  hstate := H_FLUSH_REQ;
end;

rule "flush done"
  hstate = H_FLUSH_REL & !flush_ack_sync & !ack_sync
==>
begin
  hstate := H_IDLE;
end;

-- clk side

-- Reset and the 64-cycle initialization outlast every synchronizer, so
-- hclk has seen clk_ready low and the clk side has seen the current req and
-- flush_req levels by the time initialization ends.
rule "initialization done"
  cstate = C_INIT & !ready_sync & req_sync = req & flush_req_sync = flush_req
==>
begin
  clk_ready := true;
  seen_low := !req_sync;
  cstate := C_IDLE;
end;

rule "perform"
  cstate = C_BUSY
==>
begin
  if write then
    assert write_data = address "write with another access's data";
    assert !performed[address] "write performed twice";
    performed[address] := true;
  end;
  cstate := C_DONE;
end;

rule "acknowledge"
  cstate = C_DONE
==>
begin
  read_data := address;
  ack := true;
  clear_clk_access();
  cstate := C_ACK;
end;

rule "request low"
  cstate = C_ACK & !req_sync
==>
begin
  ack := false;
  undefine read_data;
  cut_by_hresetn := false;
  cstate := C_IDLE;
end;

rule "flush acknowledge"
  cstate = C_IDLE & flush_req_sync & !req_sync & !ack & !flush_ack
==>
begin
  flush_ack := true;
  cstate := C_FLUSH;
end;

rule "flush release"
  cstate = C_FLUSH & !flush_req_sync
==>
begin
  flush_ack := false;
  cstate := C_IDLE;
end;

-- Resets of one domain alone

-- A pulse shorter than three hclk edges is ignored, so a reset is one event.
-- It lasts longer than the clk synchronizer, so the clk side has seen req and
-- flush_req by the time the reset takes effect.
rule "hresetn"
  req_sync = req & flush_req_sync = flush_req
==>
begin
  req := false;
  flush_req := false;
  if FLUSH_HANDSHAKE = 1 then
    hstate := H_FLUSH_WAIT;
  else
    hstate := H_WAIT_ACK;
  end;
  last := NO_RESPONSE;
  cut_by_hresetn := cstate = C_BUSY | cstate = C_DONE;
end;

rule "rst_n"
  true
==>
begin
  cstate := C_INIT;
  ack := false;
  flush_ack := false;
  clk_ready := false;
  seen_low := false;
  clear_clk_access();
  undefine read_data;
  cut_by_hresetn := false;
end;

-- The handshake comes back after any reset: from every state an access
-- can still complete OKAY.
liveness "access completes" last = OKAY;

invariant "req only in a request state"
  req -> hstate = H_REQ;

invariant "flush_req only in the flush"
  flush_req -> hstate = H_FLUSH_REQ;

invariant "ack only with its state"
  ack = (cstate = C_ACK);

invariant "flush_ack only with its state"
  flush_ack = (cstate = C_FLUSH);
