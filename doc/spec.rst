=============================
Okeechobee-FCX specification
=============================

Okeechobee-FCX (``fcx``) is the receive exchange engine for one port pair of
a 64GFC storage front-end controller, and the controller holds four of them.
It takes CRC-checked FC-2 frames from two MAC ports, stores each frame in an
on-chip frame buffer, checks it against the context of its exchange and
writes the payload of FCP_DATA frames of target write exchanges to the write
cache, aligned to host addresses. Completions and errors go to the exchange
processors through an event queue. Contexts are set up, and status is read,
over a daisy-chained register ring.

The block is built in ASAP7 and hardened flat as one level named ``fcx``. It
holds about 50,000 placed cells and ten ``fakeram_256x128`` SRAMs (16.72 x
84.0 um, single port, one typical Liberty view, 218 ps clock to output, 50 ps
setup and hold, every pin on the left edge on M4). Every timing figure in
this document that passes through an SRAM rests on that typical-only model
and is an estimate.

What you see at the pins and in the registers is given in the interface.
This document describes how the block produces it and
derives the sizes, budgets and margins of the implementation.

Data flow
=========

A frame enters on its port's 64-bit stream and passes the input register.
The ingress port parses the 24-byte header, decides whether the frame is
kept, and packs the data field into 16-byte lines. Its slot manager gives it
one of the port's eight slots, and the lines are written into the frame
buffer. When bytes 16 to 23 of the header leave the input register, the port
sends a LOOKUP for the frame's RX_ID to the context pipeline.

At the frame's last word the port finishes its length and error checks and
the frame joins the egress queue, one queue for both ports. The egress reads
the frame's lines from the buffer, waits at the formatter for the LOOKUP
result, rotates the payload to its host address and sends 128-bit beats to
the write cache. When the last beat is accepted, the slot is freed, its
credit goes back to the MAC as an R_RDY request, and an ACCOUNT adds the
payload length to the context. The ACCOUNT that completes the burst raises a
COMPLETE event.

A frame that fails a check is discarded. It sends an ERROR operation, which
raises an ERROR event and may set the context's error flag, and its slot is
freed once that operation has entered the context pipeline.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Clock
     - Period
     - Setup uncertainty
     - Logic
   * - fc_clk
     - 941.176 ps
     - 28.24 ps
     - Ingress ports, slot managers, bank arbiter, frame buffer, egress,
       ``fcx_regs_fc``, the ``fc_clk`` side of ``fcx_ctx_pipe``
   * - fc_clk2
     - 1882.352 ps
     - 56.48 ps
     - Context pipeline, context SRAMs, event queue, ``fcx_regs_fc2``
   * - ring_clk
     - 10 ns
     - 300 ps
     - Ring node and its halves of the register handshakes
   * - scan_clk
     - 10 ns
     - 300 ps
     - Every scan flop, in shift mode only

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. The
timer derates cells and nets by 5% early and late, and the SRAMs by 10%
because they have only a typical view.

fc_clk2 comes from the same PLL as fc_clk and its rising edges coincide with
every other rising edge of fc_clk at the pins. The constraints give it
exactly twice fc_clk's period, so the timer sees the 2:1 relation and times
every path between the two clocks, in both directions, with no exception. A
path between them gets one fc_clk period. ring_clk is asynchronous to both.

There are two modes. In ``func`` the constraints hold ``scan_mode`` and
``scan_en`` at 0 and create fc_clk, fc_clk2 and ring_clk. In ``shift`` they
hold both at 1 and create scan_clk alone. Each functional clock passes a
clock mux (``fcx_clock_mux``) at its entry, which selects scan_clk when
``scan_mode`` is high. Clock gates are ICG cells behind ``fcx_clock_gate``,
with ``scan_en`` on their test enable.

A register bank that loads at most once a frame is written through a clock
gate, because its clock pins would otherwise draw power in every cycle. That
covers the entries of the context request queues, the event queue and the
egress prefetch FIFO, the slot managers' LOOKUP results, and from release 1.3 the egress frame queue (one gate
an entry, 16 entries of 41 bits) and the frame fields of each slot of both
slot managers (two gates a slot, one for RX_ID and SEQ_ID, written when the
header arrives, and one for the length and end code, written at the frame's
end). In the workload of run 16 those 1,312 registers were the largest
ungated load on fc_clk. The write cache output registers (``wc_*``) stay
ungated, because the east port's budget counts from their clock arrival.

Speed grades
============

Parts are sorted by speed into two grades, which share one netlist, one
layout and one GDS. The base grade runs the controller PLL at ten times the
106.25 MHz FC reference, and the fast grade at eleven. Both grades are signed
off on the same files, the base grade against the specification's limits and
the fast grade against ``signoff/fcx-fast.limits.toml``, which is the
project's own file and differs from the specification's limits only in the
periods and setup uncertainties of fc_clk and fc_clk2. The layout is closed
at the fast grade.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base grade
     - Fast grade
   * - fc_clk, 10 or 11 times 106.25 MHz
     - 1.0625 GHz, 941.176 ps
     - 1.16875 GHz, 855.615 ps
   * - fc_clk2, half of fc_clk, edge-aligned
     - 531.25 MHz, 1882.352 ps
     - 584.375 MHz, 1711.230 ps
   * - Setup uncertainty of fc_clk and fc_clk2
     - 28.24 and 56.48 ps
     - 25.67 and 51.34 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - ring_clk and scan_clk
     - 100 MHz
     - 100 MHz
   * - External delay, west, east, north and south
     - 380, 470, 750 ps and 4 ns
     - 380, 470, 750 ps and 4 ns
   * - Block's share at a west, east and north port
     - 532.9, 442.9 and 1075.9 ps
     - 449.9, 359.9 and 909.9 ps
   * - Maximum delay on the ring and reset crossings
     - 941.176 ps
     - 855.615 ps

Each setup uncertainty is 3% of its period, rounded up to 0.01 ps, because
the limits are lower bounds on what the constraints set (0.03 x 855.615 ps
is 25.668 ps). The external delays are wire and logic outside the block at
the same SS corner, and the write cache is across the die, so they do not
shrink with the period. The block's share at a port is the period less the
setup uncertainty and the external delay, so the whole 85.561 ps by which
the fc_clk period shrinks comes out of the block's share at the west and
east ports (449.9 ps = 855.615 - 25.67 - 380 ps), and 171.122 ps less the
smaller uncertainty at the north ports. The scan ports keep 188 ps in
functional mode at both grades, since they carry nothing then. In shift mode
only scan_clk runs, so the shift constraints are the same at both grades,
and they bound the reset wires to 941.176 ps at both.

Latencies count in cycles and stay the same at both grades: at most 9 fc_clk
cycles from frame end to first beat, at most 5 from a freed slot to its
R_RDY request, and one fc_clk2 cycle for the context update. The payload
rate stays at least 108.8 Gbit/s, and the fast grade only raises it. Every
other requirement is the same at both grades: the outline and die area, the
routing layers, the 3% IR drop (at the fast grade's workload power), the 35%
SLVT share, 80 ps of skew and 350 ps of insertion in each domain, setup and
hold in both modes at SS, TT and FF, and the hold report's bars. Hold does
not depend on the grade, because the hold uncertainty and the edges that
hold is checked against are the same.

One functional constraint file serves both grades. The variable
``FCX_GRADE`` (``base`` or ``fast``) chooses the periods, uncertainties and
maximum delays, and the base grade stands when it is unset. The layout flow
sets it to ``fast`` (``FLOW_GRADE`` in ``flow/flow.mk``), the sign-off
configurations set it for each of their modes (``signoff/grade-base.toml``
and ``signoff/grade-fast.toml``), and the hand-off writes the constraints of
each grade.

The sign-off command runs the workload at the period of the clock with the
most registers. At the fast grade the workload run gets the plusarg
``+period_ns=0.855615``, which the testbench takes ahead of the base period
that the command appends, so the activity comes from a run at the fast
clock. The testbench drives the MAC streams and the write cache in clock
cycles, so each cycle carries the same activity at both grades, and the
power and the IR drop built on it scale with the clock.

Units
=====

Every unit is one module in rtl/. SRAMs, clock gates, clock muxes and
synchronizers are used only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 54

   * - Unit
     - Module
     - Domain
     - Function and interfaces
   * - Ingress port (2)
     - ``fcx_rx_port``
     - fc_clk
     - Input register, header parser and filter, line assembler, length and
       error checks. Sends lines and write requests to the bank arbiter,
       LOOKUPs to the context pipeline and finished frames to the egress
       queue. Counts its frames for ``fcx_regs_fc``.
   * - Slot manager (2)
     - ``fcx_slot_mgr``
     - fc_clk
     - Free list of the port's eight slots and the R_RDY pulse counter. Takes
       slot releases from the egress and from discards.
   * - Bank arbiter
     - ``fcx_buf_arbiter``
     - fc_clk
     - Write phase per port, read grants, bank addresses, the write bus root
   * - Bank pair (4)
     - ``fcx_buf_pair``
     - fc_clk
     - Two frame buffer banks with their write, address and read registers,
       placed in the channel between the two SRAMs
   * - SRAM wrapper
     - ``fcx_sram_256x128``
     - any
     - The only module that names ``fakeram_256x128``
   * - Egress
     - ``fcx_egress``
     - fc_clk
     - Frame queue, read sequencer, prefetch FIFO, formatter and the
       ``wc_*`` output registers. Reserves ACCOUNT entries, sends ACCOUNTs
       and frees slots.
   * - Context pipeline
     - ``fcx_ctx_pipe``
     - both
     - The fc_clk to fc_clk2 crossing, the LOOKUP, account and error queues,
       one pipeline for each context bank, forwarding and the sweep. See
       `Context pipeline`_.
   * - Event queue
     - ``fcx_evq``
     - fc_clk2
     - EVQ_DEPTH entries in flops, reserved by the context pipeline and
       drained on ``evt_*``
   * - Ring node
     - ``fcx_ring_node``
     - ring_clk
     - Packet framing, forwarding, RING_DROPS, and one register handshake
       to each register bank
   * - Register banks
     - ``fcx_regs_fc``, ``fcx_regs_fc2``
     - own
     - Configuration and status, each in the domain that it controls.
       ``fcx_regs_fc2`` posts context commands to the context pipeline.
   * - Wrappers
     - ``fcx_sync``, ``fcx_handshake``, ``fcx_reset_sync``,
       ``fcx_clock_gate``, ``fcx_clock_mux``
     -
     - Two-flop synchronizer, four-phase register handshake, reset
       synchronizer, clock gate, scan clock mux

Memories
========

Frame buffer
------------

The frame buffer is eight banks of 256 x 128 bits, 32 KiB in all. Port p,
slot s is slot k = 8p + s, so there are 16 slots of 2,048 bytes, each of 128
lines of 16 bytes. Line i of slot k is stored in bank (i mod 8) at address
16k + (i div 8). Every frame therefore stripes across all eight banks, and
each bank holds 16 lines of each slot.

Port 0 may write only in even cycles and port 1 only in odd cycles of a
free-running phase bit. There is at most one write in a cycle, so one 128-bit
write bus is broadcast to all banks. Each port fills a line in two cycles at
most (16 bytes at 8 bytes a cycle), so its write slot every other cycle is
enough. A line can wait up to two cycles for its phase and its pair's write
register, so each port keeps a write buffer of three lines. Writes never wait
for reads, because the ingress has no backpressure.

The egress reads at most one line a cycle over one 128-bit read bus, from any
bank that is not written in that cycle. A reader that stepped through the
banks in line order would lock onto a port that writes the same sequence and
get only every other cycle. So when the next line's bank is being written,
the read sequencer reads up to two lines ahead in other banks, and the
prefetch FIFO puts the lines back in order. A line may be read only once it
has left its port's write buffer. A read that finds its line in the pair's
write register takes it from there, so no payload, however short, is read
before it is written.

A data field of up to 2,112 bytes is legal on the link, but a slot holds
2,048. The line counter stops at 128 lines, no later line is written, and
the frame is discarded as too long, so no frame spills into the next slot.

Context store
-------------

The context store is two banks of 256 x 128 bits, one word for each of the
512 RX_IDs. RX_ID bit 0 selects the bank and bits 8:1 the address, so the two
banks serve consecutive exchanges side by side. The word layout is given in
the interface.

Context pipeline
================

Stages
------

Each context bank has its own pipeline of three fc_clk2 stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - R
     - The operation presents its address to the SRAM, which takes it at the
       end of the cycle.
   * - D
     - The SRAM's read data are registered at the end of the cycle.
   * - W
     - The updated word is formed from the registered read data and written
       back at the end of the cycle. The update takes exactly one fc_clk2
       cycle.

An operation spends exactly one cycle in R and one in D. Operations that
only read leave the pipeline after D, and only those that write go on to W,
which is the only stage that can wait. The SRAM port is used in R for a read
and in W for a write. When a LOOKUP in R and a write in W want it in the same
cycle, the LOOKUP goes first.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Operation
     - SRAM cycles
     - Writes
     - Raises
   * - LOOKUP
     - 1 read
     - no
     - a result to the fc_clk side
   * - ACCOUNT
     - read, write
     - yes
     - COMPLETE or ERROR (code 6), or nothing
   * - ERROR, codes 4, 5, 7
     - read, write
     - yes
     - ERROR
   * - ERROR, codes 3, 8, 9
     - 1 read
     - no
     - ERROR
   * - PORT_ERROR
     - none
     - no
     - PORT_ERROR
   * - ARM
     - 1 write
     - yes
     - command done
   * - READ
     - 1 read
     - no
     - command done, word to CTX_DATA
   * - ABORT
     - read, write
     - yes
     - command done, sweep to the fc_clk side
   * - ABORT_DONE
     - 1 read
     - no
     - ABORTED

Stalls and bypasses
-------------------

These are the only stalls and bypasses.

1. A waiting LOOKUP takes the SRAM port before a write-back, which then
   waits in W. This keeps the shortest frame within its latency budget.
2. Any other operation that reads enters R only in a cycle in which W holds
   no write.
3. An operation that writes (ACCOUNT, ERROR with a flag, ARM, ABORT) enters R
   only when neither D nor W holds another operation that writes.
4. An operation in D whose address equals that in W takes W's write data in
   place of the SRAM's.
5. An operation that raises an event (ACCOUNT, ERROR, PORT_ERROR,
   ABORT_DONE) enters R only with an event queue entry reserved. LOOKUP, ARM,
   READ and ABORT therefore keep flowing while the queue is full. An ACCOUNT
   that raises no event gives its entry back.

Rule 3 keeps the writes to one bank strictly one after another, so an
operation that writes reads the SRAM only after the previous write to its bank
has landed, and forwarding serves only operations that read. Without it, two
ACCOUNTs that enter R in consecutive cycles, followed by a LOOKUP to the same
bank, lose an update. The first ACCOUNT waits in W behind the LOOKUP, the
second leaves D, which never waits, and overwrites it in W, so the first write
never lands. Rule 2 applies to READ too, although a READ could pass a waiting
write as safely as a LOOKUP does. That delays a ring command only by the
LOOKUPs queued ahead of the write. The Protocol models guide gives these rules
cycle by cycle, with the counterexample of each rule that is switched off.

Queues and ordering
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Queue
     - Entries
     - Bound
   * - LOOKUP queue, port 0
     - 1
     - Proved (see LOOKUP queue depths). Port 0's LOOKUP goes first on a
       shared bank.
   * - LOOKUP queue, port 1
     - 2
     - Proved (see LOOKUP queue depths). Port 1 waits behind port 0 on a
       shared bank.
   * - Account queue
     - 4
     - The egress reserves an entry before it starts a frame.
   * - Error queue
     - 16
     - One a slot, since a slot holds at most one discarded frame.
   * - ABORT_DONE
     - 1
     - One ring command at a time.

Every other request from the fc_clk side is bounded by the 16 slots, and the
LOOKUP queues by the proof below, so no queue can overflow. A discarded frame keeps its slot until its LOOKUP result has
returned and its ERROR has entered the pipeline. A full event queue therefore
holds the event-raising operations, then the slots, then the link's credit,
and no event or request is dropped.

LOOKUP results and sweeps leave ``fcx_ctx_pipe`` in one ordered stream, so a
sweep is never overtaken by a result that the pipeline produced before the
ABORT, nor the reverse. ABORT_DONE enters R only after every ACCOUNT and
ERROR that was queued before it, so the ABORTED event follows every event of
the frames that the ABORT ended. An ABORT starts only while the fc_clk side
is up (out of reset, with ``fc2_up`` set), since that side must take its
sweep and answer with ABORT_DONE. If the fc_clk side goes down while an ABORT
waits for its ABORT_DONE, the pipeline raises the ABORTED event itself,
because that side has already freed every frame of that RX_ID.

On the fc_clk side a sweep catches every frame of its RX_ID that holds a
slot and has issued a LOOKUP, and discards silently each one that has not
started egress, whether its LOOKUP result has returned or not. A frame whose
header has not yet arrived is held as caught until the header shows whether
it carries that RX_ID. The slot manager marks a caught frame that has not
ended and discards it at its last word, and only if the port ends it as a
kept frame. A frame that ends with an empty payload or with ``rxN_error`` is
counted, and raises its PORT_ERROR, as its end says. The egress sends ABORT_DONE only once no caught frame
holds a slot. A LOOKUP still pending at the sweep reads the invalidated
context, because of the ordered stream, and software arms the RX_ID again
only after ABORTED, so its result carries code 3 and cannot start the frame
in the egress. A fall of ``fc2_up`` abandons the ABORT, and the slot
managers forget which frames it caught.

A frame has started egress when its first beat is loaded into the ``wc_*``
output register. The formatter loads a first beat only while that register
is empty, never into the skid register behind it, and ``start_valid`` tells
the slot managers of the start in the next cycle. A sweep of the frame's
RX_ID or a low ``fc2_up`` blocks the load in its own cycle, and a frame
loaded in an earlier cycle is spared by both units alike. With
``wc_ready`` high the register is empty again before the next frame's first
beat is ready, so the rule costs no payload rate.

After its reset the fc_clk2 domain writes the all-zero word to address 0 to
255 of both banks, one address a cycle, which takes 256 fc_clk2 cycles. It
accepts no request until the sweep has ended.

LOOKUP queue depths
-------------------

Each receive port sends one LOOKUP a frame to ``fcx_ctx_pipe``, which keeps a
LOOKUP queue for each port in the fc_clk domain (``g_lookup[p].u_queue``, an
``fcx_ctx_queue``). The fc_clk2 pipeline takes one LOOKUP a bank in each
fc_clk2 cycle, port 0 before port 1, and a LOOKUP that arrives with its queue
empty in the fc_clk cycle before an fc_clk2 edge goes straight into stage R.
An unbounded proof shows how many entries each queue can hold, counting its
head register, and the queues are sized to exactly that.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Port
     - Most entries
     - Depth
     - When the queue is full
   * - 0
     - 1
     - 1 (``LOOKUP_DEPTH_PORT0``)
     - Whenever a LOOKUP arrives in the fc_clk cycle after an fc_clk2 edge,
       in normal traffic and with the first LOOKUP after the sweep
   * - 1
     - 2
     - 2 (``LOOKUP_DEPTH_PORT1``)
     - Only while an fc_clk2 reset stops the pipeline, in the cycles before
       ``fc2_up`` falls and the queue is flushed. While ``fc2_up`` is set,
       port 1 holds at most 1.

Both depths were 8 before. A queue of depth 1 is the head register alone,
which ``fcx_ctx_queue`` now allows, so port 0's queue has no array and no
clock gates.

Why the bounds hold
~~~~~~~~~~~~~~~~~~~

A port issues a LOOKUP when header word 2 of a frame leaves its input
register and the frame goes on. The shortest such frame has four words, and
the next frame can start in the cycle after the last word, so LOOKUPs of one
port are at least four fc_clk cycles (two fc_clk2 cycles) apart.

Port 0 goes first on its bank. A LOOKUP that misses the bypass is queued in
the fc_clk cycle after an fc_clk2 edge, enters R at the next edge, and its pop
lands one fc_clk cycle later. The queue is therefore empty again before the
next LOOKUP of port 0 can arrive.

A LOOKUP of port 1 waits one fc_clk2 cycle when port 0 has one for the same
bank. Port 0's next LOOKUP comes two fc_clk2 cycles later at the earliest, so
port 1 is served before its own next LOOKUP arrives. The second entry appears
only when ``fc2_rst_n`` stops the pipeline while a port 1 LOOKUP waits. The
pipeline takes nothing from then on, while ``fc2_up`` stays set for up to three
fc_clk cycles, and one more LOOKUP of port 1 can join the waiting one before
the flush. Port 0 never waits behind another port, so the pipeline stops with
a port 0 LOOKUP queued only if it arrived just before, and ``fc2_up`` falls
before the next one can come.

Assumptions
~~~~~~~~~~~

The proof rests on these assumptions and no others:

1. ``fc_clk2`` runs at exactly half ``fc_clk``, and every rising edge of
   ``fc_clk2`` coincides with a rising edge of ``fc_clk``.
2. ``fc_rst_q`` changes only at ``fc_clk`` edges and ``fc2_rst_q`` only at
   ``fc_clk2`` edges, as the reset synchronizers make them. Both are asserted
   at the start and are otherwise free, in any order, at any time and for any
   length. This is weaker than the interface, which also asks for 50 ns.
3. On each port, a word with ``rxN_valid`` and ``rxN_start`` never comes
   inside a frame, that is, after a start and before the word with
   ``rxN_end``. A frame may start in the cycle after the last one ended, and
   the MAC may be inside a frame at the start.
4. ``rxN_byte_en`` is 0xFF on every word of a frame but the last, and a run of
   ones from lane 0 on the last word.
5. ``scan_en`` is 0.

``rxN_valid`` is otherwise free, as are ``rxN_end``, ``rxN_data`` and
``rxN_error``, so the proof covers every frame length, idle cycle, header and
error.

What the proof contains
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - In the proof
   * - Both ``fcx_rx_port`` instances
     - RTL. LOOKUP spacing and RX_ID come from them.
   * - ``fcx_ctx_pipe`` with its queues and both bank pipelines
     - RTL
   * - Slot manager inputs of the ports (``slot_free``, ``slot_next``),
       ``port_enable``, ``head_pop``
     - Free in every cycle
   * - Egress ACCOUNT, ERROR and ABORT_DONE operations, ``acct_reserve``,
       ring commands, ``evq_space``
     - Free in every cycle. No LOOKUP waits for any of them, since a waiting
       LOOKUP takes the SRAM port before a write-back, so leaving them free
       loses nothing and keeps the proof sound.
   * - Context SRAMs (``fakeram_256x128``)
     - Read data free in every cycle. Queue occupancy does not depend on the
       data.
   * - Clock gate cell
     - A latch model of the ICG, so the queue entries are clocked as in the
       design.

The proof checks the RTL depths themselves. It reads ``LOOKUP_DEPTH_PORT0``
and ``LOOKUP_DEPTH_PORT1`` from ``fcx_ctx_pipe`` and proves that each queue's
count stays within its depth and that neither queue's own overflow assertion
fires. The same proof with each bound one lower must fail. A change of depth
in either direction therefore fails the target.

A separate proof compares ``fcx_ctx_queue`` with a shift-register FIFO at
depths 1, 2 and 3 (count, head valid and head data), with a cover of a push
and a pop into a full queue at each depth. It must reject the queue mutant in
tests/cases/lookup_queue_mutants.

Running the proofs
~~~~~~~~~~~~~~~~~~

You run every proof with::

   make prove-lookup

The target copies rtl/ and formal/ to ``build/formal/lookup`` and runs
SymbiYosys with two jobs (``LOOKUP_JOBS``). It compares every property's
result with formal/lookup_expected.txt and fails on any difference,
including a time-out or an undecided property. ``make test`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 24 26 22 28

   * - Task
     - Engine
     - Result
     - Wall time
   * - prove_port0
     - ``abc pdr``
     - proved
     - 2 s
   * - prove_port1
     - ``abc pdr``
     - proved
     - 2 s
   * - below_port0
     - ``abc pdr``
     - fails at step 1035
     - 19 s
   * - below_port1
     - ``abc pdr``
     - fails at step 1043
     - 20 s
   * - reach
     - ``abc pdr``, keep going
     - see below
     - 123 s
   * - FIFO, depths 1 to 3
     - ``abc pdr``, ``smtbmc`` (yices) for covers
     - proved, covers at steps 3, 5 and 7
     - 1 s or less each
   * - Whole target
     - two jobs on two CPUs
     - PASS
     - 2 min 11 s

One step is half an ``fc_clk`` cycle, since the proof uses a global clock and
``fc_clk`` toggles on each step. The sweep after reset takes 1024 steps, so
every trace is at least that long. PDR proves the bounds without a depth
limit. Each task has a time-out of 240 s (120 s for the FIFO).

The figures above and below come from the last of three runs of
``make prove-lookup`` on the RTL with these depths. The whole target took
between 1 min 37 s and 2 min 11 s in those runs, mostly in the reach task.
PDR can find a different trace in another run, so a step number may move by a
few steps.

The full points need more than 1,000 steps, which is beyond what the cover
mode reaches in time (the SMT solver took about a minute a step there). The
reach task therefore states each point as an assertion that it is never
reached. The prover must find a trace for a reachable point and prove the
others unreachable.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Point
     - Condition
     - Result
   * - port0_first
     - Port 0 full with at most its first LOOKUP since ``fc2_up`` rose
     - reached at step 1035
   * - port0_later
     - Port 0 full after four or more LOOKUPs since ``fc2_up`` rose
     - reached at step 1063
   * - port0_stopping
     - Port 0 full with ``fc2_up`` low, before the flush
     - reached at step 1035
   * - port1_stopping
     - Port 1 full with ``fc2_up`` low, before the flush
     - reached at step 1043
   * - port1_first, port1_later, port1_running
     - Port 1 full while ``fc2_up`` is set
     - proved unreachable

On the previous RTL, with both depths at 8, an earlier form of the same
harness proved port 0 within 1 entry and port 1 within 2, and the bounds 0 and
1 failed with traces of 1035 and 1043 steps. That gave the depths above.

What is not proved
~~~~~~~~~~~~~~~~~~

* A start inside a frame breaks assumption 3, and the interface leaves its
  outcome free until ``fc_rst_n``. A port can then issue a LOOKUP every three
  fc_clk cycles. With assumption 3 left out, port 1's queue overflows at
  depth 2 (trace of 1057 steps) and also at depth 8 (1165 steps), so no depth
  covers that case, and the previous depths did not either.
* Scan shift is outside the proof. You must assert all three resets after
  it.
* The proof does not show that a LOOKUP is served, only that none is lost to a
  full queue. The Protocol models guide covers service and ordering.
* The bounds hold for this pipeline's priority and bypass rules. A change to
  either needs the proof run again, which ``make prove-lookup`` does.

The fc_clk and fc_clk2 boundary
===============================

The two clocks are synchronous, so the boundary has no synchronizers. The
fc_clk2 side keeps a toggle flop (``fc2_toggle``) that inverts every fc_clk2
cycle, also through an fc_clk2 reset, so the fc_clk side keeps its phase. It
stops only while the fc_clk side is in reset and ignores it. The fc_clk side
registers it twice (``tog_q``, ``tog_qq``) and derives ``fc2_edge_next = tog_q
^ tog_qq``, which is high in the fc_clk cycle that ends on an fc_clk2 edge.

* A register that carries data from fc_clk to fc_clk2 is loaded only in a
  cycle in which ``fc2_edge_next`` is 0. The fc_clk2 side samples it at its
  next edge.
* Data from fc_clk2 to fc_clk are taken once in every fc_clk2 cycle, in the
  fc_clk cycle with ``fc2_edge_next`` = 0, which is the first after an
  fc_clk2 edge.

The whole crossing lives inside ``fcx_ctx_pipe``. The fc_clk units see plain
one-cycle fc_clk pulses at its ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port (fc_clk side)
     - Dir
     - Width
     - Meaning
   * - ``lkp_valid``
     - in
     - 2
     - One pulse per LOOKUP, one bit a port
   * - ``lkp_rx_id``, ``lkp_slot``, ``lkp_ro``
     - in
     - 2 x 9, 2 x 4, 2 x 24
     - RX_ID bits 8:0, slot k, RO bits 23:0. RX_ID above 511 and RO of
       2\ :sup:`24` or more are caught before the LOOKUP.
   * - ``res_valid``, ``res_slot``
     - out
     - 1, 4
     - A LOOKUP result for slot ``res_slot``
   * - ``res_code``
     - out
     - 4
     - 0, or error code 3, 4, 5, 8 or 9
   * - ``res_host_addr``, ``res_room``
     - out
     - 64, 24
     - host_addr + RO, and burst_len - RO
   * - ``acct_space``, ``acct_reserve``
     - out, in
     - 1, 1
     - An ACCOUNT entry can be reserved, and the egress reserves one in the
       cycle in which it loads a frame's first beat
   * - ``op_valid``, ``op_kind``
     - in
     - 1, 2
     - Push ACCOUNT (0), ERROR (1), PORT_ERROR (2) or ABORT_DONE (3)
   * - ``op_rx_id``, ``op_port``, ``op_len``, ``op_code``, ``op_seq_id``,
       ``op_slot``
     - in
     - 16, 1, 12, 4, 8, 4
     - The operation's fields
   * - ``err_done_valid``, ``err_done_slot``
     - out
     - 1, 4
     - The ERROR or PORT_ERROR of the slot has entered the pipeline, and the
       slot may be freed. None is sent for an operation that an fc_clk2
       reset dropped, because the epoch change has already freed its slot.
   * - ``sweep_valid``, ``sweep_rx_id``
     - out
     - 1, 9
     - An ABORT has invalidated the context. Discard its frames that have not
       started egress, then send ABORT_DONE.
   * - ``fc2_up``
     - out
     - 1
     - The fc_clk2 domain is out of reset and its sweep has ended. A fall
       starts a new epoch on the fc_clk side.

On its fc_clk2 side ``fcx_ctx_pipe`` takes ring context commands from
``fcx_regs_fc2`` on a valid and ready pair and reports ``cmd_done`` with the
read data, and it reserves and writes event queue entries. The two context
SRAMs are inside it (``u_ctx_bank0``, ``u_ctx_bank1``).

The crossing registers stand beside the context pair's channel, where both
clock trees are measured against each other. A path across the boundary has
941.176 ps less 28.24 ps of setup uncertainty, less the skew between the two
trees at those registers.

The register ring crosses into the fast domains only through
``fcx_handshake``, a four-phase handshake whose request and acknowledge pass
two-flop synchronizers (``fcx_sync``) and whose address and data are held
stable while they cross. Each handshake carries the far side's synchronized
reset status.

Resets
======

Structure
---------

Each of ``fc_rst_n``, ``fc2_rst_n`` and ``ring_rst_n`` is asserted
asynchronously and released through ``fcx_reset_sync`` in its domain. The
synchronizer has two flops with asynchronous clear, the only flops that are
not on a scan chain. Two plain flops follow it, and only their output
(``fc_rst_q``, ``fc2_rst_q``, ``ring_rst_q``, active high) is used, as the
synchronous reset of every other flop, as a term of every clock-gate enable
and as reset status. ASAP7's scan flops have no asynchronous reset, which is
why every other flop is reset synchronously.

``fc_rst_q`` and ``fc2_rst_q`` cross between the two fast domains as timed
synchronous signals. ``ring_rst_q`` reaches the fast domains, and the fast
resets reach ring_clk, only through ``fcx_sync``.

Each clock gate takes its domain's ``*_rst_q`` into its enable, so a gated
register is clocked during reset. Otherwise a gated register whose functional
enable is low would keep X at power-up, or old state after a reset of one
domain alone.

Minimum length
--------------

A reset must stay asserted until its slowest observer has acted on it. The
longest chain is a fast reset seen by the ring node, because the node must
see the far side in reset before that side comes out of it, or a late
acknowledge could be taken for the next access. With the periods
T1 = 0.941 ns (fc_clk), T2 = 1.882 ns (fc_clk2) and TR = 10 ns (ring_clk):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - fc2_rst_n
     - ring_rst_n
   * - Two extra flops after the reset synchronizer, in the reset's own
       domain (the synchronizer itself clears at once)
     - 2 x T2 = 3.76 ns
     - 2 x TR = 20 ns
   * - Two-flop synchronizer in the observing domain (ring_clk for a fast
       reset, fc_clk2 for the ring reset)
     - 2 x TR = 20 ns
     - 2 x T2 = 3.76 ns
   * - Clock gate's latch, one cycle of the observing domain
     - TR = 10 ns
     - T2 = 1.88 ns
   * - One edge at which the observer acts
     - TR = 10 ns
     - T2 = 1.88 ns
   * - Total
     - 43.8 ns
     - 27.5 ns

The ring domain's own gated flops are reset at its third edge, 30 ns at most
after ``ring_rst_n`` falls, and ``fc_rst_n`` gives 1.88 + 40 = 41.9 ns. The
longest chain is therefore 43.8 ns, and the minimum length of every reset is
set at 50 ns. The 6.2 ns left cover clock insertion and the reset input's own
path. A synchronizer whose first flop resolves late adds one period of the
observer (53.8 ns for the ring node). That case is covered too, because a
fast reset's status stays high for at least three more fc_clk2 edges after
the input rises, until 55.6 ns or later, so the ring node still samples it.

A reset of one domain alone
---------------------------

The outcome at the pins is given in the interface. It comes about as follows.

* ``fc_rst_n``. The fc_clk units clear. Every slot returns to the free list,
  and the R_RDY counters clear, so no credit is returned for them. While
  ``fc_rst_q`` is high, ``fcx_ctx_pipe`` drops everything queued from the
  fc_clk side and sends no result or sweep. The fc_clk2 domain, its contexts
  and its events are untouched.
* ``fc2_rst_n``. The event queue and the context pipeline clear, and after
  release the sweep runs. ``fc2_up`` falls as soon as ``fc2_rst_q`` is high,
  and each fall starts a new epoch on the fc_clk side. Every frame carries
  the epoch in which its LOOKUP was issued. A kept frame of an earlier epoch
  that has not started egress is discarded, whether its result is pending or
  not, and its slot is freed with an R_RDY. A frame that has not ended at the
  fall is discarded at its last word, unless its end drops it or reports
  ``rxN_error``. While ``fc2_up`` is low, headers issue
  no LOOKUP and their frames are discarded the same way. A frame already in
  egress finishes, and its ACCOUNT is dropped inside ``fcx_ctx_pipe``.
* ``ring_rst_n``. The ring node forwards nothing and its halves of both
  handshakes return to idle. The register banks see the synchronized ring
  reset and return their halves to idle too. Posted context commands run on.

The ring node ends an access with an error response only while it sees the
far side in reset, never on a time-out, so a late acknowledge can never be
taken for the next access.

Throughput
==========

Egress
------

The egress moves one 128-bit beat a cycle, 128 bits x 1.0625 GHz = 136
Gbit/s, against the payload of both links, 2 x 54.4 = 108.8 Gbit/s, which
uses 80% of it. A full frame of 2,048 bytes takes 128 beats, or 129 when its
host address is not 16-byte aligned. The read-ahead of up to two lines keeps
the read side at one line a cycle while a port writes, because only one bank
is written in any cycle.

Each port writes at most one line every other cycle, 8 bytes a cycle, which
is 68 Gbit/s and above the link's 54.4 Gbit/s. A link carries 6.4 bytes in
each fc_clk cycle (54.4 Gbit/s / 8 / 1.0625 GHz).

Context banks
-------------

Each context bank has one SRAM port at fc_clk2, 531.25 million cycles a
second. A delivered frame needs three of them (LOOKUP one read, ACCOUNT a
read and a write), and so does a discarded one (LOOKUP, and an ERROR with a
read and a write). Rule 3 also spaces writing operations three cycles apart,
and a LOOKUP fits in the cycle in which an ACCOUNT is in D.

A LOOKUP that enters R in the cycle in which an ACCOUNT's write-back waits in
W costs two more cycles, because the write waits a cycle (rule 1) and the
next ACCOUNT a cycle more (rule 3). With shortest frames on both ports to one
bank this happens to every other frame, so two frames take seven cycles and
a bank keeps up with 531.25 / 3.5 = 151.8 million frames a second. The
shortest frame (48 bytes on the link) arrives every 7.5 fc_clk cycles, or
3.75 fc_clk2 cycles, a port, 141.7 million frames a second.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Traffic of shortest frames
     - Offered to a bank
     - SRAM use
     - Sustained
   * - Both ports, RX_IDs spread over both banks
     - 141.7 M/s
     - 80%
     - nearly all
   * - One port, one bank
     - 141.7 M/s
     - 80%
     - nearly all
   * - Both ports, one bank (RX_IDs of one parity)
     - 283.3 M/s
     - 160%
     - 151.8 M/s

A bank that serves one port's shortest frames is busy 80% of its cycles, and
up to 93% when LOOKUPs meet waiting write-backs. The queues absorb most of
the bursts, but the link can wait a few cycles for credit. Both
ports can share one bank without waiting when each sends a frame at most
every 14 fc_clk cycles (seven fc_clk2 cycles for two frames), which is a
frame of 90 bytes or more on the link. Faster traffic on one bank is not
lost. LOOKUPs take the SRAM port first, so every frame is checked promptly
and the LOOKUP queues (one entry for port 0 and two for port 1, see LOOKUP
queue depths) hold the few that wait. ACCOUNTs fall behind, the account
queue fills, the egress starts no new frame, slots stay taken and the MAC
runs out of credit. The link is then throttled to the bank's 151.8 million
frames a second. The full-size payload rate does not depend on the context
banks, because a full-size frame arrives at most every 330 fc_clk cycles a port.

Latency
=======

Frame latency
-------------

Cycle n means that a register's output is valid in fc_clk cycle n. The last
word of the frame is at the west pins in cycle 0, and the first beat must be
valid at the east pins by cycle 9. Without contention the payload takes this
path.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1
     - Input register at the west edge
   * - 2
     - Last line assembled, length and end checks done, frame in the egress
       queue, read of line 0 requested
   * - 3
     - Pair address register in the channel of line 0's bank
   * - 4
     - SRAM read data
   * - 5
     - Pair read register
   * - 6
     - Read bus register at the egress, after a crossing of about 250 um
   * - 7
     - Output register after the formatter (rotate by host address bits 3:0,
       byte enables). ``wc_valid`` is high at the east pins.
   * - 8, 9
     - Spare, for what the floorplan adds, such as a register between the
       ingress and the egress queue

Short payloads (one to five beats, in either write phase) meet the same
bound, because a line that is still in the pair's write register is read
from there.

The table is the budget. The read request is registered between the read
sequencer and the pair, so every stage from the pair address register on
moves a cycle later and the first beat comes in cycle 8. A frame whose last
line goes to line 0's bank waits one cycle more when that line is written in
the cycle in which line 0 would be read, and its first beat comes in cycle 9,
the bound. On ``fcx`` these are data fields (payload and fill bytes) of
128m + 1 to 128m + 16 bytes for m = 1 to 15, each in one of the two write
phases. A frame of one line reads
line 0 from the pair's write register and does not wait. The lengths run
of ``make bench-long`` sends every payload length from 1 to 2,048 bytes, with
no fill bytes, on both ports in both write phases, and in run 46 the first beats came in cycles 8
to 9, with 240 of the 2,048 lengths a port in cycle 9.

The LOOKUP runs beside the payload, and the formatter is the only stage that
waits for it. For the shortest frame (three header words and one payload
word) header word 2 is in the input register in cycle 0. In the table,
phase A has fc_clk2 edges at the start of even cycles and phase B at the
start of odd cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Phase B
     - Phase A
     - LOOKUP stage
   * - 1
     - 2
     - Request in the crossing register, loaded in the first cycle with
       ``fc2_edge_next`` = 0. Stage R.
   * - 3
     - 4
     - The SRAM has taken the address and reads. Stage D.
   * - 5
     - 6
     - Registered read data
   * - 6
     - 7
     - Checked result in the fc_clk result register, at the formatter
   * - 7
     - 8
     - Output register, ``wc_valid`` high

The shortest frame's first beat is therefore valid by cycle 8 in the worse
phase. A LOOKUP that waited behind a write-back would lose a whole
fc_clk2 cycle and reach cycle 10, which is why a LOOKUP takes the SRAM port
first.

R_RDY latency
-------------

The budget runs from the cycle in which the last beat is accepted
(``wc_valid`` and ``wc_ready`` high) to ``rxN_rrdy_req`` at the west pins in
at most 5 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Last beat accepted at the east pins
   * - 1
     - The acceptance is registered at the east edge, and the egress marks
       the frame done.
   * - 2
     - Release of the slot in the register stage for the crossing back to the
       west
   * - 3
     - Slot manager frees the slot and counts one credit
   * - 4
     - ``rxN_rrdy_req`` output register, high at the west pins
   * - 5
     - Spare

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle, long side west to east, sized so that the
scan-mapped netlist and the SRAMs fill 53% of the core at the start of
placement:

.. math::

   A_{core} = \frac{A_{cells} + 10 \times 16.72 \times 84.0}{0.53},
   \qquad W = \sqrt{2 A_{core}}, \qquad H = W / 2

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned
     - Frozen netlist
   * - Standard cells, scan-mapped (um\ :sup:`2`)
     - 7,400
     - 7,301.7
   * - SRAMs, 10 x 16.72 x 84.0 (um\ :sup:`2`)
     - 14,044.8
     - 14,044.8
   * - Core area at 53% (um\ :sup:`2`)
     - 40,462
     - 40,276
   * - Core width x height, rounded to rows and sites (um)
     - 284.5 x 142.2
     - 284.040 x 142.020

The planned cell area is replaced by the scan-mapped area of the frozen
netlist, with each flop counted at the area of its scan twin. The flow
rounds the outline up to whole rows (0.27 um) and sites (0.054 um), which
gives 526 rows of 5,260 sites at 52.9%, and adds a margin of 2.16 um on each
side for the die (288.360 x 146.340 um). The outline is frozen with the RTL
(see RTL freeze): die_area_um2 is 42,198.6 and core_area_um2 is 40,339.4.
The flow takes it as fixed rows and sites (``CORE_ROWS`` and ``CORE_SITES``),
so that a netlist that changes after the freeze fills the same outline. The
smaller netlist of release 1.3 fills it to 52.0% at the start of placement.

Placement
---------

The ten SRAMs stand upright in one row along the south edge of the core, as
five face-to-face pairs with a 10 um channel between the two pin edges. The
left SRAM of a pair is mirrored (MY) so that its pins face the channel, and
the right one is in R0. From west to east the pairs are frame buffer banks 0
and 1, banks 2 and 3, the two context banks, banks 4 and 5, and banks 6 and
7. The row is 10 x 16.72 + 5 x 10 = 217.2 um wide. The outer pairs sit flush
with the core's west and east edges, and the rest of the width makes four
equal gaps between the pairs, (284.04 - 217.2) / 4 = 16.7 um each in the
frozen outline. SRAMs keep a halo of 1.08 um at their sides and 2.16 um above.

Each channel holds its pair's write, address and read registers. The SRAMs
block M1 to M4 only, so the 128-bit write and read buses run west to east
over the row on M6, with repeaters in the channels. The context pair sits in
the middle, under the context pipeline.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Contents
   * - North band, west third, along the west edge
     - Ingress ports (port 0 north, port 1 south), slot managers, write bus
       root
   * - North band, centre
     - Context pipeline, the crossing registers beside the context pair's
       channel, event queue at the north edge, clock entry and clock muxes
   * - North band, east third, along the east edge
     - Egress queue, prefetch FIFO, formatter, output registers along the
       east edge
   * - Gaps of the SRAM row
     - Ring node and reset synchronizers in the western gap, scan ports in
       the eastern gap, repeaters of the buses

The north band is 142.0 - 84.0 = 58.0 um high in the frozen outline. The
free area is 40,339 - 14,045 = 26,294 um\ :sup:`2`, of which the scan-mapped
cells take 28%, so the channels and the band keep room for repeaters and hold
buffers.

Placement gate
~~~~~~~~~~~~~~

Placement is timed with ideal clocks on its global routes, and it must end
with a setup slack that covers what the later stages lose, or the routed
design will not close. The loss is the placed slack less the slack that
sign-off's timing of the final layout gives at the fast grade.

Each functional clock has its own gate (``PLACE_SLACK_GATE_FC_CLK`` and
``PLACE_SLACK_GATE_FC_CLK2``), because a clock loses what its own paths lose.
The loss changes with the netlist and its placement, so each layout measures
it again. Release 1.8's layout of ``fcx``, with the pins of the plan (see
Pins), placed at +20.4 ps on fc_clk and +148.0 ps on fc_clk2, and signed off
at the fast grade at +7.8 and +125.1 ps (run 51), losses of 12.6 and 22.9
ps, so ``fcx``'s gates are 13 and 23 ps (``flow/fcx.mk``). Its worst paths,
placed and signed off, are the ``wc_ready`` input paths of the egress.

``make place-gate`` times the placed design on the placement's wire
estimate and fails where a clock's worst slack is below its gate. A global
route of its own would not serve, because its detours in the crowded wide
channels of ``fcxw`` move by tens of ps from one placement to the next. On
release 1.6's ``fcxw`` such a route ran a FIFO head net of 27 um round the
context SRAM in 98 um and read fc_clk at -70.0 ps, where the placement
stage's own last route read +8.1 ps and sign-off +96.4 ps. CI runs the gate
with two bad cases. In the first the
worst fc_clk register is moved across the core. In the second the cells of
the worst fc_clk2 path are slowed until that clock lies a few ps under its
own gate, and the gate must fail on fc_clk2 alone.

Pins
----

Pins are placed by script from their prefixes, one interface on each edge.
The west and east pins stand only beside the north band, above the SRAM halo,
because an SRAM blocks M1 to M4 and the wires of a pin facing it would have
to go around it. The script placed them at release 1.4, and ``make
pin-plan`` wrote them to ``flow/fcx_pins.txt``. ``fcxw`` and, from release
1.8, ``fcx`` take their pins from that plan, not from the rules, because
the placer spaces the pins from the netlist as well, and a new netlist
would move them. The table gives the plan.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Mean pitch, as placed
   * - West
     - ``rx0_*``, ``rx1_*`` (77 each)
     - 154
     - 0.31 um over 47.3 um
   * - East
     - ``wc_*``
     - 210
     - 0.096 um over 20.1 um
   * - North
     - ``evt_*``, and fc_clk and fc_clk2 side by side at the centre
     - 68
     - 0.69 um over 44.7 um
   * - South
     - ``ring_*``, ring_clk and the three resets in the gap between the
       first two SRAM pairs, ``scan_*`` in the gap between the last two
     - 41
     - within the gaps

Drivers and loads
-----------------

The sign-off limits set no driver or load for this block. The constraints
drive every input, clocks and resets included, from a BUFx2 cell
(``BUFx2_ASAP7_75t_R``) and load every output with 3 fF, about three gate
inputs and a short wire. The controller buffers its own long wires, such as
the one from the east edge to the write cache, and that wire is covered by
the 470 ps budget of the edge, not by the load.

Clock plan
==========

fc_clk and fc_clk2 enter side by side at the north centre, so that both
trees start from one point, and pass their clock muxes there. Both are built
to one insertion target of at most 350 ps, with skew within 80 ps in each
domain. fc_clk reaches the whole die, up to about 285 um from its entry to
the south-west and south-east corners, while fc_clk2 serves the centre. The
fc_clk2 tree is balanced to the fc_clk arrival at the crossing registers
beside the context pair's channel, so the two trees agree where data cross
between them.

The SRAM clock pins hang on the register trees, not on a separate macro tree,
so the crossing registers and the SRAMs see one arrival. The project's own
script measures insertion and skew of each domain at every corner, SRAM clock
pins included, and the skew between fc_clk and fc_clk2 at the crossing
registers.

In shift mode scan_clk is one domain that reaches every register through the
three clock muxes, so the 80 ps skew limit holds across all three trees. The
trees differ in insertion behind their muxes (the ring_clk tree has about 300
sinks against 10,000 on fc_clk), so equal arrivals at the mux inputs would
leave the ring_clk registers about 60 ps early. The scan clock is therefore
balanced on the sinks. Delay buffers go in ahead of the mux input of each
earlier tree until the midpoint of its sink arrivals at SS is within half a
buffer of the latest tree's, which leaves the widest tree as the domain's
skew. The scan clock's way from its port to the muxes is routed and estimated
as a clock net, because as a signal net its estimate was 60 ps later than
the extracted wire.

Insertion targets and headroom are the same at both speed grades, because
the grade changes periods and budgets and not the trees. Both functional
trees are built to at most 350 ps at SS. Each tree starts at the AO22 of its
scan clock mux, which the RTL names as an RVT cell. That cell took 47 ps at
SS and handed the root buffer a slow edge, so the clock tree stage swaps it
for the SLVT cell of the same function (``CLOCK_MUX_MASTER``) before the
trees are built. fc_clk's tree sets the insertion, and fc_clk2's is
balanced to it by delay buffers at its root. The balance is judged on the
clock tree stage's placement estimate, in steps of one delay buffer (about
30 ps), so fc_clk2 can end up to half a step late, and after routing its
tree has come out a further 10 to 17 ps later against fc_clk than the
estimate showed. The plan therefore keeps at least 20 ps of headroom under
the limit on both clocks, which the clock report shows at every release.
On release 1.9's layouts fc_clk's latest register is at 323.3 ps on
``fcx``, 305.6 ps on ``fcxw`` and 309.1 ps on ``fcxc``, and fc_clk2's at
299.5, 267.5 and 288.4 ps (run 52).

Useful skew lends clock time on fc_clk, within that headroom. At the global
route stage of the fast grade, the worst setup endpoints below 60 ps take
their clock through one small buffer (``BUFx2_ASAP7_75t_SL``, about 15 ps at
SS), where every path out of the register keeps twice that step over the
path into it and its data input keeps 40 ps of hold slack at FF (a path
from the register to itself keeps its slack and is left out). The
registers of one leaf net share the buffer. These are mostly the write
cache retire and data registers behind ``wc_ready``, whose budget from the
east port leaves them the worst endpoints on the global routes, and lending
to them lets the stage's setup repair go on to the egress read sequencer. A
step of one delay buffer (about 30 ps) gave more slack but put fc_clk's
latest register at 340.8 ps, so the smaller step is used. The ports'
registers stay within sign-off's bound of 5% of the period or 30 ps from the
mean clock arrival.

The route stage lends before the clock tree is routed, so it does not see
the routed arrivals. The routed-design repair therefore gives each lending
buffer whose registers pass 345 ps at SS (``ECO_LENT_CLOCK_MAX``) the size,
of ``BUFx2``, ``BUFx3``, ``BUFx4f``, ``BUFx6f`` and ``BUFx12f``, that gives
them the earliest latest arrival, and so keeps part of the time that it
lends. On release 1.9's layouts no lending buffer passes 345 ps, and the
repair changes none.

A lockup latch opens on the falling edge of its clock, so its arrival is
that of the falling edge. Through the tree at SS the falling edge comes out
about 48 ps after the rising one, and on a leaf of its own tree the latch
stood 39 ps behind the latest register, which set the shift domain's spread
at 84 ps. Each lockup latch is therefore hung one level up its tree, on the
net that feeds its leaf buffer. The clock report takes every clock pin at
the edge that it acts on.

Hold margins
============

Hold repair runs at three stages of the layout, each on its own view of the
wires: the clock tree stage on the placement estimate, the global route stage
on the global routes, and the ECO stage on the flow's own extraction of the
routed wires. Each stage repairs to a margin above the 8 ps of hold
uncertainty that the constraints already hold. The margins are derived here
from the layout of run 15, rebuilt as run 16, whose final design was timed at
FF with each view of its wires in turn, one corner a session as sign-off
times it (``make hold-margins``). The error of a view is its worst hold slack at
an endpoint less the slack that sign-off's own extraction gives there, over
the endpoints that sign-off puts below 20 ps. A positive error means that the
view sees more slack than sign-off does. The error takes in both the clock
skew and the data wires.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - View, mode (2,957 and 2,968 endpoints)
     - 0.1%
     - 5%
     - Median
     - 99%
     - 99.9%
   * - Placement estimate, func
     - -5.9 ps
     - -2.2 ps
     - +0.2 ps
     - +5.1 ps
     - +9.2 ps
   * - Placement estimate, shift
     - -8.6 ps
     - -2.3 ps
     - +0.2 ps
     - +5.1 ps
     - +9.2 ps
   * - Global route estimate, func
     - -3.5 ps
     - -1.8 ps
     - +0.2 ps
     - +4.6 ps
     - +7.2 ps
   * - Global route estimate, shift
     - -5.6 ps
     - -2.6 ps
     - 0.0 ps
     - +5.7 ps
     - +9.8 ps
   * - Flow extraction, func
     - -1.0 ps
     - 0.0 ps
     - +0.4 ps
     - +1.7 ps
     - +2.4 ps
   * - Flow extraction, shift
     - -1.0 ps
     - 0.0 ps
     - +0.4 ps
     - +1.8 ps
     - +2.5 ps

The last stage's margin is what the routed design must keep on the flow's
extraction, and it covers two things that the flow cannot see:

* The gap between the flow's extraction and sign-off's, which reads one FF
  file for all three corners. On run 16 the flow sees 0.4 ps more slack at
  the median and up to 2.5 ps more at the 99.9th percentile. Run 7 shows the
  same offset on the scan hops, where sign-off found 1,700 hops short of
  10 ps against 1,586 on the flow's SPEF. On run 24, the layout of release
  1.3, the endpoints that end within 5 ps of the margin are mostly SRAM
  write data inputs behind hold cells, and there the flow sees 1.0 ps more
  at the median and at most 3.0 ps more. So 3 ps is set aside for it.
* A reserve of 2 ps for the reroutes of a later metal fix. The patch of
  release 1.2 rerouted 66 nets and hung six spare flops on clock leaves, and
  changed no domain's skew by more than 0.7 ps (ring_clk went from 2.4 to
  3.1 ps). A later patch may load a leaf more heavily, so the reserve is about
  three times that.

Together that gave release 1.3 a final margin of 5 ps, with nothing to
spare. Release 1.4 measured the gap again on the first layout closed at the
fast grade (run 28, the flow of release 1.3 timed at the fast grade). Near
the margin, where the flow's extraction reads 10 ps or less, it read 1.5 ps
more than sign-off at the median and up to 3.85 ps more, again at SRAM
write data inputs behind hold cells (``wd_in[96]`` of bank 5), and its 99.9th
percentile over all endpoints below 20 ps rose from 2.5 to 4.0 ps. The gap
has grown past 3 ps, so 4 ps is set aside for it, and with the 2 ps reserve
the final margin is 6 ps (``ECO_HOLD_MARGIN``). The global route stage takes
the same 6 ps (``ROUTE_HOLD_MARGIN``) for the reason below. On release
1.4's own layout (run 32) the gap near the margin is at most 3.0 ps in
functional mode and 3.2 ps in shift mode, with medians of 1.3 and 1.4 ps, so
the 4 ps hold. Shift mode has a longer tail over all endpoints below 20 ps,
up to 8.9 ps at the 99.9th percentile, at the ring handshake's fc_clk
registers, which keep 15 ps on sign-off's extraction. A layout whose gap
near the margin grows past 4 ps must take a larger margin again. The final need, against which the hold repair is
judged, is the buffers that the final wires call for to keep every hold
endpoint at 6 ps or more on the flow's extraction.

The global route estimate is unbiased within 0.2 ps at the median, and 90%
of its errors lie within -2.6 and +3.3 ps. A repair to the final margin on
that view therefore buffers about as many endpoints that the final wires
would leave above the final margin as it misses endpoints that they would
leave below, and the ECO stage mends the second kind on the final wires. A
higher margin only adds buffers that the final wires do not need, so the
global route stage repairs to the final margin as well
(``ROUTE_HOLD_MARGIN``).

The placement estimate has tails of -6 to -9 ps at the 0.1% point. A buffer
put in at the clock tree stage is certain to be needed only where the
estimate lies below the final margin by more than that tail, which is about
-1 ps in functional mode. The clock tree stage therefore repairs only
endpoints that miss hold outright (``CTS_HOLD_MARGIN`` of 0 ps). These are
mostly the SRAM inputs, whose 50 ps hold time needs several buffers each,
and they are best placed while every cell can still move. The global route
stage does the rest.

By default the layout tool's hold repair also pads endpoints that already
meet the margin. At the global route stage of run 17 it found 83 endpoints
below 5 ps and put in 1,772 buffers, and over the three stages it placed
5,127, as many as at the earlier margins of 10, 10 and 5 ps. That padding,
and not the estimates, is why the stages had placed 1.87 times the buffers
that the final wires call for. The flow turns it off (see tools/README.rst),
so each stage buffers only the endpoints below its margin.

Power plan
==========

The supplies are VDD and VSS. The grid has M1 and M2 rails, M5 and M6 straps,
sparse M7 straps, and M8 and M9 straps that carry power only. Signals route
on M7 and below. Each SRAM gets M5 straps over its M4 supply pins.

The grid is fed from a bump array on M9, given to sign-off as the power
sources. Static drop must stay within 3% of the supply on each rail, 21 mV at
the typical corner's 0.70 V. The limit counts from the bumps, and the drop
above them belongs to the controller. The bump pitch is derived here from an
estimate of the power, which the workload's power from sign-off replaces.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (estimate)
     - Value
   * - SRAMs at full load, 10 x 2.5 mW
     - 25 mW
   * - Standard cells at 1.0625 GHz (about 12,000 flops, clock trees, logic,
       leakage)
     - 30 mW
   * - Total P, and current I = P / 0.70 V
     - 55 mW, 79 mA
   * - Mean current density J = I / 40,462 um\ :sup:`2`
     - 1.94 uA/um\ :sup:`2`

The M8 and M9 straps of each net are 1.6 um wide, one every 21.6 um, one
layer in each direction. At about 0.36 ohm a square, from the kit's
extraction rules, each net's mesh acts as a sheet of
Rs = 0.36 x 21.6 / 1.6 = 4.86 ohm a square. Each bump of a net feeds a square
tile of side p, with I\ :sub:`b` = J p\ :sup:`2`. Treated as a disc of the
same area around a feed of radius r\ :sub:`0` = 0.8 um (a point on one
strap), the largest drop in the tile is

.. math::

   \Delta V = \frac{R_s I_b}{2 \pi}
              \left( \ln \frac{p}{\sqrt{\pi} \, r_0} - \frac{1}{2} \right)

Half of the 21 mV is given to this spreading in M8 and M9, and the rest to
the straps and vias down to the rails and to the error of the estimate. That
gives p = 48 um (4.5 mA a bump, 10.5 mV), so each net needs a bump at least
every 48 um in both directions. A tile covered by SRAMs draws up to 1.31
times the mean density (25 mW over 14,045 um\ :sup:`2` against 55 mW over
the core), so at that pitch its drop would be about 13.8 mV (2.0%).

The array that the sign-off configuration gives as power sources is finer.
Each net has a bump on its M9 straps every 43.2 um west to east (two strap
pitches, VDD and VSS offset by 18.4 um) and every 36 um south to north. That
gives 7 x 4 = 28 bumps on VDD and 6 x 4 = 24 on VSS, because a seventh VSS
column would fall east of the last VSS strap. Its tile of 43.2 x 36 um has the area of a square of
39.4 um, which gives 6.7 mV (1.0%) at the mean density and 8.6 mV (1.2%) over
the SRAMs, and leaves more than half of the limit to the lower grid. The
figures are estimates until sign-off measures the drop at the workload's
power.

Scan plan
=========

Every flop except the two of each reset synchronizer is a scan flop. The flops
are stitched into 8 chains of balanced length by location after the first
global placement, from ``scan_in`` to ``scan_out`` on the south edge, in the
eastern gap of the SRAM row. ``scan_out`` is tied low in the RTL until then.

The clock tree stage stitches the chains again by clock leaf, once the tree
stands and before any hold repair. A hop between two flops of one leaf sees
at most a few picoseconds of skew and needs no hold buffer, while a hop
between leaves carries their skew, which hold repair pads. In the order by
location two hops in three changed leaf. The new order takes each domain's
leaves in a serpentine of 20 um bands by their centres, and each leaf's flops
in a serpentine of 5 um bands, entered from the end nearer the flop before.
Each domain run that feeds a lockup latch still ends on the flop that fed it
before, so the latch keeps its clock one level up that flop's tree. The
spare flops are left out, and the order is cut into 8 chains by the same
rule as before. Only the scan inputs change. The chain listing of the final
order is ``cts/chains.txt``, which the hand-off carries.

Chains are ordered by domain, so a chain changes domain as few times as its
balance allows. A lockup latch (DLLx1) sits at each change of domain within a
chain, because in shift mode all domains run on scan_clk through different
trees, and the latch gives the receiving flop half a cycle of hold. No chain
ends on the first stage of a synchronizer, whose output must drive only the
second stage. Shift hold is closed at the FF corner, and the hold buffers
that it needs stay out of the SRAM channels. Functional mode times the scan
inputs as well, so functional hold repair, which must reach the SRAM pins in
the channels, also buffers scan-input paths there. Before each shift hold
repair the flow takes out the hold buffers in a channel whose output reaches
scan inputs alone, and the repair, with the channels blocked, mends those
paths outside them. The hold report counts the shift hold buffers in each
channel, each gap between pairs and the logic band. ``scan_en`` gets its own buffer
tree.

The kit's scan flop checks hold on D whatever its scan enable, so the shift
sessions also time capture, in which ``scan_en`` is low and every domain runs
on scan_clk. No timing session holds ``scan_en`` at 0 on scan_clk, so these
D checks are the only capture hold checks. In capture the paths into a
synchronizer's first stage are synchronous, so their hold is timed like any
other, and the flow's shift hold repair mends them. Release 1.1 took hold off
those D pins in shift mode and left capture into them untimed. Release 1.2
times them again, and its patch mends the three first stages that then missed
hold on the base layers of release 1.1 with spare buffers (see Spare cells).
The test patterns therefore need no mask on the first stages' captured bits.

Release 1.2 adds six flops in spare cells (the two CREDIT_OVERRUN bits and
bits 17:16 of the fc_clk handshake's write data on both sides), and leaves
them out of the chains, with SE and SI tied low. They are the only non-scan
flops besides the reset synchronizers. In shift mode they take their
functional D, so their contents are unknown after shifting and in capture.
Only ``ack_rdata[16]`` and ``ack_rdata[17]`` of the fc_clk handshake capture
from them, so the pattern generator must model the six as non-scan flops that
hold X and mask those two scan cells wherever they capture an X. The chain
lengths and flop counts below are those of release 1.1 and do not change.
Release 1.3 builds those bits from its own logic, scans every flop but the
reset synchronizers, and has fewer flops, since its LOOKUP queues are
shorter: 12,848 scan flops (293 on ring_clk, 2,798 on fc_clk2 and 9,757 on
fc_clk), 1,606 a chain.

The frozen netlist has 13,338 scan flops beside the 6 reset synchronizer
flops (291 on ring_clk, 2,798 on fc_clk2 and 10,249 on fc_clk), so each chain
holds 1,667 or 1,668 flops. The chains are stitched in serpentine bands 10 um high and
ordered ring_clk, fc_clk2, fc_clk, so the whole order changes domain twice
and two chains hold a lockup latch (chain 0 from ring_clk to fc_clk2, chain 1
from fc_clk2 to fc_clk). Each lockup latch is clocked by the
launching domain. ASAP7's scan flop (SDFH) has only an inverted output, so
the data are inverted at every flop of a chain.

Spare cells
===========

The base layers hold spare cells, so that a later fix can be made in the
metal layers alone. They stand in 32 clusters on a grid of about 30 um over
the north band (10 x 2 cells of 28.4 x 27.9 um) and the four gaps between SRAM
pairs (3 cells of 14.5 x 28.7 um each). The SRAM channels get none, because
their rows are kept for the hold buffers at the SRAM pins. A cluster stands at
the centroid of the registers in its grid cell, in four rows of about 6 um,
so every register outside the channels lies within 25 um of a cluster's
centre (20.0 um at most in the placed design of release 1.0). The floorplan
check judges that reach on the placed design, since the repairs after the
clock tree may move a register by a few sites (one register of run 24 stood
25.0 um from its cluster after the clock tree stage). The spare stage places them
after scan stitching and fixes them, before detailed placement legalizes the
rest around them.

The mix follows the synthesized netlist of the frozen RTL (36,242 cells),
whose commonest logic functions are these:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 24 26

   * - Function
     - Cells
     - Share
     - Drive used most
     - Spares in a cluster
   * - INV
     - 7,403
     - 20.4%
     - INVx1 (98%)
     - 6 INVx1
   * - AO32
     - 3,912
     - 10.8%
     - AO32x1
     - 3 AO32x1
   * - OA332
     - 2,488
     - 6.9%
     - OA332x1
     - 2 OA332x1
   * - AO332
     - 1,250
     - 3.4%
     - AO332x1
     - 1 AO332x1
   * - AND2
     - 932
     - 2.6%
     - AND2x2
     - 2 AND2x2
   * - AO21
     - 705
     - 1.9%
     - AO21x1
     - 2 AO21x1
   * - OR2
     - 622
     - 1.7%
     - OR2x2
     - 2 OR2x2
   * - NOR2
     - 616
     - 1.7%
     - NOR2x1
     - 3 NOR2x1
   * - NAND2
     - 512
     - 1.4%
     - NAND2x1
     - 3 NAND2x1
   * - OAI22
     - 475
     - 1.3%
     - OAI22x1
     - 2 OAI22x1
   * - AND3
     - 437
     - 1.2%
     - AND3x1
     - 1 AND3x1
   * - XOR2
     - 111
     - 0.3%
     - XOR2x2
     - 1 XOR2x2

NAND2 and NOR2 get three each because any function can be built from them.
XOR2 is rare but costs several gates to build otherwise. Each cluster also
holds 3 BUFx2, the cell that hold repair uses, and 6 SDFHx1, the design's
scan flop (12,552 flops in the netlist), so that a fix can add a register
or a pipeline stage. All spares are RVT. A cluster of 37 spares takes
5.09 um\ :sup:`2`, and 32 clusters take 162.8 um\ :sup:`2`, 2.1% of the
7,686 um\ :sup:`2` of cells at placement. The spare stage prints the counts by
function of its own input netlist as a record.

Every spare input is tied low through a TIELOx1 that serves up to 24 pins of
its cluster, and every output is left open. Spares are named
``spare_<cluster>_<slot>`` and their tie cells ``tie_spare_<cluster>_<n>``,
on nets ``tie_spare_low_<cluster>_<n>``. Spare gates, tie cells and tie nets
are kept from repair (dont_touch). Spare flops are not, because the tree
builder stops on a kept flop, and none of them is on a clock tree or a scan
chain.

A fix that uses a spare flop takes its CLK pin off the tie net and puts it on
the nearest leaf net of its clock's tree (a net driven by a leaf buffer of
that tree). The leaf then drives one more clock pin, which adds well under
1 ps to it. The clock report counts the flop as one more sink of its domain,
and the hold report puts its paths in the class of their clocks. Its SE pin
stays tied low, so the flop is not scanned unless the fix also stitches it
into a chain. A spare buffer (BUFx2) used to mend hold keeps its ``spare_``
name, and the hold report counts it among the hold buffers once its input is
on a net other than a tie net, in its class and in the area share. The guide
"Okeechobee-FCX metal-only ECO" describes the stage that makes such fixes.

Release 1.2 uses 30 spares of clusters 3, 24 and 25 for the credit overrun
status and the capture hold of three first stages. The guide gives the patch
step by step.

Logic depth at the fast grade
=============================

Release 1.3's layout, timed at the fast grade, missed setup at SS by up to
43.8 ps on 24 endpoints, every one of them a path of 12 to 19 cell levels
with ends less than 35 um apart (runs/release-1.4.rst). Two kinds of those
paths were carries that the testbench never exercises above their low bits
(the workload lasts 33.4 us, and no test sits near a 2^50 address boundary),
so they are restructured in the RTL and proved equal at the pins to release
1.3's RTL rather than trusted to the testbench.

Counters of the fc_clk register bank
------------------------------------

The worst paths ran from ``frames[3]`` to ``frames[31]`` and ``frames[30]``,
the increment carry of a 32-bit counter on an enable, and ``not_kept`` had the
same form. Every counter of ``fcx_regs_fc`` (FRAMES, NOT_KEPT and DISCARDS of 32
bits, EMPTY and RUNT of 16, for each port) is now held in fields of four bits.
A field steps when the counter's count input is high and every field below
it is all ones. Each field below the top one has a flag register, loaded
whenever its field steps with the compare of the field's present value with
14, so that the flag is set in the first cycle in which the field holds 15.
Between two registers there is then an AND of the count input with at most
seven flags, a 4-bit increment and a 4-bit compare. The values stay in the
same registers and a ring read returns them as before, so every output keeps
its value and its cycle. The structure adds 54 flag registers.

``make prove-carries`` proves the new module equal to release 1.3's at its
pins (``acc_rdata``, ``acc_unmapped``, ``port_enable``) in every cycle after the
first reset, with both driven by the same inputs from any start state. It
asserts, and so proves, two invariants besides the pins: every counter and
``overrun_seen`` equals its counterpart, and every flag equals the AND of its
field's bits. SymbiYosys closes it by k-induction at depth 1 (smtbmc with
Yices, a base case of 24 cycles) in about 30 s. Release 1.3's module is the
fixture ``tests/fixtures/fcx_regs_fc_1.3.sv``, so that a checkout without
history can run the proof. The pin comparison alone must end in a
counterexample on each mutant of ``tests/cases/carry_mutants``: a lost carry,
a torn read (the upper fields a cycle late after a wrap) and a flag loaded a
cycle late. Each fails at its 18th cycle, and an undecided result fails the
target. The proof is at RTL. The netlist is the flow's equivalence check's
part.

Page-number successor of the egress
-----------------------------------

The write cache address of a beat is the 52-bit page number
(``addr_high_q``), the line within the 4 KB page (``addr_low_q``, 8 bits) and 4
zero bits. The page number takes its successor one cycle after a beat that
leaves the page, from ``addr_high_next_q``, which is formed every cycle from
``addr_high_q``. In release 1.3 that successor was a 51-bit prefix AND and an
XOR, 12 levels that missed the fast grade by 21.9 ps. It is now formed from
8-bit blocks: six flag registers (``addr_block_ones_q``) hold whether each
block of bits 47:0 is all ones, and a bit of the successor toggles when the
bits below it in its own block are all ones and the flags of every lower
block are set, an AND of at most 13 terms.

The flags load under the conditions of ``addr_high_q`` and from the value that
it loads (``prep_host[63:12]`` or ``addr_high_next_q``), not from ``addr_high_q``
itself, because the successor can be needed one cycle after a load. A host
address whose bits 11:4 are 0xFF puts the first beat on the page's last
line, in the cycle after the last load, and ``addr_step_q`` reads the
successor in the next. After a step the line is 0, so the next step is 256
beats away.

``make prove-egress`` proves the new ``fcx_egress`` equal to release 1.3's at
every output pin in every cycle, both driven by the same inputs, with
``rst_q`` asserted in the first cycle and free afterwards, and with the
registers that both designs have powering up equal (the new flags power up
free). SymbiYosys closes it by k-induction at depth 1 (smtbmc with Yices) on
a miter that asserts, besides the pins, every shared register and gated clock
equal, each flag equal to the AND of its block of ``addr_high_q`` whenever a
step can come, and the new successor equal to release 1.3's whenever
``addr_step_q`` is set. With release 1.8's egress the induction took 314 s
beside CI's other checks, and it fails the target after 900 s. Release 1.3's
module is the
fixture ``tests/fixtures/fcx_egress_1.3.sv``, checked against git where the
checkout has the history. The target compares a copy of it that takes the
later rules for an ABORT and for the start of egress from
``tests/cases/egress_1.3_abort_start.diff``, so the proof compares
the page number carry alone. The same miter must end in a counterexample on
each mutant of ``tests/cases/egress_successor_mutants``: a lost carry into a
block, flags loaded from the stale page number (a torn read), the successor
used on line 0 as well, and a line that steps by 2. The proof is two-state,
so X values after power-up are not covered, and it does not cover a
power-up without reset in the first cycle.

Protocol models
===============

Murphi models check the ordering rules of the exchange and the stalls and
bypasses of the context pipeline, the latter cycle by cycle with the rules
given above and no others. ``make model`` runs them. What each model covers
and leaves out, their results, and the counterexamples of the variants that
break a rule are given in the Protocol models guide.

Integration
===========

The controller places four copies of the block as hard macros. Each copy is
handed over as GDS, LEF, Liberty at each corner, netlist, SPEF, the
constraints of both modes and the hold report, all built by make from the
repository. The guide "Okeechobee-FCX integration" gives the level
above what it needs from these.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Edge
     - Interface
     - Budget
     - Note
   * - West
     - ``rx0_*``, ``rx1_*``
     - 380 ps
     - The MAC abuts this edge.
   * - East
     - ``wc_*``
     - 470 ps
     - The write cache is across the die. The wire lies in the controller
       and within this budget.
   * - North
     - ``evt_*``
     - 750 ps
     - fc_clk2. fc_clk and fc_clk2 enter at the centre of this edge.
   * - South
     - ``ring_*``
     - 4 ns
     - Ring and resets in the western gap of the SRAM row, scan in the
       eastern gap

Budgets are input and output delays each way, counted from the mean clock
arrival at the block's registers, with a minimum delay of 0.

You must deliver fc_clk and fc_clk2 from one PLL, edge-aligned at the two
clock pins, and hold each reset low for its minimum length (see `Minimum
length`_) with its clock running. The block uses every routing layer up to M9,
M8 and M9 for power only, so the controller routes no signal over it. Its
supply comes from the bump array of the power plan, and its 3% drop counts
from those bumps.

In shift mode the eight chains run at scan_clk from ``scan_in`` to
``scan_out``. In functional mode ``scan_mode`` and ``scan_en`` must be held
at 0.

RTL freeze
==========

The RTL is frozen at commit b59039a. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit states that
reason. The frozen outline is derived above from the scan-mapped area of the
frozen netlist.

Release 1.2 makes the first change since the freeze: CREDIT_OVERRUN_0 and
CREDIT_OVERRUN_1 in SLOTS_FREE, with bit 31 reading 1 (see the interface,
Credit overrun). The reason is the case that the interface gives under Slots
and credits: NOT_KEPT_p counts both the frames that break the credit rule and
those that PORT_ENABLE drops, so software could not tell a link partner that
overruns its credit from a disabled port. The testbench cases of the change
fail on the RTL of release 1.1. ``fcx_rx_port`` passes its credit overrun term
(the frame's first word in the input register while the port has no free
slot) to ``fcx_regs_fc``, which holds one bit a port. A set wins over a clear
in the same cycle, so no overrun is lost. Release 1.2 is built from release
1.1's base layers by a metal-only patch, and a full layout of the changed RTL
is a respin with new base layers.

Release 1.3 is such a respin, and it changes the RTL twice more, to recover
area and power with the function unchanged. Each change comes from the
breakdown of the respin's standard-cell area and workload power (runs/
release-1.3.rst). The egress frame queue and the slot managers' frame fields
are written through clock gates (see Clocks and modes), and the LOOKUP queues
are cut from eight entries to the bounds that an unbounded proof gives, one
on port 0 and two on port 1 (see LOOKUP queue depths). The locked testbench
passes on both, unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Size
     - Area (um\ :sup:`2`)
   * - Die
     - 288.360 x 146.340 um
     - 42,198.6
   * - Core
     - 284.040 x 142.020 um
     - 40,339.4

Sizing
======

EVQ_DEPTH is the sizing parameter. It is planned at 16, and any value from 8
to 32 is accepted, with throughput unchanged. It is set at the first
synthesis to the value that brings the placed cell count nearest to 50,000,
and the outline is derived at that value.

Each event queue entry adds about 150 cells, so 32 entries add only about
2,400 cells to the count at 16. If the count stays far from 50,000 with
EVQ_DEPTH at its limit, this document corrects the planned size to the
measured count, and nothing is added to reach it.

The count that the rule means is the routed layout's count of placed cells
without taps, fill or SRAMs (the sign-off figure placed_cells), which
includes the clock trees and the hold buffers. The first whole sign-off run
gave 49,549 at EVQ_DEPTH = 16, but its netlist came from RTL that was still
being reworked. Once the datapath was pipelined and trimmed, the third run
gave 46,409 at 16 (36,217 logic cells and 5,191 hold buffers). At about 150
cells an entry, 32 entries bring the count nearest to 50,000, so EVQ_DEPTH is
32 (``rtl/fcx.sv``), and the outline is derived at 32. The count measured at
32 stands in the README, and it replaces the planned 50,000 as the block's
size.

Derivative fcxw
===============

The derivative ``fcxw`` serves a controller whose memory library offers a
256 x 256 SRAM in place of the 256 x 128. Its frame buffer is four
``fakeram7_256x256`` (33.25 x 84.0 um, single port, no write mask, 525 pins
on the left edge on M4 at 0.144 um pitch, a typical Liberty view only, with
the access, setup and hold times of ``fakeram_256x128``). The context store
stays two ``fakeram_256x128``. Function, pins, clocks, modes, latencies and
targets are those of ``fcx`` at the base grade, and the locked testbench
passes on it unchanged. The top module is ``fcx`` in both levels, so the two
views carry one cell name and must never be placed on one die.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - fcx
     - fcxw
   * - Frame buffer
     - 8 x 256 x 128 bits, 4 pairs
     - 4 x 256 x 256 bits, 2 pairs
   * - Line, lines in a slot
     - 16 bytes, 128
     - 32 bytes, 64
   * - Line i of slot k = 8p + s
     - bank i mod 8, address 16k + i div 8
     - bank i mod 4, address 16k + i div 4
   * - SRAMs, area
     - 10, 14,044.8 um\ :sup:`2`
     - 6, 13,980.9 um\ :sup:`2`
   * - Signal pins on a pin edge, pitch
     - 269, 0.288 um
     - 523 (525 with the supplies), 0.144 um
   * - Full-load power for the drop analysis
     - 2.5 mW an SRAM
     - 5.0 mW a 256 x 256, 2.5 mW a 256 x 128
   * - Write bus across the SRAM row
     - 128 bits, one line a cycle
     - 256 bits, one line in a port's phase cycle
   * - Read bus to the egress
     - 128 bits, one line a cycle
     - 128 bits, a line as two halves in consecutive cycles

The level is chosen by its file list, because the locked bench runner passes
no define. ``rtl/fcx_cfg_pkg.sv`` holds the frame buffer's parameters for
``fcx`` and ``rtl/fcxw/fcx_cfg_pkg.sv`` those of ``fcxw``; design.json and
design-fcxw.json each name one. ``fcx_sram_256x256`` is the only module that
names the wide SRAM. Its simulation model is the project's own
(``sim/fakeram7_256x256.sv``, a read returns the old word and a write
replaces it), named among the bench files of design-fcxw.json, because the
kit's model ORs a written word into the old one.

Write side
----------

The SRAM has no write mask, so every write is a whole line. Each port
assembles a 32-byte line in place in a two-entry line buffer: payload word w
of a line goes straight into lane w of the entry being filled, and the entry
is written whole in one of the port's phase cycles (port 0 even, port 1 odd,
as in ``fcx``). A line needs at least four cycles to fill and waits at most
two for its phase, so the second entry is always free when the next line
begins, also when a frame's one-word last line follows a full line at once.
There is at most one write a cycle, and writes never wait for reads. The
bytes of the last line past a frame's payload are left as they were and are
never read as valid, because the egress takes its byte enables from the
frame length.

Each pair keeps ``fcx``'s structure of one write, one bypass and one read
register, 256 bits wide. The write register drives the two banks' write
data, and a read that finds its line in the write register takes it from
there through the bypass register, as in ``fcx``.

A slot still holds 2,048 bytes. The line counter stops at 64 lines, no later
line is written, and a longer data field is a length error, as in ``fcx``.

Read side
---------

The egress needs one 128-bit beat a cycle, which is one 32-byte line every
other cycle. The read sequencer works in 32-byte lines (bank = line bits 1:0,
address = slot and line bits 5:2) and issues at most one read every other
cycle. The pair's read register holds the line and drives the read bus with
its low half in the first cycle and its high half in the next, so the read
bus, the prefetch FIFO (entries of 128 bits) and the formatter keep
their width. The FIFO loads halves. A frame's half count is its
``end_lines`` (16-byte units of the buffer, fill bytes included), the
sequencer's line count is that count plus one, halved, and when the count is
odd the high half of the last line is not loaded.

A read goes to a bank that is not written in the cycle in which its address
reaches the SRAM, except for the line being written, which the pair takes
from its write register. A line is read only once it has left its port's
line buffer. The sequencer's window of three lines (read up to two lines
ahead) stays. The worst case of bank conflicts is a reader that steps
through the banks in the order in which a port writes them. Its next line
can then be in the bank being written in the cycle of its read, and in the
next cycle the other port can write that bank too. With one line ahead, the
window holds two lines in two different banks, and only one bank is written
in any cycle, so one of the two can always be read and the reader keeps its
rate of a line every other cycle. The window keeps ``fcx``'s second line
ahead. Within a frame a port writes consecutive banks, so after a read of
line 1 ahead of line 0 the next decision, two cycles later and in the same
port's phase, finds line 0's bank free, and the workload run never reads two
lines ahead. At a frame boundary it can: a port may write a frame's last
line and, two cycles later, line 0 of a one-word frame that began in the
cycle after, both in bank 0. The read-side proofs reach that case (cover
``read_two_ahead``, about 24 cycles from reset): a frame of nine halves
arrives while bank 0 is written, and its line 0 is refused three times for
bank 0, by that write, by the frame's own last line and by the next frame's
line 0, so lines 1 and 2 are read ahead of it.

Free slots
----------

Both frame buffer harnesses of ``fcxw`` (``formal/fcxw_top.sv`` and
``formal/fcxw_read_top.sv``) assume that a frame starts only in a slot that
no frame holds. A slot is held from its take (``slot_take`` on
``slot_next``) until its port ends the frame without queueing it
(``end_valid`` without ``end_queue``), or until the egress reports the frame
done (``done_valid``) or dropped (``drop_valid``). The harnesses keep that
held set themselves and assume that ``slot_next`` is outside it whenever
``slot_free`` is high. ``make prove-slot-free`` proves this rule on the RTL
by k-induction (SymbiYosys, smtbmc with Yices), so the assumption no longer
rests on the slot managers' description alone.

The harness of the proof (``formal/slot_free_top.sv``) holds both
``fcx_rx_port`` instances and both ``fcx_slot_mgr`` instances, connected and
parameterized as ``fcx.sv`` connects them (``PORT`` = p). The slot manager
takes no frame buffer parameter, so it is the same module in both levels,
and only the ports differ. The task ``fcx`` reads ``rtl/fcx_cfg_pkg.sv`` and
the task ``fcxw`` reads ``rtl/fcxw/fcx_cfg_pkg.sv``. The held set is written
in the same form as in the two frame buffer harnesses, and the reset is
free in every cycle.

Nothing else is assumed. The MAC streams are free and need not keep the MAC
rules. ``port_enable``, ``fc2_up`` and ``head_pop`` are free, and so are
every input from the context pipeline (results, sweeps, ERROR completions,
``err_credit``) and from the egress (``start_valid``, ``done_valid``,
``drop_valid`` and their slots, ``look_slot``). The proof therefore needs no
rule about which unit frees a slot or how often. A done or drop for a slot
that is not held, or a second one, can only shrink the held set, and the
slot manager's own rule is checked against every such input. ``scan_en`` is
held at 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule (each port)
     - Holds in every cycle out of reset
   * - ``offer_not_held``
     - When ``slot_free`` is high, slot ``slot_next`` is not held.
   * - ``held_busy`` (each slot)
     - A held slot is busy in its slot manager (``busy_q``).
   * - ``held_ended_queued`` (each slot)
     - A held slot whose frame has ended (``ended_q``) is queued
       (``queued_q``).
   * - ``end_kind_queue``
     - At a frame end, ``end_queue`` is high exactly when ``end_kind`` is
       ``END_QUEUE``.

The rule holds because the slot manager frees a slot only after its frame
has ended, and then only when the slot is not queued or in the cycle of its
done or drop. A slot's ``queued_q`` is set by an ``END_QUEUE`` end and
cleared only by a done or drop, and the port raises ``end_queue`` for
exactly those ends, so every end that leaves a slot unqueued also removes it
from the held set. The slot manager may hold a slot longer (for its LOOKUP
result, its ERROR operation and its check), which keeps ``busy_q`` set
longer and the rule true. ``held_busy`` and ``held_ended_queued`` make the
rule inductive, and without either one the induction is undecided.
``end_kind_queue`` follows from the port's registers one cycle back, so the
induction does not need it, and it is kept to name the port's part of the
rule.

Flops behind clock gates become enable flops of the main clock
(``formal/gates_to_enables.py``), as in the read side's induction, so a step
is a cycle. Those flops hold only frame fields, LOOKUP results and line
buffer data. The port's own assertions on its line buffer (``no_overflow``,
``no_overwrite``) rest on the bank arbiter, which is not in this harness, so
they are removed here, and the write harness of ``fcxw`` proves them. The
base case runs 12 cycles from reset, and in the run of
``runs/slot-free-proof.rst`` the induction closed in one step. Each task
proves 36 rules, and the target fails unless both tasks pass with all 36, so
an undecided proof, a time-out, a crash or a missing result fails it. You
run it on two CPUs (``SLOT_FREE_CPUS``, 11-12)::

   make prove-slot-free
   make prove-slot-free-bad

``prove-slot-free-bad`` applies each diff in ``tests/cases/slot_free_bad``
to a copy of the RTL, and each must fail its named rule in a trace from
reset at both levels. In that run ``early_offer``, which offers a slot in
the cycle in which it is freed, failed ``offer_not_held`` at step 7.
``queued_free``, which frees a slot without the egress's done or drop,
failed ``held_busy`` at step 8.

What stays open:

* The two frame buffer harnesses still assume the rule. They are joined to
  this proof by argument, not by one proof: the held set is written in the
  same form in all three, the write harness uses the same ports, and this
  proof leaves the egress free.
* The read harness frees a slot on its port model's ``end_drop``, which is
  written from the write side's rules and is not proved equal to
  ``end_valid`` without ``end_queue`` of ``fcx_rx_port``.
* The proof shows that no held slot is offered, not that a slot is ever
  freed. A slot manager that never returns a slot passes it.
* The proof is two-state, at RTL, in functional mode, with data free.

Port model of the read-side proof
---------------------------------

The frame buffer is proved in two harnesses. The write harness
(``formal/fcxw_top.sv``) holds both ``fcx_rx_port`` instances, the arbiter
and both pairs, and ``make prove-fcxw`` proves it by induction (task
``write``). The read harness (``formal/fcxw_read_top.sv``) holds the arbiter,
the pairs and the egress, and a model of the ports' line buffers stands in
for the ports. Its induction (``make prove-fcxw-reads``) assumes the model's
rules, so it covers the real ports only as far as every behaviour of a port
is one that the model allows.

The write harness runs the same model beside each port. The model takes the
port's slot takes as its starts (with ``slot_next`` as the slot), its pushes,
its frame ends and the arbiter's pops, and a frame end without ``end_queue``
is the model's ``end_drop``. Each rule that the read harness assumes of the
model is asserted on the port, and ``model_frame`` and ``model_open`` tie the
model's frame to the harness's reference so that the rules are inductive.
These rules are proved in every cycle outside reset, with the reset free and
with the MAC stream rules of the write harness assumed (no start inside a
frame, byte enables as in the interface). ``slot_free``, ``slot_next``,
``port_enable`` and ``fc2_up`` are free, so no rule rests on the slot
managers.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Rule of the model
     - In ``fcxw_read_top.sv``
     - Established on ``fcx_rx_port`` by
   * - A frame starts only in a slot that no frame of its port holds
     - assumption on ``start``, ``busy_q``
     - Not by the write proof. The slot managers' free-slot rule is proved
       on ``fcx_slot_mgr`` by ``make prove-slot-free``. The model frees a
       slot at a frame end without ``end_queue`` or at the egress's done or
       drop, which is no later than ``fcx_slot_mgr`` frees it
       (``free_now``). That comparison is read from the RTL and not proved.
   * - A port starts a frame only once its previous frame has ended or ends
       in the same cycle
     - assumption on ``start``, ``active_q``
     - ``port_starts``
   * - A line is pushed only inside a started frame, never in the cycle of
       that frame's end
     - assumptions on ``push`` and on the ends
     - ``port_pushes``
   * - A frame's lines are pushed in order from line 0, below line 64, into
       the frame's own slot
     - ``slot_q``, ``line_q``, assumption on ``push``
     - ``lines_in_order`` against the reference's count, and
       ``port_pushes``, which also holds the port's ``slot_q`` and
       ``line_q`` equal to the model's at each push
   * - No line is pushed into a full buffer
     - assumption on ``push``
     - ``no_overflow`` (in ``fcx_rx_port``), ``port_pushes``
   * - Line 0 is pushed only into an empty buffer
     - assumption on ``push``
     - ``first_line_alone``, ``port_pushes``
   * - A frame ends once, after its start
     - assumption on the ends, ``active_q``
     - ``port_ends``
   * - ``end_queue`` comes only with a frame end, so a frame is never both
       queued and dropped
     - assumption on ``end_queue``
     - ``port_queues``
   * - A queued frame has a half count above 0, and its line count (the
       halves plus one, halved) is the number of lines pushed or one less
     - assumption on ``end_queue``
     - ``queued_after_lines``, ``port_queues``. ``halves_right`` ties the
       count to the frame's length.
   * - ``end_slot`` is the ending frame's slot
     - ``end_slot``
     - ``queued_after_lines`` at a queued end, ``port_ends`` at every end.
       The egress reads ``end_slot`` only with ``end_queue``.
   * - The line buffer holds two entries in push order, is popped at its
       head by ``head_pop`` and shows its entries as tags
     - ``held_valid_q``, ``held_slot_q``, ``held_line_q``, ``tag_*``
     - ``port_buffer``: the port's entries, read from its read pointer,
       are the model's in order. The model numbers its tags by age and the
       port by place, and the egress searches them as a set, so the order
       does not matter. That is read from ``fcx_egress`` and not proved.
   * - The buffer's head is its first entry
     - ``head_valid``, ``head_slot``, ``head_line`` of the arbiter
     - ``port_buffer``
   * - The next head is the first entry, or else the line pushed in the
       cycle
     - ``next_head_*``
     - ``port_buffer``, while ``next_head_valid`` is set. Without it the
       port shows its own ``slot_q`` and ``line_q``, which a frame without a
       slot or a frame that is not kept changes and the model does not. The
       arbiter and the egress use the next head only with its valid, which
       is read from the RTL and not proved.
   * - The line data are 0
     - ``head_data``
     - Not proved. A cone query of the read harness with the data free
       found no assertion or assumption that depends on it
       (``runs/port-model.rst``), but no kept check repeats it.

The model leaves a frame's length, RX_ID and SEQ_ID free, puts no spacing
between starts, pushes and ends, and does not tie a queued end to
``fc2_up``, so it allows every value and timing of the port in these.

Each ``port_`` rule and each tie fails on a mutant of ``fcx_rx_port`` in
``tests/cases/fcxw_proof_mutants``, in a bounded search that keeps that rule
alone (task ``write_find`` for the rules, ``tie_find`` for the ties). The
read proof therefore holds for the real ports, with these limits:

* The slot managers' free-slot rule holds only by ``make prove-slot-free``,
  and the model's slot release is compared with ``fcx_slot_mgr``'s by
  reading the RTL.
* The next head without its valid, the order of the tags and the line data
  are left out of the model on a reading of the arbiter and the egress,
  not by a proof.
* Both proofs assume the MAC stream rules and ``scan_en`` at 0.

Prefetch FIFO depth
-------------------

Release 1.5 kept ``fcx``'s FIFO of eight entries, and the derivative moved
119.86 Gbit/s on the workload run against 132.80 on ``fcx``. ``make
egress-waits LEVEL=fcxw`` counts the reader's waits by cause on that run
(a counter bound into the egress from outside the RTL and the testbench). A
wait is a cycle in which the reader could issue a read and issues none, and
it is put down to the first of FIFO room, the line's bank written in the read
cycle, and the line still in its port's buffer.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Workload run, 128 frames of 2,048 bytes
     - fcx
     - fcxw, 8 entries
     - fcxw, 12 entries
   * - Reader waits for FIFO room
     - 120
     - 856
     - 97
   * - Reader waits for a written bank
     - 144
     - 1,413
     - 280
   * - Reader waits for a line in its port's buffer
     - 0
     - 0
     - 0
   * - Reads one line ahead
     - 986
     - 635
     - 959
   * - Reads two lines ahead
     - 26
     - 0
     - 0
   * - Formatter cycles with an empty FIFO in a frame
     - 11
     - 1,889
     - 2
   * - Payload rate
     - 132.80 Gbit/s
     - 119.86 Gbit/s
     - 132.89 Gbit/s (132.8 predicted)

The formatter starves because the reader cannot make up a lost read. It
issues at most one read every other cycle, two halves, and the formatter
takes one half a cycle, so every read that a written bank refuses costs two
beats unless the line after it can be read in its place. That read one line
ahead needs room for its own two halves and for the two of the line before
it, four in all.

A read decided in cycle 0 takes its two halves from the free count in cycle 1.
Its low half reaches the FIFO in cycle 5 and its high half in cycle 6, the
formatter takes each in the cycle it arrives, and the free count has them
back in cycles 6 and 7. At one read every other cycle, a decision thus sees
five halves held by the reads before it (two each of the last two reads,
and the high half of the one before). The formatter also stops taking
halves at a frame boundary, for the cycle in which it loads the next frame
and while its first beat waits for the LOOKUP result, which is at most three
cycles in all (the latency table below). In those cycles the reader runs
on, and its three halves then stay in the FIFO ahead of the formatter. The
FIFO therefore needs

    5 held in flight + 4 for a read one line ahead + 3 of the formatter's lag = 12 halves.

With eight, a decision in steady flow finds three halves free, enough for
line 0 and never for a read ahead, so every bank conflict costs two beats,
which is the 1,413 bank waits and 1,889 starved cycles of the table. With
twelve, a read ahead is free whenever the reader is no more than three
halves ahead of the formatter, and when it is further ahead, those halves
cover the two beats of a refused read. The formatter should then starve only
before the first frame, and each frame should take the formatter's own
cycles, as on ``fcx``: 129 beats and the boundary lag, about 131.1 cycles a
frame on the workload run, which the two levels share, so the derivative's
rate is predicted at ``fcx``'s 132.8 Gbit/s.

The reader still waits at any depth, because it reads a full frame's 64
lines in 128 cycles and the formatter takes about 131. It gains three
halves a frame on the formatter, so it runs as far ahead as the FIFO lets
it and then waits, either at a bank conflict that leaves fewer than four
halves free for the read ahead, or when line 0 itself finds fewer than two.
About three waits a frame therefore remain while the formatter does not
starve, and they cost nothing. This section first predicted that room waits
would rise above the 856 of eight entries. That was wrong, because most of
those 856 came from lost reads, not from a reader ahead of the formatter.
The formatter starved while it waited for a refused line, the halves of the
line read ahead in its place held their entries, and the next reads found
the FIFO full.

The last column is the same run on the RTL with twelve entries. The
formatter starved for 2 cycles, and the rate is 132.89 Gbit/s against the
prediction of 132.8 and ``fcx``'s 132.80. The reader waited 377 times, 2.9
a frame. Of the 280 bank waits, 256 found two or three halves free, and the
97 room waits came when the formatter stopped at a frame boundary. The run
record of release 1.6 gives the counts behind this (section Prediction and
result).

The FIFO depth is ``FIFO_ENTRIES`` in the configuration package, 8 on
``fcx`` and 12 on ``fcxw``, and its tags count modulo the depth. The four
added entries are 512 data flops, 4 valid bits, 4 bits of the one-hot read
pointer and a fourth tag bit in five tag registers and the sequencer's tag,
526 flops, 191.7 um\ :sup:`2` as scan flops (0.3645 um\ :sup:`2` each). The
head multiplexer grows by four inputs on 128 bits, about 40 um\ :sup:`2`,
and the four clock gates and the load decode add about 4 um\ :sup:`2`.
That is about 236 um\ :sup:`2` in all, 3.0% of release 1.5's 7,772.4 um\
:sup:`2`, against the goal of 8,159.3 um\ :sup:`2`. Each entry is clocked
only when loaded, and the loads per frame do not change, so the power rises
by the new flops' leakage and the four gates' clocks, an estimated 0.1 mW
against release 1.5's 11.848 mW and the goal of 12.789 mW.

Latency of the derivative
-------------------------

Without contention a frame's first beat leaves on the same cycle as in
``fcx``, because the low half of line 0 reaches the FIFO where ``fcx``'s whole
line does. The high half follows one cycle later, in time for the second
beat. The last word of the frame is at the west pins in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Cycle
     - Longest frame (2,048 bytes, 64 lines)
     - Shortest frame (one payload word)
   * - 1
     - Input register
     - Input register, line 0 pushed into its line buffer entry
   * - 2
     - Frame in the egress queue, read of line 0 requested
     - Frame in the egress queue, read of line 0 requested for the cycle in
       which line 0 is granted (this cycle or the next, by phase)
   * - 3
     - Pair address register
     - Pair address register, line 0 in the pair's write register
   * - 4
     - SRAM read data
     - Bypass register
   * - 5
     - Pair read register, low half on the read bus
     - Pair read register, low half on the read bus
   * - 6
     - Low half in the FIFO
     - Low half in the FIFO, LOOKUP result at the formatter in phase B
   * - 7
     - First beat at the east pins
     - First beat at the east pins (cycle 8 in phase A, as in ``fcx``)

The table is the budget, and as in ``fcx`` the registered read request moves
the stages from the pair address register on a cycle later. As in ``fcx``, a
frame whose last line goes to line 0's bank waits a cycle more when that
line is written in the cycle in which line 0 would be read, and its first
beat comes in cycle 9, the bound. On ``fcxw`` these are data fields of
128m + 1 to 128m + 32 bytes for m = 1 to 15, 480 of the 2,048 lengths a port
in the lengths run of ``make bench-long-fcxw``, which sends no fill bytes. The FIFO depth does not enter the
table, because an empty FIFO takes the low half of line 0 in the cycle it
arrives, at any depth. The R_RDY path does not pass the frame buffer and
keeps its 4 cycles against 5.

Flop count
----------

The count below was derived from the RTL plan before the first synthesis of
``fcxw``. Everything that it does not list is the same as in ``fcx``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Registers
     - fcx
     - fcxw
     - Change
   * - Port line buffers, data (2 ports)
     - 2 x (64 + 3 x 128) = 896
     - 2 x 2 x 256 = 1,024
     - +128
   * - Port line buffers, tags, valids, pointers, line count
     - 2 x 46 = 92
     - 2 x 31 = 62
     - -30
   * - Bank pairs (write, bypass, read and control)
     - 4 x 409 = 1,636
     - 2 x 794 = 1,588
     - -48
   * - Arbiter grant line
     - 7
     - 6
     - -1
   * - Sequencer lines, counts, read request, tag pipeline, read-bus flag
     - 73
     - 79
     - +6
   * - Total over the block, release 1.5
     - 12,914
     - about 12,969
     - +55
   * - Prefetch FIFO, data, valids, read pointer (release 1.6)
     - 8 x 130 = 1,040
     - 12 x 130 = 1,560
     - +520
   * - Tags, fourth bit (sequencer and five tag registers, release 1.6)
     - 3 bits each
     - 4 bits each
     - +6
   * - Total over the block, release 1.6
     - 12,914
     - about 13,495
     - +581

A synthesized count of fcx is 12,914 registers (release 1.4). The derivative
added about 0.4% of the flops in release 1.5, and its deeper FIFO brings that
to 4.5%. Each pair's 768 register bits are the same 1,536 in all as in
``fcx``.

Wide channel
------------

The two banks of a wide pair face each other across a channel that holds the
pair's 768 register bits and meets 1,046 signal pins (523 on each pin edge).
On both SRAMs the read data pins fill the lower 36.8 um of the pin edge, the
write data pins the band from 39.7 to 76.5 um, and the address and controls
the top. So the write and bypass registers sit beside the write data pins,
the read multiplexer and read register beside the read data pins, and the
256 bits of the bypass path cross from one band to the other inside the
channel.

The pins run on M4 (horizontal, 0.048 um pitch). At 0.144 um a pin takes one
M4 track in three, and the two banks' pins lie on the same tracks, so the
pin wires need no more M4 than the pins themselves. The limit is the
vertical crossing between the bands on M5 (0.048 um pitch) and M3 (0.036 um,
of which half is left after the cells' own pins): 20.8 + 13.9 = 34.7 tracks
a micron, of which the grid's M5 straps take a fifth, which leaves 27.8.
About 280 wires cross (256 bypass bits, the address, enables and clock), and
at 70% use of the tracks the channel needs 280 / (0.7 x 27.8) = 14.4 um. The
same count for a pair of ``fcx`` (128 bypass bits, about 150 wires) gives 7.7
um, against the 10 um that ``fcx`` routes without overflow, a ratio of 1.3.
The wide channels are 16.0 um (14.4 um and that ratio, rounded to the
site), and the context pair keeps 10 um.

The cells fit with room for repeaters and hold buffers. A bit of a wide pair
needs three scan flops (1.094 um\ :sup:`2`), a three-input read multiplexer
and a share of the half select (0.24 um\ :sup:`2`), 341 um\ :sup:`2` for 256
bits, and the channel holds 1,344 um\ :sup:`2` (25%). The width is judged on
the global route's congestion in the channel.

The six SRAMs stand in one row along the south edge as three face-to-face
pairs, west to east frame buffer banks 0 and 1, the context pair, and banks 2
and 3, with the left SRAM of each pair mirrored. The row takes 4 x 33.25 + 2
x 16.72 + 2 x 16.0 + 10.0 = 208.4 um of the 284.04 um core, and the two gaps
between pairs are 37.8 um each.

Outline and size
----------------

The derivative is a drop-in: it takes ``fcx``'s frozen outline (core 284.040
x 142.020 um, 40,339.4 um\ :sup:`2`, die 42,198.6 um\ :sup:`2`) and pin
placement, and its locked limits hold the same die area. Its SRAMs take 64
um\ :sup:`2` less than ``fcx``'s. Release 1.4's scan-mapped netlist is
6,952.1 um\ :sup:`2` at the floorplan (52.1%), and the derivative adds about
48 um\ :sup:`2` (the added flops, the 256-bit head and write-bus
multiplexers and the half select, less the narrower read bus merge), so it
starts at (7,000 + 13,981) / 40,339.4 = 52.0%, against 53%. The figure of
the first synthesis replaces this estimate in the run record.

The first synthesis of ``fcxw`` with twelve FIFO entries counts 13,495
registers, as derived above, and 199.7 um\ :sup:`2` more than with eight.
The first synthesis of release 1.5 counted 12,969 registers, as derived,
and its scan-mapped netlist fills the outline to 51.9% at the floorplan
(52.1% for release 1.4).

The size estimate is ``fcx``'s 42,286 placed cells and 7,770.8 um\ :sup:`2`
(release 1.4) plus the added logic and about 400 repeaters on the 128 added
write-bus wires across the SRAM row: about 43,000 placed cells and 7,850 um\
:sup:`2`, against the goal of 8,159.3 um\ :sup:`2` (release 1.4 plus 5%). The
standard-cell power is held to 12.789 mW, release 1.4's 12.180 mW at the base
grade plus 5%.

Hold margins of the derivative
------------------------------

The wide SRAM brings new pin geometry, so the gap between the flow's
extraction and sign-off's was measured again on the derivative's first
routed layout with 6 ps of final margin (``make hold-margins LEVEL=fcxw``,
run 37). Near the margin, where the flow's extraction reads 10 ps or less,
the flow read 1.2 ps more than sign-off at the median and up to 3.6 ps more
in functional mode, at ``wd_in[160]`` of frame buffer bank 1, and 1.4 and 4.7
ps in shift mode, at port 0's input register ``in_data_q[11]``. The sign-off
command's own timing of that register put it at +0.17 ps, 6.7 ps below the
flow's 6.9 ps, because it also models the port's driver. The gap near the
margin has grown past the 4 ps that ``fcx`` sets aside, so the derivative
keeps 6.7 ps for it and the same 2 ps reserve for a later metal fix, and its
global route and ECO stages repair to 9 ps (``ROUTE_HOLD_MARGIN`` and
``ECO_HOLD_MARGIN`` in ``flow/fcxw.mk``). That took 7 more hold buffers
(578).

Release 1.6 measured the gap again on its own layout (run 40): up to 3.4 ps
in functional mode and 3.8 ps in shift mode (0.999 quantiles of the
endpoints below 20 ps), and sign-off's worst hold endpoint, context bank
0's ``wd_in[94]`` at +7.5 ps, lies 1.5 ps under the flow's 9 ps. The
margins stay at 9 ps.

The derivative's placement gates are its own losses from placement to
sign-off, measured for each clock on its layout at the base grade. Release
1.5 measured them on run 38, and release 1.6 again on run 40, with the
deeper FIFO and the clock tree stage's factor of 1.0 on late data.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock, layout
     - Placed, worst
     - Sign-off, worst
     - Loss
     - Gate
   * - fc_clk, run 38
     - +87.1 ps (global route)
     - +50.2 ps
     - 36.9 ps
     -
   * - fc_clk2, run 38
     - +106.3 ps (global route)
     - +39.2 ps
     - 67.1 ps
     -
   * - fc_clk, run 40
     - +37.3 ps
     - +94.2 ps
     - -56.9 ps
     - 0 ps
   * - fc_clk2, run 40
     - +163.7 ps
     - +217.3 ps
     - -53.6 ps
     - 0 ps

Both clocks gain from placement to sign-off on release 1.6's layout,
because repair after the tree now reads late data as sign-off does, so each
gate takes no credit for its gain and holds the placed clock at 0 ps. With
two equal gates no slack lies between them, and the bad case holds fc_clk2
alone under its own gate: the cells of its worst path are slowed to -9.8 ps
while fc_clk keeps +37.3 ps, and the gate fails on fc_clk2 alone. Release
1.5's single gate of 48 ps, the worst placed slack less the worst signed-off
slack, set one clock's placement against the other's sign-off. The gates are
set in ``flow/fcxw.mk``.


Derivative fcxc
===============

The derivative ``fcxc`` is ``fcx`` laid out again for a smaller slot in the
level above: a die of 259.200 x 129.600 um (33,592.3 um\ :sup:`2`, 79.6% of
``fcx``'s 42,198.6 um\ :sup:`2`), 2:1 with the long side west to east.
Function, RTL, synthesized netlist (its sha256 in ``flow/fcxc.mk``), SRAMs,
clocks, modes, port budgets and both speed grades are ``fcx``'s, so the
locked testbench, its coverage and its mutants are those of ``fcx``. The
flow checks the netlist's digest and takes ``fcx``'s synthesis rather than
running it again. The level is set in ``flow/fcxc.mk``, and its sign-off
configurations are ``signoff/fcxc.toml`` and ``signoff/fcxc-fast.toml``.
``fcxc`` and ``fcx`` carry one cell name and the same pins, so only one of
them can be placed on a die.

Outline of the slot
-------------------

Inside ``fcx``'s margin of 2.16 um the core is 254.880 x 125.280 um, 4,720
sites by 464 rows, 31,931.4 um\ :sup:`2`. The slot's die is 2:1, so the
core is 2.034:1, and the floorplan check holds the level's die, not its
core, to 2:1 and to its own rows and sites. The scan-mapped netlist
(6,952.1 um\ :sup:`2`) and the SRAMs (14,044.8 um\ :sup:`2`) fill the core
to 65.8% at the start of placement. The slot sets this figure in place of
the 53% of the requirements, which ``fcx`` keeps.

The same netlist must also stay within the flow's ceiling of 70% of the
core for logic, taps and SRAMs at every later stage. That leaves
0.70 x 31,931.4 - 14,044.8 = 8,307.2 um\ :sup:`2` for standard cells and
taps, and about 8,117 um\ :sup:`2` without the 190 um\ :sup:`2` of taps. The
standard-cell area goal is therefore 8,110 um\ :sup:`2`, release 1.4's
7,770.8 um\ :sup:`2` plus 4.4%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - fcx
     - fcxc
   * - Die (um)
     - 288.360 x 146.340
     - 259.200 x 129.600
   * - Core (um), rows x sites
     - 284.040 x 142.020, 526 x 5,260
     - 254.880 x 125.280, 464 x 4,720
   * - Utilization at the start of placement
     - 52.1%
     - 65.8%
   * - Gap between SRAM pairs
     - 16.7 um
     - 9.31 to 9.36 um
   * - North band above the row and its halo
     - 55.9 um
     - 39.1 um
   * - Free area (core less SRAMs and halos)
     - about 24,100 um\ :sup:`2`
     - about 15,700 um\ :sup:`2`
   * - Movable cells over the free rows
     - 0.29
     - 0.45

Regions and their density
-------------------------

The SRAM row is ``fcx``'s: five upright face-to-face pairs along the south
edge, 217.2 um wide with 10 um channels, in ``fcx``'s order. The outer pairs
sit on the core's corners, so the four gaps between pairs shrink from 16.7
to 9.31 to 9.36 um, of which 7.2 um is left beside the halos. The north
band runs from 88.32 um (the row's 84 um and its 2.16 um halo above the
core's margin) to the core's top at 127.44 um.

The expected density of each region comes from ``fcx``'s placed and routed
layout (release 1.4, measured by region at its ECO stage): the band held
5,265 um\ :sup:`2` of cells, each channel 99 to 298 um\ :sup:`2` (the write,
address and read registers beside the SRAM pins and their hold buffers) and
the gaps 290 to 523 um\ :sup:`2` each.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Region
     - Size in fcxc
     - fcx at its ECO stage
     - Expected in fcxc
   * - North band
     - 254.9 x 39.1 um, 9,971 um\ :sup:`2`
     - 0.33
     - 0.53 to 0.58
   * - Each channel
     - 7.8 x 86.2 um, 676 um\ :sup:`2`
     - 0.15 to 0.44
     - as ``fcx``
   * - Each gap
     - 7.2 x 86.2 um, 620 um\ :sup:`2`
     - 0.23 to 0.42 (14.5 um wide)
     - up to 0.6

The gaps keep half of ``fcx``'s room, so ``fcx``'s gap logic (1,507
um\ :sup:`2` in all) no longer fits at ``fcx``'s density. About 500
um\ :sup:`2` of it must move into the band, which gives the band's 0.58.

Placement target
~~~~~~~~~~~~~~~~

``fcx`` places at a target density of 0.45, well above its uniform 0.29, so
the placer kept the band's logic together. In the slot the movable cells
fill the free rows to 0.446 on average. At a target of 0.45 the placer would
have to spread the cells evenly, and about 2,600 um\ :sup:`2` of band logic
would go into the channels and gaps, up to 86 um from the band, into the
rows that the hold buffers at the SRAM pins need. ``fcxc`` places at 0.60:
the band's own logic at placement (about 5,200 um\ :sup:`2` with the gap
logic that moves up) covers 0.52 of it on average, and the target leaves
the context pipeline and the egress, its densest parts, about 15% above the
mean before the clock tree, repair and hold buffers add their 6%. No
partial blockage is set in the channels at first. The placement density
map shows whether band logic reaches the channels, and a blockage that
keeps half of each channel for the SRAM pins' hold buffers follows only if
it does.

Buses across the row
~~~~~~~~~~~~~~~~~~~~

The SRAMs block M1 to M4, so wires between the channels cross the row on M6
(horizontal, 0.064 um pitch) and in the gaps. Over the row's 84 um, M6 has
1,312 tracks. The grid's M6 straps (two of 0.288 um with 0.096 um between
them every 5.4 um) take about 12 tracks in every 84, so 1,125 are free, and
about 844 at the 75% that global routing counts. On ``fcx``'s layout, 470
to 667 signal nets have pins below the band on both sides of a gap (the
most between the fourth and fifth pairs), so they must cross the row or
climb to the band and back. The row, the netlist and the channels are
``fcx``'s, so the count is the same in the slot, and it takes at most 79%
of the M6 tracks over the row. The narrower gaps hold fewer repeaters, and
the global route's congestion in the gaps decides whether they suffice.

Pins
~~~~

Each interface keeps its edge and ``fcx``'s pin order along that edge, so
the level above routes to the same order. ``fcx``'s plan cannot be moved as
it stands: its west pins reach y 131.63 um, above the slot's 129.6 um, and
its ring and scan pins would face banks 2, 6 and 7. ``make pin-plan
LEVEL=fcxc`` (``scripts/pin_plan.py respace``) writes ``flow/fcxc_pins.txt``
from ``flow/fcx_pins.txt`` and a floorplan of the slot. It keeps each step
of one pin pitch (0.096 um on M4 and M5) and shrinks the wider steps of an
edge evenly until the edge fits.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Edge
     - Pins
     - In the slot
     - Room
   * - West
     - 154
     - M4, 88.33 to 128.41 um, ``fcx``'s wider steps shrunk
     - 14.7 um packed, 40.3 um beside the band
   * - East
     - 210
     - M4, 88.33 to 108.40 um, as in ``fcx``
     - 20.1 um packed, 40.3 um beside the band
   * - North
     - 68
     - M5, moved with the die's centre, fc_clk and fc_clk2 at 129.13 and
       130.09 um
     - 66.4 um of 259.2 um
   * - South
     - 41
     - M5, the ring and resets centred in the first gap (49.26 to 51.28
       um), the scan ports in the last (205.12 to 212.17 um)
     - 7.2 um in each gap

Every west and east pin stands beside the band on M4, none facing the SRAM
row. The pin check holds the placed pins to the plan and each edge to
``fcx``'s order and layers, and fails on two swapped pins and on a side pin
below the band.

Supply drop
~~~~~~~~~~~

The grid keeps ``fcx``'s layers and pitches. ``make bump-array`` writes each
level's bump sources from the M9 straps of its own grid:
``signoff/fcx.bumps.toml`` (the array of ``fcx`` and ``fcxw``, which the
generator gives again unchanged) and ``signoff/fcxc.bumps.toml``. The slot's
array keeps ``fcx``'s origin and pitches, a bump every 43.2 um west to east
and every 36 um south to north on each rail, so each rail has 18 bumps
against ``fcx``'s 28 on VDD and 24 on VSS. Its rows are moved so that the top
one stands in the middle of the north band (y 108 um, then 72 and 36 um),
where the logic draws its current, since ``fcx``'s rows at 20, 56 and 92 um
would leave the band with none.

The netlist and its workload are ``fcx``'s, so the current is the same and
the drop scales with the current a bump carries. ``fcx`` measured 1.95% at
the base grade and 2.06% at the fast grade on its worst rail (VSS, 24
bumps), which predicts 1.95 x 24 / 18 = 2.6% and 2.75% in the slot at
``fcx``'s array origin, against 3%. The top row in the band shortens the
band's path to a bump, so the measured drop is expected at or below that
prediction. The run record compares the two.

Clocks and timing
~~~~~~~~~~~~~~~~~

The layout closes at the fast grade and both grades are signed off on it,
as ``fcx``'s. The band is 17 um lower and 29 um narrower, so the trees are
shorter, and insertion stays within 350 ps (fc_clk2's latest arrival is
340.2 ps at SS on release 1.8's layout, run 48). Each clock's
placement gate is measured on the routed layout. On release 1.8's layout
fc_clk lost 44.5 ps from placement to the fast grade's sign-off (+70.5 to
+26.0 ps, runs 46 and 47), so its gate is 45 ps. fc_clk2 gained (+91.5 to
+113.4 ps), so its gate holds the placed clock at 0 ps. The hold margins are measured
with ``make hold-margins LEVEL=fcxc``, and on release 1.7's layout the routed
flow read at most 5.6 ps more hold slack than sign-off, within the final margin of 6 ps that
``fcxc`` keeps from ``fcx``.
