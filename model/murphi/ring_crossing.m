-- ============================================================================
-- ring_crossing.m : ring to core handshake with each reset alone
-- ============================================================================

const
  CORE_EDGES_PER_RING : 4;   -- least clk_core edges between clk_ring edges
  CORE_RESET_RELEASE  : 2;   -- clk_core edges of the core reset synchronizer
  RING_RESET_RELEASE  : 2;   -- clk_ring edges of the ring reset synchronizer
  CORE_RESET_ASYNC    : 2;   -- 1 reset synchronizer, 2 with a retiming flop after it, 0 plain synchronizer
  ACK_SYNC_RESET      : 0;   -- ring reset on the acknowledge synchronizer
  REQUEST_SYNC_RESET  : 0;   -- core reset on the request synchronizer
  READ_DATA_RESET     : 0;   -- 1 clears the read data with core reset

type
  access_t : 0..1;
  data_t   : 0..2;           -- an access, or 2 for a cleared register

  ring_state_t : enum { RING_IDLE, RING_FRAME, RING_REQUEST, RING_ACKED, RING_CORE_RESET };
  core_state_t : enum { CORE_IDLE, CORE_ACK };
  status_t     : enum { PENDING, OK, CORE_RESET, DROPPED };

  sync_t : record
    first  : boolean;
    second : boolean;
    late   : boolean;
  end;

var
  -- ring domain
  ring_pin        : boolean;
  ring_release    : 0..RING_RESET_RELEASE;
  ring_state      : ring_state_t;
  request         : boolean;
  held            : access_t;
  ack_seen_low    : boolean;
  read_data       : data_t;
  ack_sync        : sync_t;
  core_reset_sync : sync_t;
  core_retimed    : boolean;

  -- core domain
  core_pin         : boolean;
  core_release     : 0..CORE_RESET_RELEASE;
  core_state       : core_state_t;
  acknowledge      : boolean;
  ack_data         : data_t;
  request_seen_low : boolean;
  request_sync     : sync_t;
  core_edges       : 0..CORE_EDGES_PER_RING;

  -- ring master and record of accesses
  master_busy : boolean;
  current     : access_t;
  status      : array [access_t] of status_t;
  performed   : array [access_t] of 0..1;
  quiet       : boolean;

-- ============================================================================
-- Synchronizers
-- ============================================================================

-- The first flop may miss a change at one edge (metastability resolved to
-- the old value), so a change reaches the output after two or three edges.

procedure sample(var sync : sync_t; source : boolean; late : boolean);
begin
  sync.second := sync.first;
  if late & !sync.late then
    sync.late := true;
  else
    sync.first := source;
    sync.late := false;
  end;
end;

function can_be_late(sync : sync_t; source : boolean) : boolean;
begin
  return sync.first != source & !sync.late;
end;

procedure force_sync(var sync : sync_t; value : boolean);
begin
  sync.first := value;
  sync.second := value;
  sync.late := false;
end;

-- Reset choice 0 keeps the flops sampling, 1 clears them and 2 sets them,
-- so that the receiving side waits for a low after the reset.

procedure reset_sync(var sync : sync_t; choice : 0..2);
begin
  if choice != 0 then
    force_sync(sync, choice = 2);
  end;
end;

function ring_in_reset() : boolean;
begin
  return ring_pin | ring_release != 0;
end;

function core_in_reset() : boolean;
begin
  return core_pin | core_release != 0;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "power up"
begin
  ring_pin := false;
  ring_release := 0;
  ring_state := RING_IDLE;
  request := false;
  undefine held;
  ack_seen_low := false;
  undefine read_data;
  force_sync(ack_sync, false);
  force_sync(core_reset_sync, false);
  core_retimed := false;

  core_pin := false;
  core_release := 0;
  core_state := CORE_IDLE;
  acknowledge := false;
  undefine ack_data;
  request_seen_low := false;
  force_sync(request_sync, false);
  core_edges := 0;

  master_busy := false;
  current := 1;
  quiet := false;
  for access : access_t do
    status[access] := OK;
    performed[access] := 1;
  end;
end;

-- ============================================================================
-- Ring master
-- ============================================================================

-- The master sends a frame only after the last one came back or timed out.
-- A frame that meets the node in reset is dropped.

procedure answer(result : status_t);
begin
  status[current] := result;
  master_busy := false;
end;

-- ============================================================================
-- clk_ring edge
-- ============================================================================

ruleset ack_late : boolean; reset_late : boolean; frame : boolean do
  rule "ring edge"
    core_edges >= CORE_EDGES_PER_RING &
    (!ack_late | can_be_late(ack_sync, acknowledge)) &
    (!reset_late | can_be_late(core_reset_sync, core_pin)) &
    (!frame | !master_busy)
  ==>
  var
    ack        : boolean;
    core_fault : boolean;
  begin
    ack := ack_sync.second;
    -- The RTL retimes the synchronizer's output once, so the node acts on
    -- the value it had at the ring edge before.
    if CORE_RESET_ASYNC = 2 then
      core_fault := core_retimed;
      core_retimed := core_reset_sync.second;
    else
      core_fault := core_reset_sync.second;
    end;

    -- synchronizers
    if ring_in_reset() & ACK_SYNC_RESET != 0 then
      reset_sync(ack_sync, ACK_SYNC_RESET);
    else
      sample(ack_sync, acknowledge, ack_late);
    end;
    sample(core_reset_sync, core_pin, reset_late);
    if CORE_RESET_ASYNC >= 1 & core_pin then
      force_sync(core_reset_sync, true);
    end;
    core_edges := 0;

    -- new frame
    if frame then
      current := 1 - current;
      status[current] := PENDING;
      performed[current] := 0;
      master_busy := true;
      if ring_in_reset() then
        answer(DROPPED);
      else
        assert ring_state = RING_IDLE | ring_state = RING_CORE_RESET "frame while the node is busy";
      end;
    end;

    -- node in reset
    if ring_in_reset() then
      if !ring_pin then
        ring_release := ring_release - 1;
      end;
      return;
    end;

    -- node
    switch ring_state
    case RING_IDLE, RING_FRAME:
      if !ack then
        ack_seen_low := true;
      else
        assert !ack_seen_low "acknowledge without a request";
      end;
      if frame then
        ring_state := RING_FRAME;
      end;
      if ring_state = RING_FRAME then
        if core_fault then
          answer(CORE_RESET);
          ring_state := RING_IDLE;
        elsif ack_seen_low then
          held := current;
          request := true;
          ring_state := RING_REQUEST;
        end;
      end;

    case RING_REQUEST:
      if core_fault then
        answer(CORE_RESET);
        request := false;
        ack_seen_low := false;
        ring_state := RING_CORE_RESET;
      elsif !ack then
        ack_seen_low := true;
      elsif ack_seen_low then
        read_data := ack_data;
        request := false;
        ack_seen_low := false;
        ring_state := RING_ACKED;
      end;

    -- An acknowledge seen before the core reset completes the access, so
    -- the answer is OK even if core reset then takes acknowledge low.
    case RING_ACKED:
      if !ack then
        assert performed[current] = 1 "access answered OK but not performed";
        assert read_data = current "read data of another access";
        answer(OK);
        ack_seen_low := true;
        ring_state := RING_IDLE;
      end;

    case RING_CORE_RESET:
      if frame then
        answer(CORE_RESET);
      end;
      if !core_fault then
        ring_state := RING_IDLE;
      end;
    end;
  end;
end;

-- ============================================================================
-- clk_core edge
-- ============================================================================

ruleset request_late : boolean do
  rule "core edge"
    !request_late | can_be_late(request_sync, request)
  ==>
  var
    seen : boolean;
  begin
    seen := request_sync.second;

    if core_in_reset() & REQUEST_SYNC_RESET != 0 then
      reset_sync(request_sync, REQUEST_SYNC_RESET);
    else
      sample(request_sync, request, request_late);
    end;
    if core_edges < CORE_EDGES_PER_RING then
      core_edges := core_edges + 1;
    end;

    if core_in_reset() then
      if !core_pin then
        core_release := core_release - 1;
      end;
      return;
    end;

    switch core_state
    case CORE_IDLE:
      if !seen then
        request_seen_low := true;
      elsif request_seen_low then
        assert !isundefined(held) "access performed before any was issued";
        assert status[held] = PENDING | status[held] = DROPPED "access performed after its answer";
        assert performed[held] = 0 "access performed twice";
        performed[held] := 1;
        acknowledge := true;
        ack_data := held;
        request_seen_low := false;
        core_state := CORE_ACK;
      end;

    case CORE_ACK:
      if !seen then
        acknowledge := false;
        request_seen_low := true;
        core_state := CORE_IDLE;
      end;
    end;
  end;
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- Each reset pin acts at once on its own domain, because every handshake
-- output is gated by the asynchronous reset, and the logic is cleared at the
-- following edges. The ring side's copy of core reset is set at once too.

rule "core reset asserted"
  !core_pin & !quiet
==>
begin
  core_pin := true;
  core_release := CORE_RESET_RELEASE;
  core_state := CORE_IDLE;
  acknowledge := false;
  request_seen_low := false;
  if READ_DATA_RESET = 1 then
    ack_data := 2;
  end;
  reset_sync(request_sync, REQUEST_SYNC_RESET);
  if CORE_RESET_ASYNC >= 1 then
    force_sync(core_reset_sync, true);
  end;
end;

rule "core reset released"
  core_pin
==>
begin
  core_pin := false;
end;

rule "ring reset asserted"
  !ring_pin & !quiet
==>
begin
  ring_pin := true;
  ring_release := RING_RESET_RELEASE;
  ring_state := RING_IDLE;
  request := false;
  ack_seen_low := false;
  if master_busy then
    answer(DROPPED);
  end;
  reset_sync(ack_sync, ACK_SYNC_RESET);
end;

rule "ring reset released"
  ring_pin
==>
begin
  ring_pin := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Any state may stop further reset assertions. The liveness property then
-- asks for a way back to idle without the help of another reset.

rule "no further resets"
  !quiet
==>
begin
  quiet := true;
end;

liveness "crossing returns to idle"
  quiet & !master_busy & !ring_in_reset() & !core_in_reset() &
  ring_state = RING_IDLE & core_state = CORE_IDLE & !request & !acknowledge;
