===========
Release 1.6
===========

Release 1.6 is a respin of the derivative ``fcxw`` that brings its payload
rate to ``fcx``'s and gives its read side a proof harness of its own, whose
induction was still open at the release (section Read-side proofs) and
closes from commit 7456515 on (``fcxw-read-induction.rst``). ``fcx`` stays
release 1.4: its synthesized netlist, DEF and GDS are byte for byte those of
release 1.4, and ``make signoff`` checks that before it signs ``fcx`` off.
Run 40 builds the derivative's layout, run 41 signs it off with
``--record``, and run 42, ``make signoff`` with the release bars from a clean
checkout, decides the release for both levels. Release 1.6 is commit
b0873d1. Later commits add the directed test of the read two lines ahead
and rules of the read harness, record fcxw's digests, fix the metal-fix
start's build of a release whose own settings name another start, and
change documents and run records.

Waits by cause
==============

Release 1.5's figures of the reader's waits came from a counter that was
not kept. ``make egress-waits`` now binds a counter into the egress from
outside the RTL and the testbench, runs the locked workload and sorts every
cycle in which the reader could issue a read and issued none by its first
cause. It fails when a wait has no cause, and ``make egress-waits-bad``
shows that on a reader with a refusal of its own. Both run in CI on
``fcxw``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Workload run, 128 frames of 2,048 bytes
     - fcx (8 entries)
     - fcxw, release 1.5 (8)
     - fcxw, release 1.6 (12)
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
   * - Reads one line ahead, two lines ahead
     - 986, 26
     - 635, 0
     - 959, 0
   * - Formatter cycles with an empty FIFO in a frame
     - 11
     - 1,889
     - 2
   * - Formatter cycles a frame
     - 130.11
     - 144.78
     - 130.04
   * - Payload rate
     - 132.80 Gbit/s
     - 119.86 Gbit/s
     - 132.89 Gbit/s

The counter repeats release 1.5's 856 and 1,413 exactly on commit 574dee7's
RTL. Release 1.5's specification gave ``fcx`` 261 and 3, which this counter
does not repeat (120 and 144), so those two figures are withdrawn.

Prediction and result
=====================

The specification (section Prefetch FIFO depth) derived the depth before
the RTL changed. A decision in steady flow sees five halves held by the
reads before it, a read one line ahead needs four free, and the formatter
stops for up to three cycles at a frame boundary, so twelve halves. With
eight, a steady decision finds three free, enough for line 0 and never for
a read ahead, so each bank conflict costs two beats. The prediction was
``fcx``'s rate, 132.8 Gbit/s, with the formatter starved only before the
first frame, 526 more flops (about 13,495) and about 236 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Predicted
     - Measured
   * - Payload rate, workload run
     - 132.8 Gbit/s
     - 132.89 Gbit/s (``make egress-waits``, runs 40 and 41)
   * - Formatter cycles with an empty FIFO
     - before the first frame only
     - 2
   * - FIFO room waits
     - more than 856
     - 97
   * - Registers
     - about 13,495
     - 13,495 (first synthesis)
   * - Area added by the FIFO
     - about 236 um\ :sup:`2`
     - 199.7 um\ :sup:`2` at synthesis
   * - Frame latency, R_RDY latency
     - 8 and 2 cycles, as in release 1.5
     - 8 and 2 cycles

The latency table of the derivative (specification, section Latency of the
derivative) does not change with the depth: a frame's first beat leaves in
cycle 7, or 8 in the worse LOOKUP phase, against 9, and R_RDY takes 4
cycles against 5. The testbench's latency run measures every payload length
on the RTL with twelve entries at 8 cycles at most, and R_RDY at 2.

Only the room waits went the other way. ``make LEVEL=fcxw egress-waits`` on
commit 0e04460, whose RTL and counter are those of b0873d1, counts 97 room
and 280 bank waits again, and the same count on release 1.5's RTL from
commit dbe4522 counts 856 and 1,413. For these runs a monitor, which is not
kept, was bound beside the counter and logged every decision of the reader.
With twelve entries the waits are the reader's surplus. The reader reads a
frame's 64 lines in 128 cycles, while the fed formatter spends 131.04 cycles
a frame (one to load it, 1.02 waiting for the LOOKUP result and 129 beats,
of which one takes no half), so the reader must lose about three cycles a
frame at any depth that keeps the formatter fed. It loses them at the top of
the FIFO. Most decisions find four halves free, a bank wait comes
when only two or three are free, too few for a read ahead, and a room wait
comes when the formatter stops at a frame boundary. With eight entries most
room waits followed a lost read. The formatter starved while it waited for
the refused line, and the halves of the line read ahead in its place held
their entries until the FIFO was full. Trials with ten and sixteen entries
in a scratch copy of the RTL keep the room waits near one a frame, and with
sixteen the waits in all stay at 2.9 a frame. The specification's argument
is corrected in section Prefetch FIFO depth.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Workload run, ``fcxw``
     - 8 entries (dbe4522)
     - 10 entries (trial)
     - 12 entries (0e04460)
     - 16 entries (trial)
   * - Reader waits (a frame)
     - 2,269 (17.7)
     - 1,177 (9.2)
     - 377 (2.9)
     - 369 (2.9)
   * - Room waits
     - 856
     - 128
     - 97
     - 111
   * - Room waits within 6 cycles after the formatter starved
     - 613
     - 0
     - 0
     - 0
   * - Room waits within 6 cycles after a frame boundary
     - 243
     - 128
     - 97
     - 111
   * - Bank waits
     - 1,413
     - 1,049
     - 280
     - 258
   * - Bank waits with two or three halves free
     - 1,409
     - 1,017
     - 256
     - 236
   * - Halves free at the reader's decisions, most often
     - 2 (5,590 of 10,460)
     - 3 (4,076 of 9,368)
     - 4 (6,406 of 8,567)
     - 4 (6,260 of 8,558)
   * - Formatter cycles with an empty FIFO in a frame
     - 1,889
     - 799
     - 2
     - 2
   * - Payload rate
     - 119.86 Gbit/s
     - 126.87 Gbit/s
     - 132.89 Gbit/s
     - 132.89 Gbit/s

The room waits cost no beat, since the formatter starved for 2 cycles in
all. The synthesized netlist of ``fcx`` is still release
1.4's (sha256 3dfba993), since ``FIFO_ENTRIES`` is 8 there and its tag
arithmetic keeps its old expressions where the depth is a power of two.

The layout
==========

Run 40 is ``make signoff LEVEL=fcxw`` in the working checkout on the RTL
with twelve entries. It is also the first layout on which the clock tree
stage reads late data at the tables' own delays (below). Its sign-off
failed the record check alone, because its figures differ from run 38's
row, and run 41 recorded them with ``--record`` on the same layout:

::

    SIGNOFF PASS fcxw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
        pass setup/func/SS: 0.094213 ns (at least 0), u_ctx_pipe.u_error_queue.stored[1]$_SDFFE_PP0P_/QN to
             u_ctx_pipe.u_error_queue.head_data[2]$_DFFE_PP_/D
        pass hold/func/FF: 0.007486 ns (at least 0), u_ctx_pipe.u_bank_pipe0.w_word[94]$_DFF_P_/QN to
             u_ctx_pipe.u_ctx_bank0.u_ram/wd_in[94]
        pass hold/shift/FF: 0.007486 ns (at least 0), u_ctx_pipe.u_bank_pipe0.w_word[94]$_DFF_P_/QN to
             u_ctx_pipe.u_ctx_bank0.u_ram/wd_in[94]

Setup is +94.2 ps at SS on fc_clk (``u_ctx_pipe.u_error_queue``), and
+217.3 ps on fc_clk2. Hold is +7.5 ps at FF, at write data of context
bank 0, in both modes. The deeper FIFO and the new factor took 282 um\
:sup:`2` and 0.42 mW of standard-cell power over release 1.5, within both
goals.

``make hold-margins LEVEL=fcxw`` on run 40 measured the flow's final
extraction against sign-off's near the margin at up to 3.4 ps in functional
mode and 3.8 ps in shift mode (0.999 quantiles), below run 37's 3.6 and 4.7
ps, and the worst signed-off hold endpoint lies 1.5 ps under the 9 ps to
which the flow repairs. The derivative keeps its margins of 9 ps.

The context pipeline
====================

Release 1.5's worst path ran in the context pipeline, which the derivative
does not change: ``u_bank_pipe0.d_rx_id[1]`` to ``rec_host_addr[41]``,
+39.2 ps at SS on ``fcxw`` where ``fcx`` keeps +672.8 ps at the base grade.
Both levels place the context pair at the same x (122.3 and 149.1 um, 10 um
channel), the path's cells in the same box in the north band, and the wide
pairs 38 um away. ``make slack-causes`` and the path stage by stage on both
release layouts give:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path, SS, sign-off parasitics
     - fcx (release 1.4)
     - fcxw (run 38)
   * - Slack
     - +672.8 ps
     - +39.0 ps
   * - Launch and capture clock
     - 276.5, 239.1 ps
     - 297.4, 256.8 ps
   * - Logic levels, cell delay
     - 32, 1,009.1 ps
     - 39, 1,617.7 ps
   * - Wire delay, distance
     - 20.4 ps, 52.7 um
     - 12.1 ps, 62.5 um
   * - SLVT, RVT, LVT cells
     - 28, 4, 0
     - 0, 31, 8

Wire, clock and placement differ by a few ps. The cells differ: on
``fcxw`` placement left the path at +717.6 ps with 35 SLVT cells, and after
the clock tree it had none, with 1,563 ps of data delay. The clock tree
stage's setup repair resized 8,653 cells for area down to its 10 ps margin,
and it could do so on this path because from that stage on the router read
late data at 0.94 of the Liberty tables, its default for a library under
1.2 V, where sign-off reads the tables as they are. On 1.56 ns of data that
is about 95 ps that the flow did not see. ``fcx`` closes at the fast grade,
where the same repair kept the path's SLVT cells.

The fix is at the stage that made the loss: ``fcxw``'s clock tree stage and
the stages after it read late data at 1.0 of the tables
(``CTS_LATE_DATA_FACTOR`` in ``flow/fcxw.mk``, passed by the tree stage's
hook; ``fcx`` keeps the default, so its layout does not move). A trial from
release 1.5's placed design signed off at +91.8 ps on fc_clk and +181.4 ps
on fc_clk2, with the path at +488.3 ps. On run 40 the path is at +627.0 ps.

Placement gates
===============

Release 1.5's gate of 48 ps was fc_clk's placed slack less fc_clk2's
signed-off slack. Each clock now has its own gate, derived within that
clock, and the gate times the placed design on the placement's wire
estimate. Its own global route had read fc_clk on run 40 at -70.0 ps: it ran
the FIFO head net ``_29723_`` (27 um between its pins) round the context
SRAM in 98 um, where the placement stage's last route read +8.1 ps and
sign-off +96.4 ps on that path.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Placed (run 40)
     - Signed off (run 40)
     - Loss
     - Gate
   * - fc_clk
     - +37.3 ps
     - +94.2 ps
     - -56.9 ps
     - 0 ps
   * - fc_clk2
     - +163.7 ps
     - +217.3 ps
     - -53.6 ps
     - 0 ps

Both clocks gain from placement to sign-off now that repair after the tree
reads late data as sign-off does, so neither gate takes credit for a gain.
With equal gates no slack lies between them. ``make place-gate-clock-bad``
slows the worst fc_clk2 path by threshold swaps to -9.8 ps while fc_clk
stays at +37.3 ps, and the gate fails on fc_clk2 alone. ``fcx``'s release
layout reads +66.2 ps (fc_clk) and +157.6 ps (fc_clk2) at the fast grade on
the estimate and keeps its 60 ps gates.

Read-side proofs
================

Release 1.5 searched the read side to 18 cycles from reset on the whole
write path, assumed no second reset and accepted a proof mutant on any
failed assertion. A FIFO free count off by one first overwrites an entry
only with twelve halves held, which that harness reached after about four
short frames a port, beyond its bound.

The read side now has a harness of its own (``formal/fcxw_read_top.sv``):
the real egress with its twelve entries, the arbiter and both pairs, a
model of the ports' line buffers, frames pushed straight into the egress
queue, the formatter's inputs free and the reset free in every cycle. Its
port model rests on facts of the write side that the write harness proves
by induction (lines pushed in order from 0 below 64, line 0 into an empty
buffer, a frame queued only after its last line). The slot managers' rule
that a frame starts only in a free slot is assumed in both harnesses, as in
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Property
     - Result
     - Mutant that fails it (step)
   * - ``read_after_write``
     - bounded, 24 steps (12 cycles) from any reset; induction open
     - ``no_bypass`` (9), ``next_hit_line`` (13)
   * - ``halves_exact``
     - bounded, 24 steps (12 cycles) from any reset; induction open
     - ``odd_high`` (15)
   * - ``no_load_while_valid``
     - bounded, 24 steps (12 cycles) from any reset; induction open
     - ``free_count``, the free count one high out of reset (35)
   * - Write side: each line written once, in its phase, to its bank and
       address, with the right counts, none at or past 64
     - proved by induction
     - five mutants, each failing its own property

``make prove-fcxw`` runs each mutant's search with every assertion but the
one that ``tests/cases/fcxw_proof_mutants/expected.txt`` names removed, and
passes only if that one fails with a trace. ``next_hit_line`` is the change
that the sign-off command's mutant draw on ``fcxw`` leaves alive (survivor
108 of the control draw, the next grant's line compare stuck at 1); the
testbench's resets run caught it with eight entries and misses it with
twelve.

The three read properties are not proved by induction, which this release
set out to do. ``make prove-fcxw-reads`` runs the induction (depth 4) and
fails: it is undecided at its time-out of 300 s, and runs of 10 to 25
minutes at depths 3 to 8, with a property-directed engine and with another
solver decided nothing either. Split by groups of strengthening invariants,
each checked with the others assumed (a diagnosis, not a proof), the pair
and pipeline rules, the port model's rules, the window and formatter rules
and, on two slots a port, the queue and slot rules close. The rules that
chain the FIFO's entries through their positions modulo 12 to the
sequencer's window and the frames' halves give no answer. One split found a
real gap in the harness, the arbiter's grant register against the head of
the line buffer in the current phase, and a rule now closes it. The read
side therefore stood at the release on the bounded search of 24 steps from
any reset, in CI, the mutants, the testbench and the directed test below.
Its induction closes from commit 7456515 on, with the rules by position,
one step a cycle and a task for each group of rules
(``fcxw-read-induction.rst``).

The read two lines ahead was decided, not assumed. The specification's
first argument held within a frame only. A cover search on the write
harness with the real ports and egress (``read_two_ahead``) reaches it 24
cycles from reset at a frame boundary: a frame of nine halves on port 1
arrives while bank 0 is written, its own last line and then line 0 of the
port's next frame, a one-word frame begun the cycle after, are written to
bank 0 in the next two decisions of that port's phase, and the reader takes
lines 1 and 2 ahead of line 0. The case is reachable, so the three lines
of ``fcx_egress`` that the testbench leaves uncovered on ``fcxw`` are not
excluded from coverage. ``make two-ahead-test`` (in CI) drives that case
from the cover trace into both ports, the arbiter, both pairs and the egress
with distinct payload words, sees the read of line 2 in cycle 25 and line 0
after it, and checks every half that the formatter takes against its frame,
in order, for all five frames of the case. It rejects a tag of that read
one entry high, a third line addressed from the second and a sequencer that
never reads two ahead. It holds the formatter always ready. At the release
it did not check the write cache's beats. From commit e0c9008 on it checks
each beat's address, byte enables and data as well, and rejects a fourth
bad case, a formatter that enables every byte of a frame's last beat.

Figures against release 1.5
===========================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - fcxw, release 1.5 (run 38)
     - fcxw, release 1.6 (run 41)
     - Target
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS, nothing pending
   * - Setup at SS, fc_clk and fc_clk2
     - +50.2 ps, +39.2 ps
     - +94.2 ps, +217.3 ps
     - at least 0
   * - Hold at FF
     - +3.3 ps (shift), +6.8 ps (func)
     - +7.5 ps (both modes)
     - at least 0
   * - Payload rate, workload run
     - 119.86 Gbit/s
     - 132.89 Gbit/s
     - at least 132.5 Gbit/s
   * - Frame latency, R_RDY latency
     - 8, 2 cycles
     - 8, 2 cycles
     - at most 9 and 5
   * - Standard-cell area
     - 7,772.4 um2
     - 8,054.3 um2
     - at most 8,159.3 um2
   * - Standard-cell power, workload
     - 11.848 mW
     - 12.264 mW
     - at most 12.789 mW
   * - Power with the SRAMs (estimate)
     - 51.95 mW
     - 52.36 mW
     -
   * - Die
     - 42,198.6 um2
     - 42,198.6 um2
     - fcx's outline
   * - Registers, placed cells
     - 12,969, 42,321
     - 13,495, 43,643
     -
   * - Hold buffers
     - 578 (0.52%), 27 on scan hops
     - 747 (0.62%), 40 on scan hops
     - 2.5%, 200
   * - Skew, latest insertion at SS
     - fc_clk 41.5, 310.9 ps; fc_clk2 15.9, 304.6 ps
     - fc_clk 38.3, 313.9 ps; fc_clk2 13.6, 305.9 ps
     - 80 ps, 350 ps with 20 ps kept
   * - Static IR drop
     - 1.67%
     - 1.71%
     - 3%
   * - SLVT cells
     - 3.11%
     - 4.25%
     - 35%
   * - Coverage of lines and branches
     - 99.39%, 99.27%
     - 99.39%, 99.28%
     - 90%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 26, 14

The routed derivative (runs/fcxw-routed-1.6.png) and its global route's
congestion (runs/fcxw-congestion-1.6.png) look as in release 1.5. The wide
channels average 64.0% and 69.3% of their tracks and the context channel
86.5%, with no cell over capacity.

.. image:: fcxw-routed-1.6.png
   :width: 600

Release run
===========

Run 42 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
b0873d1 beside the lock, with an empty home folder, in 7,352 s. It rebuilt
``fcx``'s DEF and GDS byte for byte as release 1.4's and signed them off,
built release 1.4's start from commit ad0027c, patched it with the neutral
patch and signed that off at both grades, then built ``fcxw`` byte for byte
as run 40 and signed it off:

::

    layout against eco/release-1.4.digests: PASS the start matches eco/release-1.4.digests
    SIGNOFF PASS fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fcx-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    metal eco start: PASS the start matches eco/release-1.4.digests
    SIGNOFF PASS fcx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fcx-eco-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fcxw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check and both hand-off checks passed at both levels, and the ECO
stage's checks passed. ``eco/fcxw-1.6.digests`` holds the digests of run
42's ``fcxw`` (DEF 0f2ec2c7, GDS b20d5d26), from which a metal fix of the
derivative now starts. After run 42, ``make metal-eco-start-check
LEVEL=fcxw`` rebuilt commit b0873d1's ``fcxw`` in an extracted folder and
matched both digests, once the start's build was told to patch nothing
(release 1.6's own settings named release 1.5's start, which the extracted
folder cannot resolve), and ``make metal-eco-start-bad LEVEL=fcxw`` rejected
every bad start.

What was not checked
====================

- Every SRAM figure rests on typical-only views, so timing through the
  SRAMs, their power and the IR drop are estimates.
- The workload run is the only source of power, at one stimulus.
- The kit's density rules were not run, and no fault count was made.
- No metal patch of ``fcxw`` was made, so its spare clusters are placed and
  checked but unused.
- At the release, the read side of the derivative's frame buffer was not
  proved by induction: ``make prove-fcxw-reads`` was undecided at its
  time-out and failed, and the read side rested on a search of 12 cycles
  from any reset, the mutants, the testbench and the directed test. The
  induction closes from commit 7456515 on (``fcxw-read-induction.rst``). The proofs leave data
  words free, and the read harness's port model is written after
  ``fcx_rx_port`` and not proved equal to it. Its rules are proved on the
  port later, with the limits in ``port-model.rst``.
- The directed test of the read two lines ahead holds the formatter always
  ready, and at the release it checked the halves that the formatter takes,
  not the write cache's beats (checked from commit e0c9008 on). The sign-off
  command's coverage does not count it.
- The split of the reader's waits by the formatter's state and the free
  count comes from a monitor that is not kept, and the trials with ten and
  sixteen entries ran the workload alone, on RTL that was not otherwise
  checked.
- The placement gates rest on one layout of the derivative at this factor
  on late data. Both clocks gained there, so the gates are 0 ps, and a
  relayout that loses from placement to sign-off would be caught at
  sign-off, not at placement.
