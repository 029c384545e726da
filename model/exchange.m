-- Exchange protocol, message level

const
  RXIDS: 2;
  SLOTS: 2;
  BURST: 2;
  EVQ_DEPTH: 1;
  ACQ_DEPTH: 1;
  RESULTS: 3;

  FRAMES: 3;
  STRAYS: 1;
  MAC_ERRORS: 1;
  ARMS: 2;
  ABORTS: 1;
  READS: 0;
  RESETS: 1;

  -- Rule switches. Every one is true in the design, and make model checks
  -- that a copy with one of them false fails.
  KEEP_SLOT: true;
  FLUSH_AT_FALL: true;
  DROP_STALE_ACCOUNT: true;
  DONE_AFTER_EGRESS: true;
  DONE_AFTER_QUEUES: true;
  SWEEP_PENDING: true;

  -- Timing assumption, not a rule: a ring command issued after a header
  -- reaches the context pipeline after that header's LOOKUP.
  RING_AFTER_LOOKUP: true;

type
  rx_t: 0..RXIDS-1;
  slot_t: 0..SLOTS-1;
  ro_t: 0..BURST-1;
  bytes_t: 0..BURST;
  gen_t: 0..3;

  sw_t: enum { SW_IDLE, SW_ARMING, SW_ARMED, SW_ABORTING };
  code_t: enum { C_OK, C_NOT_ARMED, C_PORT, C_COMPLETE, C_IN_ERROR };
  lookup_t: enum { L_NONE, L_PENDING, L_OK, L_BAD };
  command_t: enum { CMD_ARM, CMD_READ, CMD_ABORT };
  event_t: enum { EV_COMPLETE, EV_ERROR, EV_ABORTED, EV_PORT_ERROR };

  -- a slot k is the only slot of port k
  slot_rec: record
    busy: boolean;
    tag: boolean;
    rx: rx_t;
    ro: ro_t;
    gen: gen_t;
    ended: boolean;
    lookup: lookup_t;
    code: code_t;
    discarded: boolean;
    err_wait: boolean;
    queued: boolean;
    started: boolean;
    stale: boolean;
    caught: boolean;
  end;

  lookup_rec: record
    busy: boolean;
    tag: boolean;
    rx: rx_t;
  end;

  result_rec: record
    sweep: boolean;
    slot: slot_t;
    tag: boolean;
    code: code_t;
    rx: rx_t;
  end;

  account_rec: record
    rx: rx_t;
    gen: gen_t;
  end;

  error_rec: record
    port_error: boolean;
    slot: slot_t;
    tag: boolean;
    rx: rx_t;
    gen: gen_t;
    code: code_t;
    caught: boolean;
  end;

  done_rec: record
    slot: slot_t;
    tag: boolean;
  end;

  context_rec: record
    valid: boolean;
    port: slot_t;
    bytes: bytes_t;
    flagged: boolean;
    complete: boolean;
    gen: gen_t;
  end;

  event_rec: record
    kind: event_t;
    rx: rx_t;
    gen: gen_t;
  end;

var
  -- link and fc_clk side
  credit: array[slot_t] of 0..1;
  slot: array[slot_t] of slot_rec;
  egress_queue: array[0..SLOTS-1] of slot_t;
  egress_count: 0..SLOTS;
  egress_busy: boolean;
  egress_slot: slot_t;
  acct_reserved: 0..ACQ_DEPTH;
  abort_wait: array[rx_t] of boolean;
  fc2_up: boolean;

  -- queues of fcx_ctx_pipe and the ordered result stream
  lookup_queue: array[slot_t] of lookup_rec;
  account_queue: array[0..ACQ_DEPTH-1] of account_rec;
  account_count: 0..ACQ_DEPTH;
  error_queue: array[0..SLOTS-1] of error_rec;
  error_count: 0..SLOTS;
  done_busy: boolean;
  done_rx: rx_t;
  done_account_ahead: 0..ACQ_DEPTH;
  done_error_ahead: 0..SLOTS;
  results: array[0..RESULTS-1] of result_rec;
  result_count: 0..RESULTS;
  err_done: array[0..SLOTS-1] of done_rec;
  err_done_count: 0..SLOTS;

  -- fc_clk2 side
  context: array[rx_t] of context_rec;
  command_busy: boolean;
  command: command_t;
  command_rx: rx_t;
  evq: array[0..EVQ_DEPTH-1] of event_rec;
  evq_count: 0..EVQ_DEPTH;

  -- software, initiators and budgets
  sw: array[rx_t] of sw_t;
  sw_gen: array[rx_t] of gen_t;
  sent: array[rx_t] of array[ro_t] of boolean;
  accepted: array[rx_t] of bytes_t;
  frames_left: 0..FRAMES;
  strays_left: 0..STRAYS;
  mac_left: 0..MAC_ERRORS;
  arms_left: 0..ARMS;
  aborts_left: 0..ABORTS;
  reads_left: 0..READS;
  resets_left: 0..RESETS;
  consumer_stops: boolean;


-- Slot helpers

procedure free_slot(k: slot_t);
begin
  assert slot[k].busy "slot freed twice";
  assert credit[k] = 0 "R_RDY for a slot that holds no frame";
  slot[k].busy := false;
  undefine slot[k].rx;
  undefine slot[k].ro;
  undefine slot[k].gen;
  undefine slot[k].ended;
  undefine slot[k].lookup;
  undefine slot[k].code;
  undefine slot[k].discarded;
  undefine slot[k].err_wait;
  undefine slot[k].queued;
  undefine slot[k].started;
  undefine slot[k].stale;
  undefine slot[k].caught;
  credit[k] := 1;
end;

procedure try_free(k: slot_t);
begin
  if slot[k].busy & slot[k].discarded & slot[k].ended
     & slot[k].lookup != L_PENDING & !slot[k].err_wait then
    free_slot(k);
  end;
end;

procedure unqueue(k: slot_t);
var n: 0..SLOTS;
begin
  if slot[k].queued then
    n := 0;
    for i: 0..SLOTS-1 do
      if i < egress_count & egress_queue[i] != k then
        egress_queue[n] := egress_queue[i];
        n := n + 1;
      end;
    end;
    for i: 0..SLOTS-1 do
      if i >= n then
        undefine egress_queue[i];
      end;
    end;
    egress_count := n;
    slot[k].queued := false;
  end;
end;

-- Discard with no further message, or early release in the broken variant
procedure discard(k: slot_t);
begin
  slot[k].discarded := true;
  unqueue(k);
  if !KEEP_SLOT & slot[k].ended then
    slot[k].lookup := L_NONE;
    slot[k].err_wait := false;
  end;
  try_free(k);
end;

procedure send_error(k: slot_t; port_error: boolean);
begin
  assert error_count < SLOTS "error queue overflow";
  error_queue[error_count].port_error := port_error;
  error_queue[error_count].slot := k;
  error_queue[error_count].tag := slot[k].tag;
  error_queue[error_count].rx := slot[k].rx;
  error_queue[error_count].gen := slot[k].gen;
  error_queue[error_count].caught := slot[k].caught & !port_error;
  if port_error then
    undefine error_queue[error_count].code;
  else
    error_queue[error_count].code := slot[k].code;
  end;
  error_count := error_count + 1;
  slot[k].err_wait := true;
end;

procedure push_event(kind: event_t; rx: rx_t);
begin
  assert evq_count < EVQ_DEPTH "event queue overflow";
  evq[evq_count].kind := kind;
  evq[evq_count].rx := rx;
  evq[evq_count].gen := context[rx].gen;
  evq_count := evq_count + 1;
end;

procedure push_result(r: result_rec);
begin
  assert result_count < RESULTS "result stream overflow";
  results[result_count] := r;
  result_count := result_count + 1;
end;

function in_egress(rx: rx_t): boolean;
begin
  return egress_busy & slot[egress_slot].rx = rx;
end;

function caught_held(rx: rx_t): boolean;
begin
  return exists k: slot_t do slot[k].busy & slot[k].caught & slot[k].rx = rx end;
end;

function account_queued(rx: rx_t): boolean;
begin
  return exists i: 0..ACQ_DEPTH-1 do
    i < account_count & account_queue[i].rx = rx
  end;
end;

function queued_for(rx: rx_t; g: gen_t): 0..ACQ_DEPTH;
var n: 0..ACQ_DEPTH;
begin
  n := 0;
  for i: 0..ACQ_DEPTH-1 do
    if i < account_count & account_queue[i].rx = rx
       & account_queue[i].gen = g then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return (forall k: slot_t do !slot[k].busy end)
         & result_count = 0 & err_done_count = 0 & account_count = 0
         & error_count = 0 & !done_busy & !command_busy & evq_count = 0
         & (forall k: slot_t do !lookup_queue[k].busy end)
         & (forall r: rx_t do !abort_wait[r] end);
end;


ruleset stops: boolean do
  startstate "reset"
  begin
    for k: slot_t do
      credit[k] := 1;
      undefine slot[k];
      slot[k].busy := false;
      slot[k].tag := false;
      undefine lookup_queue[k];
      lookup_queue[k].busy := false;
    end;
    undefine egress_queue;
    egress_count := 0;
    egress_busy := false;
    undefine egress_slot;
    acct_reserved := 0;
    fc2_up := true;
    undefine account_queue;
    account_count := 0;
    undefine error_queue;
    error_count := 0;
    done_busy := false;
    undefine done_rx;
    undefine done_account_ahead;
    undefine done_error_ahead;
    undefine results;
    result_count := 0;
    undefine err_done;
    err_done_count := 0;
    for r: rx_t do
      abort_wait[r] := false;
      context[r].valid := false;
      context[r].port := 0;
      context[r].bytes := 0;
      context[r].flagged := false;
      context[r].complete := false;
      context[r].gen := 0;
      sw[r] := SW_IDLE;
      sw_gen[r] := 0;
      for o: ro_t do
        sent[r][o] := false;
      end;
      accepted[r] := 0;
    end;
    command_busy := false;
    undefine command;
    undefine command_rx;
    undefine evq;
    evq_count := 0;
    frames_left := FRAMES;
    strays_left := STRAYS;
    mac_left := MAC_ERRORS;
    arms_left := ARMS;
    aborts_left := ABORTS;
    reads_left := READS;
    resets_left := RESETS;
    consumer_stops := stops;
  end;
end;


-- Link: frames arrive against credit

ruleset k: slot_t; r: rx_t; o: ro_t; stray: boolean do
  rule "header arrives"
    credit[k] = 1 & frames_left > 0
    & (stray
       -> (strays_left > 0
           & (sw[r] = SW_IDLE | (sw[r] = SW_ARMED & r % SLOTS != k))))
    & (!stray
       -> ((sw[r] = SW_ARMED | sw[r] = SW_ABORTING)
           & r % SLOTS = k & !sent[r][o]))
  ==>
  begin
    assert !slot[k].busy "credit given for a slot that is taken";
    credit[k] := 0;
    frames_left := frames_left - 1;
    if stray then
      strays_left := strays_left - 1;
    else
      sent[r][o] := true;
    end;

    slot[k].busy := true;
    slot[k].tag := !slot[k].tag;
    slot[k].rx := r;
    slot[k].ro := o;
    slot[k].gen := sw_gen[r];
    slot[k].ended := false;
    slot[k].discarded := false;
    slot[k].err_wait := false;
    slot[k].queued := false;
    slot[k].started := false;
    slot[k].stale := false;
    slot[k].caught := false;
    undefine slot[k].code;

    -- issue the LOOKUP, or discard while fc_clk2 is down
    if fc2_up then
      assert !lookup_queue[k].busy "LOOKUP queue overflow";
      lookup_queue[k].busy := true;
      lookup_queue[k].tag := slot[k].tag;
      lookup_queue[k].rx := r;
      slot[k].lookup := L_PENDING;
    else
      slot[k].lookup := L_NONE;
      slot[k].discarded := true;
    end;
  end;
end;

ruleset k: slot_t; mac: boolean do
  rule "frame ends"
    slot[k].busy & !slot[k].ended & (mac -> mac_left > 0)
  ==>
  begin
    slot[k].ended := true;
    if mac then
      mac_left := mac_left - 1;
    end;

    -- run the end checks, lowest code first
    -- rxN_error decides the frame whatever a sweep or an epoch change did
    -- before its end.
    if mac then
      if fc2_up then
        send_error(k, true);
      end;
      discard(k);
    elsif slot[k].discarded then
      try_free(k);
    elsif slot[k].lookup = L_BAD then
      send_error(k, false);
      discard(k);
    else
      assert egress_count < SLOTS "egress queue overflow";
      egress_queue[egress_count] := k;
      egress_count := egress_count + 1;
      slot[k].queued := true;
    end;
  end;
end;


-- fc_clk side receives results, sweeps and err_done

rule "result or sweep delivered"
  result_count > 0
==>
var
  r: result_rec;
  k: slot_t;
begin
  r := results[0];
  for i: 0..RESULTS-1 do
    if i < RESULTS-1 then
      results[i] := results[i+1];
    end;
  end;
  undefine results[RESULTS-1];
  result_count := result_count - 1;

  if r.sweep then
    for j: slot_t do
      if slot[j].busy & slot[j].rx = r.rx then
        slot[j].caught := true;
        if !slot[j].started & !slot[j].discarded
           & (SWEEP_PENDING | slot[j].lookup != L_PENDING) then
          discard(j);
        end;
      end;
    end;
    abort_wait[r.rx] := true;
  else
    k := r.slot;
    assert slot[k].busy & slot[k].lookup = L_PENDING & slot[k].tag = r.tag
      "LOOKUP result for a slot that does not expect it";
    if r.code = C_OK then
      slot[k].lookup := L_OK;
    else
      slot[k].lookup := L_BAD;
      slot[k].code := r.code;
    end;
    if slot[k].discarded then
      try_free(k);
    elsif slot[k].ended & r.code != C_OK then
      send_error(k, false);
      discard(k);
    end;
  end;
end;

rule "err_done delivered"
  err_done_count > 0
==>
var d: done_rec;
begin
  d := err_done[0];
  for i: 0..SLOTS-1 do
    if i < SLOTS-1 then
      err_done[i] := err_done[i+1];
    end;
  end;
  undefine err_done[SLOTS-1];
  err_done_count := err_done_count - 1;

  assert slot[d.slot].busy & slot[d.slot].err_wait & slot[d.slot].tag = d.tag
    "err_done for a slot that does not expect it";
  slot[d.slot].err_wait := false;
  try_free(d.slot);
end;


-- Egress

rule "egress starts a frame"
  !egress_busy & egress_count > 0
  & slot[egress_queue[0]].lookup = L_OK
  & acct_reserved + account_count < ACQ_DEPTH
==>
var k: slot_t;
begin
  k := egress_queue[0];
  unqueue(k);
  slot[k].started := true;
  egress_busy := true;
  egress_slot := k;
  acct_reserved := acct_reserved + 1;
end;

rule "last beat accepted"
  egress_busy
==>
var
  k: slot_t;
  r: rx_t;
  stale: boolean;
begin
  k := egress_slot;
  r := slot[k].rx;
  stale := slot[k].stale;
  if slot[k].gen = sw_gen[r] & !stale then
    accepted[r] := accepted[r] + 1;
  end;

  -- send the ACCOUNT on the reserved entry
  acct_reserved := acct_reserved - 1;
  if !(stale & DROP_STALE_ACCOUNT) then
    if fc2_up then
      assert account_count < ACQ_DEPTH "account queue overflow";
      account_queue[account_count].rx := r;
      account_queue[account_count].gen := slot[k].gen;
      account_count := account_count + 1;
    end;
  end;

  egress_busy := false;
  undefine egress_slot;
  slot[k].discarded := true;
  try_free(k);
end;

ruleset r: rx_t do
  rule "ABORT_DONE pushed"
    abort_wait[r] & !done_busy & fc2_up
    & (DONE_AFTER_EGRESS -> (!in_egress(r) & !caught_held(r)))
  ==>
  begin
    abort_wait[r] := false;
    done_busy := true;
    done_rx := r;
    done_account_ahead := account_count;
    done_error_ahead := error_count;
    if !DONE_AFTER_QUEUES then
      done_account_ahead := 0;
      done_error_ahead := 0;
    end;
  end;
end;


-- Context pipeline, one request at a time

ruleset k: slot_t do
  rule "LOOKUP served"
    fc2_up & lookup_queue[k].busy & result_count < RESULTS
  ==>
  var
    c: context_rec;
    res: result_rec;
  begin
    c := context[lookup_queue[k].rx];
    if !c.valid then
      res.code := C_NOT_ARMED;
    elsif c.port != k then
      res.code := C_PORT;
    elsif c.complete then
      res.code := C_COMPLETE;
    elsif c.flagged then
      res.code := C_IN_ERROR;
    else
      res.code := C_OK;
    end;
    res.sweep := false;
    res.slot := k;
    res.tag := lookup_queue[k].tag;
    undefine res.rx;
    push_result(res);
    undefine lookup_queue[k];
    lookup_queue[k].busy := false;
  end;
end;

rule "ACCOUNT served"
  fc2_up & account_count > 0 & evq_count < EVQ_DEPTH
==>
var a: account_rec;
begin
  a := account_queue[0];
  for i: 0..ACQ_DEPTH-1 do
    if i < ACQ_DEPTH-1 then
      account_queue[i] := account_queue[i+1];
    end;
  end;
  undefine account_queue[ACQ_DEPTH-1];
  account_count := account_count - 1;
  if done_busy & done_account_ahead > 0 then
    done_account_ahead := done_account_ahead - 1;
  end;

  -- apply the first counting rule that holds
  if context[a.rx].valid & !context[a.rx].flagged then
    assert a.gen = context[a.rx].gen
      "bytes of an earlier arming credited to a new arming";
    assert context[a.rx].bytes < BURST "overrun in an exchange without duplicates";
    context[a.rx].bytes := context[a.rx].bytes + 1;
    if context[a.rx].bytes = BURST then
      context[a.rx].complete := true;
      push_event(EV_COMPLETE, a.rx);
    end;
  end;
end;

rule "ERROR served"
  fc2_up & error_count > 0 & evq_count < EVQ_DEPTH & err_done_count < SLOTS
==>
var e: error_rec;
begin
  e := error_queue[0];
  for i: 0..SLOTS-1 do
    if i < SLOTS-1 then
      error_queue[i] := error_queue[i+1];
    end;
  end;
  undefine error_queue[SLOTS-1];
  error_count := error_count - 1;
  if done_busy & done_error_ahead > 0 then
    done_error_ahead := done_error_ahead - 1;
  end;

  if e.port_error then
    push_event(EV_PORT_ERROR, e.rx);
  else
    if e.code = C_PORT then
      assert !context[e.rx].valid | context[e.rx].gen = e.gen
        "error flag of an earlier arming set on a new arming";
      context[e.rx].flagged := true;
    end;
    push_event(EV_ERROR, e.rx);
  end;

  err_done[err_done_count].slot := e.slot;
  err_done[err_done_count].tag := e.tag;
  err_done_count := err_done_count + 1;
end;

rule "ABORT_DONE served"
  fc2_up & done_busy & done_account_ahead = 0 & done_error_ahead = 0
  & evq_count < EVQ_DEPTH
==>
begin
  push_event(EV_ABORTED, done_rx);
  done_busy := false;
  undefine done_rx;
  undefine done_account_ahead;
  undefine done_error_ahead;
end;

rule "ring command served"
  fc2_up & command_busy & (command = CMD_ABORT -> result_count < RESULTS)
==>
var res: result_rec;
begin
  switch command
  case CMD_ARM:
    context[command_rx].valid := true;
    context[command_rx].port := command_rx % SLOTS;
    context[command_rx].bytes := 0;
    context[command_rx].flagged := false;
    context[command_rx].complete := false;
    context[command_rx].gen := sw_gen[command_rx];
    sw[command_rx] := SW_ARMED;
  case CMD_ABORT:
    context[command_rx].valid := false;
    res.sweep := true;
    undefine res.slot;
    undefine res.tag;
    undefine res.code;
    res.rx := command_rx;
    push_result(res);
  case CMD_READ:
  end;
  command_busy := false;
  undefine command;
  undefine command_rx;
end;


-- Event consumer and software

rule "event consumer reads"
  !consumer_stops & evq_count > 0
==>
var e: event_rec;
begin
  e := evq[0];
  for i: 0..EVQ_DEPTH-1 do
    if i < EVQ_DEPTH-1 then
      evq[i] := evq[i+1];
    end;
  end;
  undefine evq[EVQ_DEPTH-1];
  evq_count := evq_count - 1;

  switch e.kind
  case EV_COMPLETE:
    assert (sw[e.rx] = SW_ARMED | sw[e.rx] = SW_ABORTING) & e.gen = sw_gen[e.rx]
      "COMPLETE for an exchange that software has not armed";
    assert accepted[e.rx] = BURST
      "COMPLETE before every beat of the exchange was accepted";
  case EV_ABORTED:
    assert sw[e.rx] = SW_ABORTING "ABORTED without an ABORT";
    sw[e.rx] := SW_IDLE;
  else
  end;
end;

ruleset r: rx_t do
  rule "software arms"
    sw[r] = SW_IDLE & !command_busy & arms_left > 0 & fc2_up
    & (RING_AFTER_LOOKUP
       -> !exists k: slot_t do lookup_queue[k].busy & lookup_queue[k].rx = r end)
  ==>
  begin
    arms_left := arms_left - 1;
    sw_gen[r] := sw_gen[r] + 1;
    sw[r] := SW_ARMING;
    for o: ro_t do
      sent[r][o] := false;
    end;
    accepted[r] := 0;
    command_busy := true;
    command := CMD_ARM;
    command_rx := r;
  end;

  rule "software aborts"
    sw[r] = SW_ARMED & !command_busy & aborts_left > 0
  ==>
  begin
    aborts_left := aborts_left - 1;
    sw[r] := SW_ABORTING;
    command_busy := true;
    command := CMD_ABORT;
    command_rx := r;
  end;

  rule "software reads"
    !command_busy & reads_left > 0
  ==>
  begin
    reads_left := reads_left - 1;
    command_busy := true;
    command := CMD_READ;
    command_rx := r;
  end;
end;


-- fc_clk2 reset and the end of its sweep

rule "fc_clk2 reset"
  resets_left > 0 & fc2_up
==>
begin
  resets_left := resets_left - 1;
  fc2_up := false;

  -- clear the fc_clk2 state and everything in flight towards fc_clk
  for r: rx_t do
    context[r].valid := false;
    context[r].bytes := 0;
    context[r].flagged := false;
    context[r].complete := false;
    abort_wait[r] := false;
    sw[r] := SW_IDLE;
  end;
  for k: slot_t do
    undefine lookup_queue[k];
    lookup_queue[k].busy := false;
  end;
  undefine account_queue;
  account_count := 0;
  undefine error_queue;
  error_count := 0;
  done_busy := false;
  undefine done_rx;
  undefine done_account_ahead;
  undefine done_error_ahead;
  if FLUSH_AT_FALL then
    undefine results;
    result_count := 0;
    undefine err_done;
    err_done_count := 0;
  end;
  undefine evq;
  evq_count := 0;
  command_busy := false;
  undefine command;
  undefine command_rx;

  -- start a new epoch on the fc_clk side, which forgets the ABORT
  for k: slot_t do
    if slot[k].busy then
      slot[k].caught := false;
      if slot[k].started then
        slot[k].stale := true;
      else
        if slot[k].lookup = L_PENDING then
          slot[k].lookup := L_NONE;
        end;
        slot[k].err_wait := false;
        slot[k].discarded := true;
        unqueue(k);
        try_free(k);
      end;
    end;
  end;
end;

rule "fc_clk2 sweep ends"
  !fc2_up
==>
begin
  fc2_up := true;
end;


-- Properties

invariant "one credit for each free slot"
  forall k: slot_t do credit[k] + (slot[k].busy ? 1 : 0) = 1 end;

invariant "egress queue holds live frames only"
  forall i: 0..SLOTS-1 do
    i < egress_count
    -> (slot[egress_queue[i]].busy & slot[egress_queue[i]].queued
        & !slot[egress_queue[i]].discarded)
  end;

invariant "bytes_rcvd plus queued ACCOUNTs equals the accepted payload"
  forall r: rx_t do
    (context[r].valid & !context[r].flagged & context[r].gen = sw_gen[r])
    -> context[r].bytes + queued_for(r, sw_gen[r]) = accepted[r]
  end;

invariant "complete exactly at burst length"
  forall r: rx_t do
    context[r].valid -> (context[r].complete = (context[r].bytes = BURST))
  end;

invariant "no ERROR from a frame that an ABORT ended"
  forall i: 0..SLOTS-1 do
    i < error_count -> !error_queue[i].caught
  end;

invariant "ABORTED only after the last ACCOUNT of the exchange"
  forall i: 0..EVQ_DEPTH-1 do
    (i < evq_count & evq[i].kind = EV_ABORTED)
    -> (!in_egress(evq[i].rx) & !account_queued(evq[i].rx))
  end;

liveness "everything drains while the consumer reads"
  consumer_stops | quiet();

liveness "LOOKUPs and ring commands go on with the consumer stopped"
  !consumer_stops
  | (!command_busy & forall k: slot_t do !lookup_queue[k].busy end);

cover "COMPLETE raised"
  exists i: 0..EVQ_DEPTH-1 do i < evq_count & evq[i].kind = EV_COMPLETE end;

cover "ABORTED raised"
  exists i: 0..EVQ_DEPTH-1 do i < evq_count & evq[i].kind = EV_ABORTED end;

cover "frame in egress across an fc_clk2 reset"
  egress_busy & slot[egress_slot].stale;

cover "discarded frame waits for err_done"
  exists k: slot_t do slot[k].busy & slot[k].discarded & slot[k].err_wait end;

cover "frame of a second arming accepted"
  exists r: rx_t do sw_gen[r] = 2 & accepted[r] > 0 end;

cover "both slots taken with the event queue full"
  evq_count = EVQ_DEPTH & forall k: slot_t do slot[k].busy end;
