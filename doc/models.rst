===============
Protocol models
===============

Two Murphi models check the parts of Okeechobee-FCX where requests collide.
The exchange model (``model/exchange.m``) follows the messages between the
receive ports, the slot managers, the egress, the context pipeline, the event
queue and the ring, one message at a time. The context pipeline model
(``model/ctx_pipe.m``) follows one context bank cycle by cycle at fc_clk2,
with the queues that feed it and the event queue that it fills. Both are
checked with Rumur, an explicit-state model checker for Murphi.

Each model is kept at the smallest size at which requests still meet: two
slots or two addresses, two ports, queues of one or two entries. A fault
that needs more of anything to show up is outside what the models can find.

Running the models
==================

You run both models from the repository root::

   make model

The target translates each model with ``rumur``, compiles the verifier with
``cc -O2 -mcx16`` and runs it with two threads (``MODEL_THREADS``). The
whole target takes about 4.5 minutes, and each run has a limit of five
minutes. Everything it writes goes to
``build/model``, one log for each run. It prints a line for every step and
stops with an error on the first run that reports an error, an invariant or
assertion violation, a failed liveness property or an unreached cover goal,
or that does not finish within its limit.
The same target also builds the broken variants listed in `Broken variants`_
and fails if any of them passes.

``make model`` is not part of CI. Run it whenever you change the context
pipeline or the way the fc_clk units use it, and record the figures below.

You need the Debian package ``rumur``.

Context pipeline model
======================

Contents
--------

The model holds one context bank with its stages R, D and W and an SRAM of
two addresses, whose read data are registered in D. It is fed by the LOOKUP
queues of both ports, the account queue, the error queue, the ring command
register and the ABORT_DONE register, and it reserves and fills an event
queue. Every request is chosen freely by the model, up to a fixed number per
run, and each may arrive in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - In the model
     - In the design
   * - Context addresses
     - 2
     - 256 per bank
   * - LOOKUP queue, each port
     - 2
     - 1 on port 0 and 2 on port 1 (8 when the models were written)
   * - Account queue
     - 2
     - 4
   * - Error queue
     - 2
     - 16
   * - Event queue
     - 2
     - 16
   * - burst_len, in payload units
     - 1
     - up to 2\ :sup:`24` - 1 bytes
   * - Requests per run
     - 4
     - unbounded

A context is reduced to its valid bit, its error flag and bytes_rcvd. With a
burst length of one unit, one ACCOUNT completes a context and a second one
overruns it, so both events and the error flag are reached within four
requests. The event consumer either reads whenever it likes, or stops for
good at reset. Both starting states are explored.

Which queue goes next is left open in the model, except that a waiting
LOOKUP always goes first. Any fixed priority among the other queues is
therefore covered.

Rules for the RTL
-----------------

The model fixes the following rules. They refine the stalls and bypasses of
the specification (section Stalls and bypasses), and the RTL must keep every
one of them.

P1. An operation spends exactly one cycle in R and one in D. It enters R
only in a cycle after which it can move to D, and D never waits. Operations
that only read (LOOKUP, READ, ERROR with codes 3, 8 and 9, ABORT_DONE) and
PORT_ERROR leave the pipeline from D. Only operations that write (ACCOUNT,
ERROR with codes 4, 5 and 7, ARM and ABORT) go on to W, and W is the only
stage that waits.

P2. In each cycle the SRAM port belongs to the operation in R if it reads.
Otherwise the write in W takes it. ARM and PORT_ERROR pass R without an SRAM
access.

P3. A waiting LOOKUP enters R in any cycle, even when W holds a write that
then has to wait. Any other operation that reads enters R only when W will
hold no write in its R cycle. An operation that writes enters R only when
neither D nor W will hold a write in the next cycle.

P4. In every cycle, the operation in D takes W's new word instead of the
SRAM's read data when W holds a write to the same address, whether that
write lands in this cycle or waits. Because of P3, a write never needs this
path, only an operation that reads.

P5. An operation that may raise an event (ACCOUNT, ERROR, PORT_ERROR,
ABORT_DONE) enters R only with an event queue entry reserved for it. An
ACCOUNT that ends without an event (the count has not reached burst_len, or
the context is not valid or has its error flag set) gives its entry back
when it leaves D. No entry is lost or used twice.

P6. Every event is formed as its operation leaves D, at the end of the
cycle after the one in which it entered R, since D never waits. When at most
one event-raising operation enters R in a cycle over both banks, the two
banks never push an event in the same cycle, so one push port on the event
queue is enough.

P7. A write that waits in W is held back only by LOOKUPs, and only while
the LOOKUP queues of its bank are not empty. LOOKUPs arrive at most twice
in 3.75 fc_clk2 cycles (the shortest frame on both ports) and leave at one
a cycle, so the queues empty and the write lands without a counter.

P6 is not checked by the model, which has one bank. It follows from P1 and
from choosing one event-raising operation a cycle over both banks.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - How it is checked
   * - No update is lost
     - The model keeps a sequential map of the contexts, updated when each
       operation enters R. Every operation that reads must see in D exactly
       the word that the map held when it entered R, and the SRAM must equal
       the map whenever the pipeline is empty.
   * - Every LOOKUP sees the latest write
     - The same check, applied to LOOKUP and READ.
   * - No two writes to one address reorder
     - Each write counts the writes to its address that entered R before it
       and have not landed. It must find none when it lands.
   * - No event is dropped
     - An event is pushed only on a reserved entry, the queue never holds
       more than its depth, and when the pipeline is empty, every event that
       the sequential map raises has been pushed.
   * - No request is dropped, no deadlock
     - From every state, a state in which every queue and stage is empty can
       be reached while the consumer reads (Rumur liveness property).
   * - LOOKUP, READ and ARM go on with the event queue full
     - From every state in which the consumer has stopped, a state can be
       reached in which no LOOKUP or ring command waits or is in R or D.

Three cover goals make sure that the run reaches a write waiting in W behind
a LOOKUP, a LOOKUP in D taking W's word, and a full event queue with an
ACCOUNT waiting. A goal that is never reached fails the run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - States
     - Rules fired
     - Time
   * - Design, 4 requests
     - 738,027
     - 2,179,313
     - 19 s
   * - Design, 5 requests
     - 5,777,974
     - 20,092,835
     - 162 s

Times are wall-clock times with two threads. Two thirds of each run is the
liveness proof. ``make model`` runs four requests. The five-request run was
made once, with ``OPS`` raised by hand, and found no error.

Counterexamples
---------------

Each counterexample below comes from a variant with one rule switched off,
and each is a directed test for the testbench. The trace is printed in the
variant's log in ``build/model``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Variant
     - Bench case
     - What happens
   * - ``ONE_WRITER`` false (no rule 3 of the specification)
     - ctx_two_accounts_then_lookup
     - Two ACCOUNTs to one RX_ID enter R in consecutive cycles, and a LOOKUP
       to the same bank enters R in the next cycle. The first ACCOUNT waits
       in W behind the LOOKUP while the second leaves D and overwrites it in
       W, so the first write never lands.
   * - ``FORWARD`` false (no rule 4)
     - ctx_account_then_error
     - An ACCOUNT is followed one cycle later by an ERROR of code 3, 8 or 9
       for the same RX_ID. The ERROR reads the SRAM before the ACCOUNT's
       write lands, and its event carries bytes_rcvd from before the
       ACCOUNT.
   * - ``RESERVE_EVENT`` false (no rule 5)
     - ctx_events_full_account_error
     - With ``evt_ready`` low, two ERRORs and an ACCOUNT that completes its
       context reach D while the queue has room for two events. The third
       event finds the queue full and is lost.

The same variant was also run once with the requests restricted by hand to
an ACCOUNT on one address and an ERROR with a flag on the other. The ERROR
overwrites the ACCOUNT's waiting write, so the ACCOUNT is lost, and the
LOOKUP that follows reads bytes_rcvd from before it. The testbench should
therefore also run case ctx_account_error_same_bank_then_lookup: an ACCOUNT
for one RX_ID, an ERROR of code 4 for another RX_ID of the same bank (for
example 4 and 6) one fc_clk2 cycle later, and a LOOKUP of the first RX_ID
in the next cycle. Both contexts must show their update.

Two further variants find nothing. With ``READ_WAITS`` false the model
passes, so rule 2 is kept for READ only to keep the rule set small, and a
READ could pass a waiting write as safely as a LOOKUP. With ``LOOKUP_FIRST``
false no invariant or assertion fails, and the run stops only because its
cover goal (a write waiting in W behind a LOOKUP) can no longer be reached.
Rumur skips the liveness proof in that run. Rule 1 of the specification is
there for latency, which the model does not measure.

What the model leaves out
-------------------------

* The second bank, the choice of one event-raising operation a cycle over
  both banks (P6), and the merge of the two banks' LOOKUP results and sweeps
  into one ordered stream.
* The fc_clk side of ``fcx_ctx_pipe``: the crossing registers, the bypass of
  an empty LOOKUP queue, the stale ACCOUNT reservations and the queue
  flushes. The exchange model covers their protocol, not their timing.
* Resets, and the sweep after an fc_clk2 reset.
* Fields of the context word other than valid, error flag and bytes_rcvd,
  and the error codes' lowest-code-wins order.
* Starvation. The liveness properties ask that some order of service drains
  the queues, not that the fixed priority of the RTL does.


Exchange model
==============

Contents
--------

The exchange model follows frames of two RX_IDs on two ports, one slot a
port. A frame arrives as a header and, later, an end with or without a MAC
error. Its header issues a LOOKUP, its end runs the end checks, the egress
starts it with an account entry reserved and later accepts its last beat,
and its slot is freed with one credit. The context pipeline serves one
request at a time: LOOKUP, ACCOUNT, ERROR, PORT_ERROR and ABORT_DONE from the
fc_clk side, ARM and ABORT from the ring. An ABORT sends a sweep on the
ordered result stream. The fc_clk2 domain may be reset once, at any point,
and its sweep ends later, which starts a new epoch on the fc_clk side.

Software arms an RX_ID on the port given by its bit 0, may abort it, and
arms it again only after its ABORTED event or an fc_clk2 reset, as the
interface requires (section Abort). The initiator of an armed exchange sends
each of its two relative offsets once, on the right port, and may go on
while the ABORT runs. One further frame may arrive on the wrong port, or for
an RX_ID that is not armed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - In the model
     - In the design
   * - RX_IDs
     - 2
     - 512
   * - Slots
     - 1 a port
     - 8 a port
   * - burst_len, in frames of one payload unit
     - 2
     - up to 2\ :sup:`24` - 1 bytes
   * - Account queue
     - 1
     - 4
   * - Event queue
     - 1
     - 16
   * - Frames per run
     - 3, of which 1 on the wrong port or unarmed, 1 with a MAC error
     - unbounded
   * - Ring commands per run
     - 2 ARMs, 1 ABORT
     - unbounded
   * - fc_clk2 resets per run
     - 1
     - unbounded

Every message is checked against the state of its receiver. A LOOKUP
result, sweep or ``err_done`` that reaches a slot which does not wait for
it, a credit for a slot that holds a frame, and an event that software does
not expect each stop the run with an error. A slot carries a tag that
changes with every frame, so a result meant for an earlier frame of the
slot is caught as well.

Rules for the RTL
-----------------

E1. A discarded frame keeps its slot until its last word has arrived, its
LOOKUP result has returned if a LOOKUP was issued, and ``err_done`` has
been received for its ERROR or PORT_ERROR if one was sent. Only then is the
slot freed, once, with one R_RDY.

E2. When ``fc2_up`` falls, every frame that has not started egress is
discarded, whatever it still waits for, and its slot is freed once after
its last word. In the same cycle ``fcx_ctx_pipe`` drops every LOOKUP result,
sweep and ``err_done`` that it has not yet delivered, and it never sends
``err_done`` for an ERROR or PORT_ERROR that the reset dropped. A late
message would otherwise reach a slot that the new epoch has freed or given
to another frame.

E3. An ACCOUNT whose entry was reserved before the last fall of ``fc2_up``
is dropped on the fc_clk side of ``fcx_ctx_pipe``, whether the context is
valid or not. The invalid context that the sweep leaves is not enough,
because software may arm the RX_ID again before the frame's last beat is
accepted, and ``wc_ready`` may stay low for as long as the write cache
likes.

E4. A sweep discards, silently, every frame of its RX_ID that holds a slot
and has not started egress, also one whose LOOKUP result is still pending.
That result was looked up after the ABORT and carries code 3, and it raises
no ERROR. A fall of ``fc2_up`` abandons the ABORT and forgets the frames
that it caught.

E5. ABORT_DONE is pushed only when no frame of its RX_ID is in egress and
no frame that the sweep caught holds a slot, and it enters the context
pipeline only after every ACCOUNT and ERROR queued before it.

E6. A frame with ``rxN_error`` sends one PORT_ERROR if it ends while
``fc2_up`` is set, whatever a sweep or an epoch change did before its end.

E7. ACCOUNT, ERROR, PORT_ERROR and ABORT_DONE wait for a free event entry.
LOOKUP, ARM and ABORT never do.

The model also rests on one assumption about timing, A1. A ring command
that software issues after a header has arrived reaches the context
pipeline after that header's LOOKUP. One ring packet takes 80 ns at
ring_clk, while rule 1 of the specification (section Stalls and bypasses)
serves the LOOKUP queues of a bank at one LOOKUP an fc_clk2 cycle, so 16
queued LOOKUPs wait about 30 ns. If the ring were ever faster than that, a
frame that arrived before the ARM could be taken as a frame of the new
exchange (see the last counterexample below).

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - How it is checked
   * - A slot is freed exactly once
     - Freeing a free slot is an error, and the link's credit plus the
       port's taken slots is always one.
   * - A slot is not reused while its LOOKUP is pending
     - A result whose tag differs from the slot's, or that reaches a slot
       that does not wait for a result, is an error.
   * - No byte of an earlier arming is credited to a new arming
     - Every frame carries the arming that software had made when it
       arrived. An ACCOUNT that changes a valid context of another arming is
       an error, and so is an ERROR that sets the flag of one.
   * - bytes_rcvd is the sum of the accepted payloads
     - For a valid context of the current arming, bytes_rcvd plus the
       queued ACCOUNTs equals the payload whose last beat has been accepted.
   * - COMPLETE exactly at burst_len
     - complete is set exactly when bytes_rcvd equals burst_len. Software
       checks on every COMPLETE that the whole burst has been accepted.
   * - ABORTED after the last ACCOUNT
     - While an ABORTED event is queued, no frame of its RX_ID is in egress
       and no ACCOUNT of it is queued. Software accepts ABORTED only after
       its own ABORT.
   * - No ERROR from a frame that an ABORT ended
     - No ERROR or PORT_ERROR in the error queue comes from a frame that a
       sweep caught.
   * - No deadlock
     - From every state, a state with every slot free and every queue empty
       can be reached while the consumer reads (liveness).
   * - LOOKUP, ARM and ABORT go on with the event queue full
     - From every state in which the consumer has stopped, a state can be
       reached in which no LOOKUP and no ring command waits.

Six cover goals make sure that the run reaches a COMPLETE and an ABORTED
event, a frame in egress across an fc_clk2 reset, a discarded frame waiting
for ``err_done``, a delivered frame of a second arming, and both slots taken
with the event queue full. A goal that is never reached fails the run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - States
     - Rules fired
     - Time
   * - Design
     - 7,840,534
     - 28,454,440
     - 129 s

Counterexamples
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Variant
     - Bench case
     - What happens
   * - ``KEEP_SLOT`` false (no E1)
     - exch_mac_error_lookup_pending
     - A frame with ``rxN_error`` ends while its LOOKUP is still queued. Its
       slot is freed at once, and the LOOKUP result then reaches a free
       slot, or the next frame in that slot.
   * - ``FLUSH_AT_FALL`` false (no E2)
     - exch_fc2_reset_result_in_flight
     - A LOOKUP is served and ``fc2_rst_n`` falls before its result reaches
       the fc_clk side. The epoch change has already discarded the frame and
       stopped waiting, so the slot can be freed and taken again before the
       old result arrives.
   * - ``DROP_STALE_ACCOUNT`` false (no E3)
     - exch_fc2_reset_during_egress_rearm
     - A frame starts egress and ``wc_ready`` is held low. ``fc2_rst_n``
       pulses, the sweep ends and software arms the same RX_ID again. When
       the last beat is accepted, the ACCOUNT adds the old frame's bytes to
       the new arming.
   * - ``DONE_AFTER_EGRESS`` false (no E5, first half)
     - exch_abort_during_egress
     - A frame of the RX_ID is in egress when the ABORT's sweep arrives.
       ABORTED is raised before its last beat is accepted, so software may
       arm again and receive its ACCOUNT.
   * - ``DONE_AFTER_QUEUES`` false (no E5, second half)
     - exch_abort_behind_queued_account
     - A frame's ACCOUNT waits in the account queue (for example behind a
       full event queue) when the ABORT runs. ABORT_DONE overtakes it, and
       ABORTED comes before the ACCOUNT.
   * - ``SWEEP_PENDING`` false (no E4)
     - abort_pending_lookup
     - A frame's LOOKUP waits in its queue when the ABORT's sweep arrives.
       The sweep leaves the frame, whose result then carries code 3, and
       the frame raises an ERROR although the ABORT ended it.
   * - ``RING_AFTER_LOOKUP`` false (no A1)
     - exch_wrong_port_header_then_arm
     - A frame on the wrong port arrives for an RX_ID that is not armed,
       and software arms that RX_ID at once. Its LOOKUP comes after the
       ARM, finds a port mismatch, and the ERROR sets the error flag of the
       new arming. The bench case checks that with a real ring the frame
       gets code 3 instead.

What the model leaves out
-------------------------

* Several slots on one port, and so the order of frames of one port, the
  LOOKUP queue's order and the credit pulses of slots freed in one cycle.
* Payload lengths, relative offsets beyond two units, the offset and length
  checks (codes 5 and 7), duplicate frames and code 8. A frame of a valid
  exchange never overruns it in the model.
* READ, which changes no state at the message level. The context pipeline
  model covers it.
* A frame's slot taken before its header. In the model the header arrives
  with the first word, so no sweep meets a frame whose RX_ID is still
  unknown.
* ``fc_rst_n`` and ``ring_rst_n``, and the reset of fc_clk2 while ``fc2_up``
  is already low. The fall of ``fc2_up`` is modelled as part of the reset.
* The cycle timing of the crossing and of the context pipeline, which the
  context pipeline model covers for one bank.

Broken variants
===============

Each rule above has a constant in its model. ``make model`` builds a copy of
the model with one constant set to false in ``build/model`` and checks that
the run fails with the message of the property that the rule protects. A
variant that passes, or fails for another reason, fails ``make model``. You
can run one variant by hand, for example::

   bash model/check.sh --name ctx_pipe_no_one_writer --set ONE_WRITER=false \
     --expect "a write landed before an earlier write to its address" \
     model/ctx_pipe.m

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Variant
     - Message
     - Outcome
   * - ``ctx_pipe``, ``ONE_WRITER`` false
     - a write landed before an earlier write to its address
     - fails after 394,915 states
   * - ``ctx_pipe``, ``FORWARD`` false
     - operation read a stale context
     - fails after 93,656 states
   * - ``ctx_pipe``, ``RESERVE_EVENT`` false
     - event dropped at a full queue
     - fails after 338,097 states
   * - ``exchange``, ``KEEP_SLOT`` false
     - LOOKUP result for a slot that does not expect it
     - fails after 174 states
   * - ``exchange``, ``FLUSH_AT_FALL`` false
     - LOOKUP result for a slot that does not expect it
     - fails after 408 states
   * - ``exchange``, ``DROP_STALE_ACCOUNT`` false
     - bytes of an earlier arming credited to a new arming
     - fails after 416,244 states
   * - ``exchange``, ``DONE_AFTER_EGRESS`` false
     - ABORTED only after the last ACCOUNT of the exchange
     - fails after 281,893 states
   * - ``exchange``, ``DONE_AFTER_QUEUES`` false
     - ABORTED only after the last ACCOUNT of the exchange
     - fails after 408,886 states
   * - ``exchange``, ``SWEEP_PENDING`` false
     - no ERROR from a frame that an ABORT ended
     - fails after 10,639 states

With two threads, the number of states at which a failing run stops changes
a little from run to run.

The assumption ``RING_AFTER_LOOKUP`` is not a rule of the design and is not
part of ``make model``. Set to false by hand, it fails with "error flag of
an earlier arming set on a new arming" after about 10,000 states.
