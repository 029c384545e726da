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
``cc -O2 -mcx16`` and runs it with two threads. Everything it writes goes to
``build/model``, one log for each run. It prints a line for every step and
stops with an error on the first run that reports an error, an invariant or
assertion violation, a failed liveness property, or that does not finish.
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
     - 8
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

P6. Every event leaves D a fixed two cycles after its operation entered R,
since D never waits. When at most one event-raising operation enters R in a
cycle over both banks, the two banks never push an event in the same cycle,
so one push port on the event queue is enough.

P7. A write that waits in W is held back only by LOOKUPs. The LOOKUP queues
hold one entry a slot, so the wait ends at the latest when the slots stop
issuing LOOKUPs. This bounds the wait without a counter.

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
     - 18 s
   * - Design, 5 requests
     - 5,993,652
     - 20,707,743
     - 180 s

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
       W, so the first write never lands. With two RX_IDs of one bank the
       first context loses its update entirely.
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

For the testbench, ctx_two_accounts_then_lookup also needs the variant with
two RX_IDs that differ only in bits 8:1 (for example 4 and 6), whose two
contexts must both be counted.

The variants ``LOOKUP_FIRST`` false and ``READ_WAITS`` false pass. Rule 1 of
the specification is there for latency, and rule 2 is kept for READ although
the model shows that a READ could pass a waiting write as safely as a LOOKUP.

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

The exchange model follows frames of two RX_IDs on two ports with one slot
each. A frame arrives as a header and, later, an end with or without a MAC
error. Its header issues a LOOKUP, its end runs the end checks, the egress
starts it with an account entry reserved and later accepts its last beat,
its slot is freed and its credit returned. The context pipeline serves one
request at a time: LOOKUP, ACCOUNT, ERROR, PORT_ERROR, ABORT_DONE, and ARM,
READ and ABORT from the ring. ABORT sends a sweep on the ordered result
stream. The fc_clk2 domain can be reset once, which starts a new epoch on
the fc_clk side. Software arms an RX_ID, may abort it, and arms it again
after its ABORTED or COMPLETE event.

Every message is checked against the state of its receiver, and a message
that the receiver does not expect stops the run with an error.

Rules for the RTL
-----------------

E1. A discarded frame keeps its slot until three things have happened: its
last word has arrived, its LOOKUP result has returned if a LOOKUP was
issued, and ``err_done`` has been received for its ERROR or PORT_ERROR if
one was sent. Only then is the slot freed, once, with one R_RDY. This holds
for every reason of discard, including a sweep.

E2. When ``fc2_up`` falls, every frame that has not started egress is
discarded, whatever it still waits for. Its slot is freed once, after its
last word. In the same cycle, ``fcx_ctx_pipe`` drops every LOOKUP result,
sweep and ``err_done`` that has not yet been delivered, and it never sends
``err_done`` for an ERROR that the reset dropped. Otherwise a late message
would reach a slot that the epoch change has already freed or given to a
new frame.

E3. An ACCOUNT whose entry was reserved before the last fall of ``fc2_up``
is dropped on the fc_clk side of ``fcx_ctx_pipe``, whether the context is
valid or not. The invalid context after the sweep is not enough, because
software may arm the RX_ID again before the frame's last beat is accepted,
and ``wc_ready`` may be held low for as long as it likes.

E4. A sweep discards every frame of its RX_ID that has not started egress,
including frames whose LOOKUP result is still pending. Such a frame sends no
ERROR when its result (code 3) arrives.

E5. ABORT_DONE is pushed only when no frame of that RX_ID is in egress, and
it enters the context pipeline only after every ACCOUNT and ERROR queued
before it. An ACCOUNT that the ABORT_DONE overtook could reach the context
after software has armed it again.

E6. A frame with ``rxN_error`` sends one PORT_ERROR if ``fc2_up`` is high at
its end, and nothing otherwise, whatever its LOOKUP result.
