-- Context pipeline, one bank, fc_clk2 cycles

const
  ADDRS: 2;
  LKQ_DEPTH: 2;
  ACQ_DEPTH: 2;
  ERQ_DEPTH: 2;
  EVQ_DEPTH: 2;
  BURST: 1;
  OPS: 4;

  -- Rule switches. Every one is true in the design, and make model checks
  -- that a copy with one of them false fails.
  LOOKUP_FIRST: true;
  READ_WAITS: true;
  FORWARD: true;
  RESERVE_EVENT: true;
  ONE_WRITER: true;

type
  addr_t: 0..ADDRS-1;
  port_t: 0..1;
  bytes_t: 0..BURST;
  ahead_t: 0..3;

  kind_t: enum { LOOKUP, READ, ARM, ABORT, ACCOUNT, ERR_FLAG, ERR_READ,
                 PORT_ERROR, ABORT_DONE };

  source_t: enum { SRC_LKQ0, SRC_LKQ1, SRC_ACQ, SRC_ERQ, SRC_CMD, SRC_ADONE,
                   SRC_NONE };

  ctx_t: record
    valid: boolean;
    bytes: bytes_t;
    flagged: boolean;
  end;

  request_t: record
    kind: kind_t;
    addr: addr_t;
  end;

  stage_t: record
    busy: boolean;
    kind: kind_t;
    addr: addr_t;
    data: ctx_t;
    seen: ctx_t;
    ahead: ahead_t;
  end;

var
  sram: array[addr_t] of ctx_t;
  shadow: array[addr_t] of ctx_t;
  in_flight: array[addr_t] of ahead_t;

  lkq: array[port_t] of array[0..LKQ_DEPTH-1] of request_t;
  lkq_count: array[port_t] of 0..LKQ_DEPTH;
  acq: array[0..ACQ_DEPTH-1] of request_t;
  acq_count: 0..ACQ_DEPTH;
  erq: array[0..ERQ_DEPTH-1] of request_t;
  erq_count: 0..ERQ_DEPTH;
  cmd: request_t;
  cmd_busy: boolean;
  adone: request_t;
  adone_busy: boolean;

  r_stage: stage_t;
  d_stage: stage_t;
  w_stage: stage_t;

  evq_count: 0..EVQ_DEPTH;
  evq_reserved: 0..EVQ_DEPTH;
  evt_expected: 0..7;
  evt_pushed: 0..7;

  ops_left: 0..OPS;
  consumer_stops: boolean;


-- Operation classes

function reads_sram(k: kind_t): boolean;
begin
  return k != ARM & k != PORT_ERROR;
end;

function writes_sram(k: kind_t): boolean;
begin
  return k = ARM | k = ABORT | k = ACCOUNT | k = ERR_FLAG;
end;

function may_raise(k: kind_t): boolean;
begin
  return k = ACCOUNT | k = ERR_FLAG | k = ERR_READ | k = PORT_ERROR
         | k = ABORT_DONE;
end;

function counts(c: ctx_t): boolean;
begin
  return c.valid & !c.flagged;
end;

function raises(k: kind_t; c: ctx_t): boolean;
begin
  if k = ACCOUNT then
    return counts(c) & c.bytes + 1 >= BURST;
  end;
  return may_raise(k);
end;

function update(k: kind_t; c: ctx_t): ctx_t;
var n: ctx_t;
begin
  n := c;
  switch k
  case ARM:
    n.valid := true;
    n.bytes := 0;
    n.flagged := false;
  case ABORT:
    n.valid := false;
  case ACCOUNT:
    if counts(c) & c.bytes + 1 > BURST then
      n.flagged := true;
    elsif counts(c) then
      n.bytes := c.bytes + 1;
    end;
  case ERR_FLAG:
    n.flagged := true;
  else
  end;
  return n;
end;

function writer_in(s: stage_t): boolean;
begin
  return s.busy & writes_sram(s.kind);
end;


-- Stage contents after the next edge

function port_read_now(): boolean;
begin
  return r_stage.busy & reads_sram(r_stage.kind);
end;

function w_writer_next(): boolean;
begin
  return (writer_in(w_stage) & port_read_now()) | writer_in(d_stage);
end;

function d_writer_next(): boolean;
begin
  return writer_in(r_stage);
end;

function reservation_free(): boolean;
begin
  return evq_count + evq_reserved < EVQ_DEPTH;
end;


-- Issue eligibility

function head(src: source_t): request_t;
var none: request_t;
begin
  switch src
  case SRC_LKQ0: return lkq[0][0];
  case SRC_LKQ1: return lkq[1][0];
  case SRC_ACQ: return acq[0];
  case SRC_ERQ: return erq[0];
  case SRC_CMD: return cmd;
  case SRC_ADONE: return adone;
  else
    undefine none;
    return none;
  end;
end;

function pending(src: source_t): boolean;
begin
  switch src
  case SRC_LKQ0: return lkq_count[0] > 0;
  case SRC_LKQ1: return lkq_count[1] > 0;
  case SRC_ACQ: return acq_count > 0;
  case SRC_ERQ: return erq_count > 0;
  case SRC_CMD: return cmd_busy;
  case SRC_ADONE: return adone_busy;
  else return false;
  end;
end;

function eligible(src: source_t): boolean;
var
  req: request_t;
  k: kind_t;
begin
  if !pending(src) then
    return false;
  end;
  req := head(src);
  k := req.kind;

  -- a waiting LOOKUP takes the port; a write-back then waits in W
  if k = LOOKUP & LOOKUP_FIRST then
    return true;
  end;

  -- other reads wait while W will hold a write
  if reads_sram(k) & w_writer_next() & READ_WAITS then
    return false;
  end;

  -- one writer at a time in R, D and W
  if writes_sram(k) & ONE_WRITER & (w_writer_next() | d_writer_next()) then
    return false;
  end;

  -- event-raising ops need an event entry
  if may_raise(k) & RESERVE_EVENT & !reservation_free() then
    return false;
  end;
  return true;
end;

function lookup_waiting(): boolean;
begin
  return eligible(SRC_LKQ0) | eligible(SRC_LKQ1);
end;

function any_eligible(): boolean;
begin
  for s: source_t do
    if s != SRC_NONE & eligible(s) then
      return true;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  return lkq_count[0] = 0 & lkq_count[1] = 0 & acq_count = 0
         & erq_count = 0 & !cmd_busy & !adone_busy
         & !r_stage.busy & !d_stage.busy & !w_stage.busy;
end;


-- Queue removal

procedure pop(src: source_t);
begin
  switch src
  case SRC_LKQ0:
    lkq[0][0] := lkq[0][1];
    undefine lkq[0][1];
    lkq_count[0] := lkq_count[0] - 1;
  case SRC_LKQ1:
    lkq[1][0] := lkq[1][1];
    undefine lkq[1][1];
    lkq_count[1] := lkq_count[1] - 1;
  case SRC_ACQ:
    acq[0] := acq[1];
    undefine acq[1];
    acq_count := acq_count - 1;
  case SRC_ERQ:
    erq[0] := erq[1];
    undefine erq[1];
    erq_count := erq_count - 1;
  case SRC_CMD:
    undefine cmd;
    cmd_busy := false;
  case SRC_ADONE:
    undefine adone;
    adone_busy := false;
  else
  end;
end;

procedure vacate(var s: stage_t);
begin
  undefine s;
  s.busy := false;
end;


-- Event queue side

procedure push_event();
begin
  assert evq_reserved > 0 "event pushed without a reservation";
  assert evq_count < EVQ_DEPTH "event queue overflow";
  evq_reserved := evq_reserved - 1;
  evq_count := evq_count + 1;
  evt_pushed := evt_pushed + 1;
end;


ruleset stops: boolean do
  startstate "reset"
  begin
    for a: addr_t do
      sram[a].valid := true;
      sram[a].bytes := 0;
      sram[a].flagged := false;
      shadow[a] := sram[a];
      in_flight[a] := 0;
    end;
    for p: port_t do
      undefine lkq[p];
      lkq_count[p] := 0;
    end;
    undefine acq;
    acq_count := 0;
    undefine erq;
    erq_count := 0;
    undefine cmd;
    cmd_busy := false;
    undefine adone;
    adone_busy := false;
    vacate(r_stage);
    vacate(d_stage);
    vacate(w_stage);
    evq_count := 0;
    evq_reserved := 0;
    evt_expected := 0;
    evt_pushed := 0;
    ops_left := OPS;
    consumer_stops := stops;
  end;
end;


-- Requests from the fc_clk side and the ring

ruleset p: port_t; a: addr_t do
  rule "LOOKUP arrives"
    ops_left > 0 & lkq_count[p] < LKQ_DEPTH
  ==>
  begin
    lkq[p][lkq_count[p]].kind := LOOKUP;
    lkq[p][lkq_count[p]].addr := a;
    lkq_count[p] := lkq_count[p] + 1;
    ops_left := ops_left - 1;
  end;
end;

ruleset a: addr_t do
  rule "ACCOUNT arrives"
    ops_left > 0 & acq_count < ACQ_DEPTH
  ==>
  begin
    acq[acq_count].kind := ACCOUNT;
    acq[acq_count].addr := a;
    acq_count := acq_count + 1;
    ops_left := ops_left - 1;
  end;

  rule "ERROR that sets the flag arrives"
    ops_left > 0 & erq_count < ERQ_DEPTH
  ==>
  begin
    erq[erq_count].kind := ERR_FLAG;
    erq[erq_count].addr := a;
    erq_count := erq_count + 1;
    ops_left := ops_left - 1;
  end;

  rule "ERROR that only reports arrives"
    ops_left > 0 & erq_count < ERQ_DEPTH
  ==>
  begin
    erq[erq_count].kind := ERR_READ;
    erq[erq_count].addr := a;
    erq_count := erq_count + 1;
    ops_left := ops_left - 1;
  end;

  rule "ABORT_DONE arrives"
    ops_left > 0 & !adone_busy
  ==>
  begin
    adone.kind := ABORT_DONE;
    adone.addr := a;
    adone_busy := true;
    ops_left := ops_left - 1;
  end;
end;

rule "PORT_ERROR arrives"
  ops_left > 0 & erq_count < ERQ_DEPTH
==>
begin
  erq[erq_count].kind := PORT_ERROR;
  erq[erq_count].addr := 0;
  erq_count := erq_count + 1;
  ops_left := ops_left - 1;
end;

ruleset k: kind_t; a: addr_t do
  rule "ring command arrives"
    ops_left > 0 & !cmd_busy & (k = ARM | k = READ | k = ABORT)
  ==>
  begin
    cmd.kind := k;
    cmd.addr := a;
    cmd_busy := true;
    ops_left := ops_left - 1;
  end;
end;

rule "event consumer reads"
  !consumer_stops & evq_count > 0
==>
begin
  evq_count := evq_count - 1;
end;

-- One fc_clk2 cycle

ruleset src: source_t do
  rule "clock edge"
    !drained()
    & ((src = SRC_NONE & !any_eligible())
       | (src != SRC_NONE & eligible(src)
          & (src = SRC_LKQ0 | src = SRC_LKQ1 | !lookup_waiting())))
  ==>
  var
    r_old: stage_t;
    d_old: stage_t;
    w_old: stage_t;
    stall: boolean;
    data: ctx_t;
    req: request_t;
  begin
    r_old := r_stage;
    d_old := d_stage;
    w_old := w_stage;

    -- give the port to a read in R, or to the write-back in W
    stall := false;
    if w_old.busy then
      if r_old.busy & reads_sram(r_old.kind) then
        stall := true;
      else
        assert w_old.ahead = 0
          "a write landed before an earlier write to its address";
        sram[w_old.addr] := w_old.data;
        in_flight[w_old.addr] := in_flight[w_old.addr] - 1;
        if writer_in(d_old) & d_old.addr = w_old.addr then
          d_old.ahead := d_old.ahead - 1;
        end;
        if writer_in(r_old) & r_old.addr = w_old.addr then
          r_old.ahead := r_old.ahead - 1;
        end;
        vacate(w_stage);
      end;
    end;

    -- leave D: forward from W, then retire or move on
    if d_old.busy then
      data := d_old.data;
      if FORWARD & writer_in(w_old) & w_old.addr = d_old.addr then
        data := w_old.data;
      end;
      if reads_sram(d_old.kind) then
        assert data = d_old.seen "operation read a stale context";
      end;
      if raises(d_old.kind, data) then
        if RESERVE_EVENT then
          push_event();
        else
          assert evq_count < EVQ_DEPTH "event dropped at a full queue";
          evq_count := evq_count + 1;
          evt_pushed := evt_pushed + 1;
        end;
      elsif may_raise(d_old.kind) & RESERVE_EVENT then
        evq_reserved := evq_reserved - 1;
      end;
      vacate(d_stage);
      if writes_sram(d_old.kind) then
        w_stage := d_old;
        w_stage.data := update(d_old.kind, data);
        undefine w_stage.seen;
      end;
    end;

    -- move R to D with the registered read data
    if r_old.busy then
      d_stage := r_old;
      if reads_sram(r_old.kind) then
        d_stage.data := sram[r_old.addr];
      end;
      vacate(r_stage);
    end;

    -- issue the chosen request into R
    if src != SRC_NONE then
      req := head(src);
      pop(src);
      r_stage.busy := true;
      r_stage.kind := req.kind;
      r_stage.addr := req.addr;
      r_stage.seen := shadow[req.addr];
      if may_raise(req.kind) & RESERVE_EVENT then
        evq_reserved := evq_reserved + 1;
      end;
      if raises(req.kind, shadow[req.addr]) then
        evt_expected := evt_expected + 1;
      end;
      if writes_sram(req.kind) then
        r_stage.ahead := in_flight[req.addr];
        in_flight[req.addr] := in_flight[req.addr] + 1;
        shadow[req.addr] := update(req.kind, shadow[req.addr]);
      end;
    end;
  end;
end;


-- Properties

invariant "no more than one writer in D and W"
  !ONE_WRITER | !(writer_in(d_stage) & writer_in(w_stage));

invariant "event entries within the queue"
  evq_count + evq_reserved <= EVQ_DEPTH;

invariant "memory matches the sequential map when drained"
  !drained() | forall a: addr_t do sram[a] = shadow[a] end;

invariant "every expected event was pushed when drained"
  !drained() | evt_expected = evt_pushed;

liveness "requests drain while the consumer reads"
  consumer_stops | (drained() & evq_count = 0);

liveness "LOOKUP, READ and ARM go on with the consumer stopped"
  !consumer_stops
  | (lkq_count[0] = 0 & lkq_count[1] = 0 & !cmd_busy
     & !(r_stage.busy & (r_stage.kind = LOOKUP | r_stage.kind = READ))
     & !(d_stage.busy & (d_stage.kind = LOOKUP | d_stage.kind = READ)));

cover "write waits in W behind a LOOKUP"
  writer_in(w_stage) & r_stage.busy & r_stage.kind = LOOKUP;

cover "LOOKUP in D takes the word from W"
  writer_in(w_stage) & d_stage.busy & d_stage.kind = LOOKUP
  & d_stage.addr = w_stage.addr;

cover "event queue full with an ACCOUNT waiting"
  evq_count = EVQ_DEPTH & acq_count > 0;
