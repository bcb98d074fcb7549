-- AHB crossing between hclk and clk: request/acknowledge, flush, clk_ready, resets

const
  -- 1: the hclk side runs the flush handshake after hresetn alone
  -- 0: no flush, accesses start as soon as ack reads low
  FLUSH_HANDSHAKE: 1;
  -- hclk raises flush_req only with flush_ack read low
  FLUSH_ACK_LOW: 1;
  -- hclk raises req only with ack read low
  REQUEST_ACK_LOW: 1;

  IDS: 4;

type
  access_id: 0..IDS-1;

  -- phase and flush_state of the AHB slave, which run side by side
  bus_phase: enum {
    P_IDLE,        -- no access
    P_WAIT,        -- access taken, req low, waiting for the flush and ack low
    P_REQ          -- req high, waiting for the acknowledge
  };

  flush_phase: enum {
    F_START,       -- after hresetn, waiting for flush_ack low
    F_RAISED,      -- flush_req high, waiting for flush_ack
    F_RELEASED,    -- flush_req low, waiting for flush_ack low
    F_DONE
  };

  clk_state: enum {
    C_IDLE,
    C_BUSY,        -- access captured, table or register access under way
    C_DONE         -- access performed, acknowledge on the next cycle
  };

  response: enum {NO_RESPONSE, OKAY, ERROR_RESPONSE};

var
  -- hclk side
  phase: bus_phase;
  flush: flush_phase;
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
  clk_ready: boolean;            -- low in reset and table initialization
  seen_low: boolean;
  req_sync: boolean;
  flush_req_sync: boolean;
  address: access_id;
  write_data: access_id;
  write: boolean;
  read_data: access_id;
  error_flag: boolean;

  -- reference
  performed: array [access_id] of boolean;
  last: response;
  cut_by_hresetn: boolean;       -- an access on clk outlived hresetn, kept for traces

-- Checks on each message that crosses

procedure hclk_sees_ack(value: boolean);
begin
  if phase = P_REQ & !value then
    error "ack falls while a request waits";
  end;
end;

procedure hclk_sees_flush_ack(value: boolean);
begin
  switch flush
  case F_START:
    -- left over from a flush cut by hresetn
  case F_RAISED:
    if !value then
      error "flush_ack falls while flush_req is high";
    end;
  case F_RELEASED:
    if value then
      error "flush_ack rises after the flush was released";
    end;
  case F_DONE:
    -- rst_n in the release window can raise flush_ack once more while the
    -- clk side still sees flush_req high, and the slave ignores it.
  end;
end;

procedure clk_sees_req(value: boolean);
begin
  if !value then
    seen_low := true;
  elsif cstate = C_IDLE & !ack & seen_low then
    address := held_address;
    write_data := held_data;
    write := held_write;
    cstate := C_BUSY;
  elsif ack then
    error "request rises while ack is high";
  elsif cstate != C_IDLE & FLUSH_HANDSHAKE = 1 then
    -- Without the flush a new request can arrive here, and the clk side
    -- does not look at the line until it is idle again.
    error "request rises while an older access is in progress";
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
  phase := P_IDLE;
  flush := F_START;
  if FLUSH_HANDSHAKE = 0 then
    flush := F_DONE;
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

  cstate := C_IDLE;
  ack := false;
  flush_ack := false;
  clk_ready := false;
  seen_low := true;
  req_sync := false;
  flush_req_sync := false;
  clear_clk_access();
  undefine read_data;
  undefine error_flag;

  for i: access_id do
    performed[i] := false;
  end;
  last := NO_RESPONSE;
  cut_by_hresetn := false;
end;

-- Synchronizers

-- The limits below hold while hclk's period is more than 2 and less than 31
-- times clk's, the interface's clock range.
--
-- Every hclk level lasts at least one hclk period, more than two clk
-- periods, so the clk side sees every level and acts on it before hclk
-- changes req or flush_req again. The exception is a request that hresetn
-- cuts one hclk period after it rose: clk can capture it up to 4 clk edges
-- after the rise, after the reset. The model captures it before the reset;
-- both orders leave the same state, because hclk reloads the held address
-- no earlier than 2 hclk periods after the rise.

function clk_must_act(): boolean;
begin
  return (ack & !req_sync)
       | (flush_ack & !flush_req_sync)
       | (flush_req_sync & cstate = C_IDLE & !ack & !req_sync & !flush_ack);
end;

function clk_settled(): boolean;
begin
  return req_sync = req & flush_req_sync = flush_req & !clk_must_act();
end;

rule "req reaches clk"
  req_sync != req & !clk_must_act()
==>
begin
  req_sync := req;
  clk_sees_req(req);
end;

rule "flush_req reaches clk"
  flush_req_sync != flush_req & !clk_must_act()
==>
begin
  flush_req_sync := flush_req;
  clk_sees_flush_req(flush_req);
end;

-- clk levels can be shorter than an hclk period, so these may be missed.
-- A synchronized level lasts at least one hclk period, so the slave acts on
-- it before the next level arrives.

rule "ack reaches hclk"
  ack_sync != ack
  & !(phase = P_WAIT & ready_sync & flush = F_DONE
      & (REQUEST_ACK_LOW = 0 | !ack_sync))
  & !(phase = P_REQ & ack_sync)
==>
begin
  ack_sync := ack;
  hclk_sees_ack(ack);
end;

rule "flush_ack reaches hclk"
  flush_ack_sync != flush_ack
  & !(flush = F_START & (FLUSH_ACK_LOW = 0 | !flush_ack_sync))
  & !(flush = F_RAISED & flush_ack_sync)
  & !(flush = F_RELEASED & !flush_ack_sync)
==>
begin
  flush_ack_sync := flush_ack;
  hclk_sees_flush_ack(flush_ack);
end;

rule "clk_ready reaches hclk"
  ready_sync != clk_ready
  & !(phase != P_IDLE & !ready_sync)
==>
begin
  ready_sync := clk_ready;
end;

-- hclk side, bus phase

-- Access numbers are reused, but never while the clk side still holds one.
function in_use(id: access_id): boolean;
begin
  return (cstate != C_IDLE & address = id) | ((ack | ack_sync) & read_data = id);
end;

ruleset is_write: boolean do
  rule "address phase"
    phase = P_IDLE & !in_use((current + 1) % IDS)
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
      phase := P_WAIT;
    end;
  end;
end;

rule "not ready before the request"
  phase = P_WAIT & !ready_sync
==>
begin
  last := ERROR_RESPONSE;
  phase := P_IDLE;
end;

rule "request"
  phase = P_WAIT & ready_sync & flush = F_DONE
  & (REQUEST_ACK_LOW = 0 | !ack_sync) & clk_settled()
==>
begin
  held_data := current;
  req := true;
  phase := P_REQ;
end;

-- The response data and error flag are held on clk without reset, so they
-- are read here at any later time.
rule "acknowledge seen"
  phase = P_REQ & ack_sync
==>
begin
  assert read_data = current "access completed by another access's acknowledge";
  if error_flag then
    last := ERROR_RESPONSE;
  else
    if held_write then
      assert performed[current] "write acknowledged but not performed";
    end;
    last := OKAY;
  end;
  req := false;
  phase := P_IDLE;
end;

rule "not ready with the request"
  phase = P_REQ & !ack_sync & !ready_sync & clk_settled()
==>
begin
  last := ERROR_RESPONSE;
  req := false;
  phase := P_IDLE;
end;

-- hclk side, flush after hresetn

rule "flush request"
  flush = F_START & (FLUSH_ACK_LOW = 0 | !flush_ack_sync) & clk_settled()
==>
begin
  flush_req := true;
  flush := F_RAISED;
end;

rule "flush release"
  flush = F_RAISED & flush_ack_sync & clk_settled()
==>
begin
  flush_req := false;
  flush := F_RELEASED;
end;

rule "flush done"
  flush = F_RELEASED & !flush_ack_sync
==>
begin
  flush := F_DONE;
end;

-- clk side

-- Reset and the 64-cycle initialization keep clk_ready low for at least 66
-- clk periods, which holds two hclk edges inside the clock range, so hclk
-- sees it low.  The model lets initialization end only once hclk has
-- dropped its access, the clk side has seen the request levels, and an
-- access taken during initialization has ended with its acknowledge.  Near
-- the upper bound hclk can drop its access, and clk can acknowledge an
-- access taken late in initialization, after clk_ready has risen; both
-- orders leave the same state.  A request raised before rst_n acted is not
-- taken after it, since the clk side takes no request after rst_n until it
-- has seen the request low.  A request that hclk raises after rst_n has
-- acted, on a ready level sampled before the fall, is taken by clk before
-- the edge at which clk_ready rises, so it is performed as an access during
-- initialization and answered with the error flag.  Above the upper bound
-- clk can take it after that edge and perform it while hclk ends it with
-- ERROR; the model does not represent that.
rule "initialization done"
  !clk_ready & !ready_sync & phase = P_IDLE
  & clk_settled() & cstate = C_IDLE & !ack
==>
begin
  clk_ready := true;
end;

-- An access taken during initialization changes nothing and ends with the
-- error flag.
rule "perform"
  cstate = C_BUSY
==>
begin
  error_flag := !clk_ready;
  if write & clk_ready then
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
  cstate := C_IDLE;
end;

rule "request low"
  ack & !req_sync
==>
begin
  ack := false;
  cut_by_hresetn := false;
end;

rule "flush acknowledge"
  flush_req_sync & cstate = C_IDLE & !ack & !req_sync & !flush_ack
==>
begin
  flush_ack := true;
end;

rule "flush acknowledge low"
  flush_ack & !flush_req_sync
==>
begin
  flush_ack := false;
end;

-- Resets of one domain alone

-- A pulse shorter than three hclk edges is ignored, so a reset is one event.
-- The clk side has seen req and flush_req by the time the reset takes
-- effect, apart from a request cut one hclk period after it rose (above).
rule "hresetn"
  clk_settled()
==>
begin
  req := false;
  flush_req := false;
  phase := P_IDLE;
  flush := F_START;
  if FLUSH_HANDSHAKE = 0 then
    flush := F_DONE;
  end;
  last := NO_RESPONSE;
  cut_by_hresetn := cstate != C_IDLE;
end;

rule "rst_n"
  true
==>
begin
  cstate := C_IDLE;
  ack := false;
  flush_ack := false;
  clk_ready := false;
  seen_low := !req_sync;
  clear_clk_access();
  cut_by_hresetn := false;
end;

-- The handshake comes back after any reset: from every state an access
-- can still complete OKAY.
liveness "access completes" last = OKAY;

invariant "req only in a request phase"
  req -> (phase = P_REQ & flush = F_DONE);

invariant "flush_req only in the flush"
  flush_req -> flush = F_RAISED;

invariant "ack only when idle"
  ack -> cstate = C_IDLE;
