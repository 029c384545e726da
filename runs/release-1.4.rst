===========
Release 1.4
===========

Release 1.4 adds a fast speed grade to release 1.3's function. The fast grade
runs the controller PLL at eleven times the 106.25 MHz FC reference, so
fc_clk is 855.615 ps against the base grade's 941.176 ps. Parts are sorted
into a grade by speed, so both grades share one netlist, one layout and one
GDS, and that layout is signed off at the base grade with the locked limits
(``signoff/fcx.toml``) and at the fast grade (``signoff/fcx-fast.toml``). The
specification derives the fast grade's figures (section Speed grades). Run
27 timed release 1.3's layout at the fast grade, runs 28 to 32 are the
trials of the changes, run 33 recorded the figures of the final layout, and
run 34, ``make signoff`` with the release bars from a clean checkout,
decides the release.

Where the fast grade failed
===========================

Run 27 rebuilt nothing: it ran the sign-off command's parasitics, slack,
clocks and constraint checks with ``signoff/fcx-fast.toml`` on the layout of
run 26 (DEF sha256 09cae504), in a folder of its own. Setup failed at SS in
functional mode, and everything else passed.

::

    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.043763 ns (at least 0), u_regs_fc.frames[3]$_SDFFE_PP0P_/QN to
          u_regs_fc.frames[31]$_SDFFE_PP0P_/D; 24 of 27228 endpoints miss, by 0.414 ns in all
          pass setup/func/TT: 0.11209 ns (at least 0), wc_ready to u_egress.wc_addr[20]$_SDFFE_PP0P_/D
          pass output_setup/func/SS: 0.11038 ns (at least 0), u_egress.wc_data[112]$_SDFFE_PP0P_/QN to wc_data[112]
          pass setup/shift/SS: 4.3263 ns (at least 0), scan_lockup_1_1/Q to ...hdr_rx_id_q[15]$_DFF_P_/SI

``make slack-causes`` timed the worst path to each of the 24 endpoints on
run 27's parasitics. No port, crossing or shift path failed: all 24 are
fc_clk to fc_clk, the east ports kept +110.4 ps against their smaller share,
and shift mode kept 4.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Unit, paths
     - Endpoints
     - Worst (ps)
     - Cause
   * - ``u_regs_fc``, frame and NOT_KEPT counters
     - 4
     - -43.8
     - depth, 15 and 16 levels of the increment carry
   * - ``u_egress``, read sequencer from the write buffer read pointers
     - 17
     - -35.5
     - depth, 15 to 18 levels, ends 11 to 33 um apart
   * - ``u_egress``, page-number successor ``addr_high_next_q``
     - 2
     - -21.9
     - depth, 12 levels of the 52-bit prefix AND
   * - ``u_ctx_pipe.stale[1]``, from the egress formatter
     - 1
     - -9.1
     - depth, 19 levels

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Slack at SS (run 27)
     - -50 to -40
     - -40 to -20
     - -20 to -10
     - -10 to 0
   * - Endpoints
     - 2
     - 9
     - 2
     - 11

By the report's rule (clock when the launch arrives later than the capture
by more than the miss, wire when wires and repeaters take 30% of the path,
drive when one cell takes 25%), every endpoint is logic depth. No path lost
to its clocks: launch and capture arrivals lie within 6 ps. The read
sequencer paths from port 1 carry 99 ps of repeaters, against 18 to 62 ps
from port 0, but that is 13% of their data path, and the read sequencer is
placed at about x = 53 um beside the ingress write buffers, so port 1's read
pointer does not cross the die in this layout. The plan's wire paths (port
1's read pointer, the bank buses across the SRAM row) therefore needed no
region, buffer or register.

The loss from placement to sign-off was measured on release 1.3 with
``make place-gate``, which times a placed design as placement's last repair
sees it (ideal clocks, global routes):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Release 1.3, fc_clk
     - Placed, worst
     - Placed, below 0
     - Sign-off, worst
     - Sign-off, below 0
   * - Base grade (run 26)
     - +97.5 ps
     - 0
     - +39.2 ps
     - 0
   * - Fast grade (run 27)
     - +15.7 ps
     - 0
     - -43.8 ps
     - 24

The loss is 58.3 ps at the base grade and 59.5 ps at the fast grade, so the
placement gate is 60 ps at the fast grade (specification, section
Placement gate). Release 1.3's placement, at +15.7 ps with 185 endpoints
below 60 ps, fails it.

Expected gains
--------------

The first trial, run 28, was the unchanged flow with its constraints at the
fast grade. It was run before the expected gains were written down, so its
gain is measured and was not predicted. The expectations for the other
changes were written after it and before their own runs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Expected before its run
   * - Hold margin 6 ps
     - About 1 ps more hold at FF and 5 to 10% more hold buffers, no setup
       change
   * - Counters in 4-bit fields
     - The four counter endpoints of run 27 leave the worst paths (from 15
       to about 8 levels), for about 54 flags of area. No change to the
       worst slack, which after run 28 lies in the egress read sequencer.
   * - Page-number successor in blocks
     - The two successor endpoints leave the worst paths, for 6 flags
   * - Useful skew on the worst endpoints
     - 20 to 30 ps on the read sequencer's endpoints, whose paths out had
       100 to 600 ps of slack on run 28, within the 80 ps skew bound
   * - SLVT and sizing
     - Left to the flow's repair at the fast grade, against 35% and the
       5% area and power allowance

The changes
===========

Each trial built the whole layout in a folder of its own from the state of
the checkout named, and ran the sign-off command's parasitics and slack
checks at the fast grade in another. Hold is that of FF in both modes, where
every worst endpoint of every trial was an SRAM write data input.

.. list-table::
   :header-rows: 1
   :widths: 6 26 11 11 9 16 11 10

   * - Run
     - Change
     - Placed (ps)
     - Setup (ps)
     - Hold (ps)
     - Latest fc_clk / fc_clk2 (ps)
     - Area (um2)
     - Hold buffers
   * - 27
     - release 1.3's layout
     - +15.7
     - -43.8
     - +3.0
     - 327.5 / 344.2
     - 7,751.9
     - 667
   * - 28
     - the flow timed at the fast grade
     - +78.9
     - +18.8
     - +3.4
     - 309.6 / 323.4
     - 7,839.3
     - 1,039
   * - 29
     - and hold margin 6 ps
     - +78.9
     - +17.7
     - +3.7
     - 308.0 / 323.3
     - 7,841.2
     - 1,068
   * - 30
     - and useful skew, one delay buffer
     - +78.9
     - +63.0
     - +3.3
     - 340.8 / 323.9
     - 7,837.8
     - 1,085
   * - 31
     - and useful skew, one small buffer
     - +78.9
     - +25.0
     - +2.9
     - 323.1 / 323.4
     - 7,840.5
     - 1,068
   * - 32
     - and both RTL changes
     - +87.7
     - +46.8
     - +3.6
     - 310.5 / 287.2
     - 7,763.4
     - 932

Placed slack is the flow's fc_clk figure with ideal clocks, setup sign-off's
at SS in functional mode, insertion and area the project's clock and cell
figures, all at the fast grade.

The flow at the fast grade
--------------------------

The constraints choose the grade with ``FCX_GRADE``, and the flow sets it to
``fast``, so synthesis, placement and every repair work against 855.615 ps.
Run 28 placed at +78.9 ps, well over the gate, and signed off at +18.8 ps:
the flow's repair had simply stopped at release 1.3's period. It cost 87 um2
of area (1.1%) and 372 more hold buffers, and at the base grade 12.296 mW of
standard-cell power (+2.5%).

Hold margin
-----------

On run 28's layout ``make hold-margins`` found the flow's extraction up to
3.85 ps more optimistic than sign-off's near the margin, against 3.0 ps on
release 1.3, so the specification raised the final margin to 6 ps (section
Hold margins). Run 29 shows what the section predicts: 29 more hold buffers,
and hold at +3.7 ps on sign-off's extraction, 2.3 ps below the margin.

Useful skew
-----------

Placement and the clock tree stage see the read sequencer about 75 ps better
than sign-off does (``u_egress.read_bypass`` at +92.7 ps after the clock tree
stage of run 29 and at +19.4 ps at its sign-off), so a first lending rule at
the clock tree stage found nothing to lend to. On the global routes the worst endpoints were instead the write cache
retire registers behind ``wc_ready``, whose east budget they cannot improve,
and the stage's setup repair stopped on them. Lending them one delay buffer
(26 registers on 7 buffers) let the repair go on through the read
sequencer, and run 30 signed off at +63.0 ps, but fc_clk's latest register
reached 340.8 ps. One small buffer (``BUFx2_ASAP7_75t_SL``, about 15 ps) in
run 31 gave +25.0 ps with fc_clk at 323.1 ps, and that is what the flow
keeps, because the clock plan keeps 20 ps of insertion headroom.

Counters and page-number successor
----------------------------------

The specification (section Logic depth at the fast grade) gives both
structures and their proofs. The counters of the fc_clk register bank count
in 4-bit fields with flags formed a cycle ahead, and the page number's
successor is formed from 8-bit blocks with all-ones flags loaded with the
page number. Each is proved equal to release 1.3's RTL at the module's pins
(``make prove-carries``, ``make prove-egress``), and each proof fails on its
mutants. With both in, run 32 placed at +87.7 ps, signed off at +46.8 ps and
came out 77 um2 smaller and with 136 fewer hold buffers than run 31. The
cause of the smaller figures was not analysed, and placement differs from
run 31 as a whole.

Cells
-----

The flow's repair at the fast grade chose the threshold flavour and size of
each cell. ``make power-breakdown`` on run 33 (base grade, bench workload)
against run 26 gives what each flavour costs:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Flavour
     - Cells, 1.3
     - Cells, 1.4
     - Area 1.3 (um2)
     - Area 1.4 (um2)
     - Power 1.3 (mW)
     - Power 1.4 (mW)
   * - SLVT
     - 979 (2.34%)
     - 2,075 (4.91%)
     - 212.7
     - 357.3
     - 3.617
     - 4.006
   * - LVT
     - 733
     - 2,486
     - 130.6
     - 316.9
     - 0.219
     - 0.780
   * - RVT
     - 40,179
     - 37,725
     - 7,408.6
     - 7,096.6
     - 8.156
     - 7.394
   * - All standard cells
     - 41,891
     - 42,286
     - 7,751.9
     - 7,770.8
     - 11.992
     - 12.180

SLVT and LVT cost 331 um2 and 0.950 mW more than in release 1.3, and the
RVT cells that they replaced, with the smaller hold repair, gave back 312 um2
and 0.762 mW, so the speed cost 18.9 um2 (+0.24%) and 0.188 mW (+1.6%) in
all. Most of the SLVT power is the clock tree's SLVT buffers (3.60 mW of
clock tree power against 3.52 mW). The 54 counter flags add 19.6 um2 and
0.068 mW to the fc_clk register bank. The SLVT share is 4.91% against the
35% allowed.

Figures
=======

Run 33 is ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout
of commit f63fbf7, whose layout is that of run 32 byte for byte (DEF sha256
8f5e7cbe). Run 34, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout with an empty home folder, decides the release (below).

::

    SIGNOFF PASS fcx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fcx-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3 (run 26)
     - Base grade (run 33)
     - Fast grade (run 33)
   * - Worst setup at SS
     - +39.2 ps
     - +129.8 ps
     - +46.8 ps
   * - Worst setup at TT, FF
     - +195.1, +242.2 ps
     - +217.6, +256.7 ps
     - +134.6, +173.7 ps
   * - Worst hold at FF, both modes
     - +3.0 ps
     - +3.6 ps
     - +3.6 ps
   * - Standard-cell area
     - 7,751.9 um2
     - 7,770.8 um2 (+0.24%, goal 8,139.5)
     - the same
   * - Power with the SRAMs, standard cells alone
     - 64.06, 11.992 mW
     - 64.24, 12.180 mW (+1.6%, goal 12.592)
     - 67.87, 13.221 mW
   * - Static IR drop
     - 1.95%
     - 1.95% (13.7 mV)
     - 2.06% (14.4 mV)
   * - Hold buffers, share, on scan hops
     - 667, 0.61%, 9
     - 932, 0.80%, 6
     - the same
   * - Latest insertion at SS, fc_clk / fc_clk2
     - 327.5 / 344.2 ps
     - 310.5 / 287.2 ps
     - the same
   * - Skew at SS, fc_clk / fc_clk2 / ring_clk
     - 29.6 / 16.0 / 4.8 ps
     - 39.0 / 18.2 / 6.9 ps
     - the same
   * - SLVT share
     - 2.34%
     - 4.91%
     - the same
   * - Placed cells
     - 41,891
     - 42,286
     - the same
   * - Payload rate (bench workload run)
     - 132.8 Gbit/s
     - 132.8 Gbit/s
     - 146.08 Gbit/s in the power run at the fast clock
   * - Frame and R_RDY latency
     - 8 and 2 cycles
     - 8 and 2 cycles
     - the same cycles
   * - Coverage, mutants
     - 99.93 / 99.70%, 29/30 and 19/20
     - 99.93 / 99.70%, 29/30 and 20/20
     - the same RTL

The fast grade's power comes from the same bench workload run at 855.615
ps: the sign-off command runs the workload named in
``signoff/grade-fast.toml`` with the plusarg ``+period_ns=0.855615``, which
the testbench takes ahead of the base period, and its stimulus counts in
cycles, so the same frames pass in 31.9 us in place of 33.4 us. The SRAMs'
power comes from the 2.5 mW a macro that the specification sets and the
same activity, and it rises with the clock from 52.06 to 54.64 mW.

At the fast grade the worst setup path at SS has 46.8 ps (5.5% of the
period). The project's session on run 32's parasitics, which reads 1.1 ps
less than sign-off on that path, put the worst slack at 0.0 ps with fc_clk
at 808.5 ps and at -1.9 ps at 806.5 ps, with the uncertainties at 3% of each
period and the port delays as they are, so the layout would pass with
fc_clk up to about 1.237 GHz (808.5 ps), 11.6 times the FC reference. The
path that limits it is the worst one above, from
``g_port[0].u_rx_port.buf_valid_q[1]`` to ``u_egress.seq_line_q[2][5]``,
and fc_clk2's worst path keeps 55 ps there.

Both grades' constraints are handed over for each mode and corner, and
``make handoff-check`` found them equal to the project's own at both grades,
at SS and FF in both modes, to 0.0 ps. The own checks passed: cell report,
hold report (932 buffers, 0.80%, 6 on scan shift hops, none in an SRAM
channel on a shift path), clock report, scan shift through all 8 chains
(12,926 clock pins in shift mode) and the four-state reset runs.

Metal fixes at both grades
==========================

Both grades ship from one mask set, so ``make signoff`` applies the neutral
patch of release 1.4 (``eco/neutral_pair_1.4.eco``, two spare inverters of
cluster 25 in series in front of an input on the fc_clk2 ring read data,
chosen with ``make metal-eco-spares`` at the fast grade) and signs the
patched layout off with ``signoff/fcx-eco.toml`` and
``signoff/fcx-eco-fast.toml``. Both include ``signoff/fcx-eco.common.toml``,
so they judge one ``[frozen]`` table against the same start. The stage routed
the four changed nets in 2 s, moved no other net, and changed no base layer
(``make metal-eco-masks``: 12 of 42 layers differ, M2 to M7 and V1 to V6).

::

    SIGNOFF PASS fcx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fcx-eco-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen items (ports, logic, placement, base layers, pins, pin order,
outline, clock tree, and V7 to M9) show no change, and the goals hold 0 cells
added, removed, moved or resized and 4 nets rerouted. Runs 33 and 34 built the
start from their own checkout, whose digests did not stand yet. Release
1.4's digests are in ``eco/release-1.4.digests``, taken from run 34, and
``make metal-eco-start-check`` in the working checkout passed against them
after it was written. ``make metal-eco-start-bad`` is written for release
1.1's start (``ECO_RELEASE=1db2396``). Run on release 1.4's start, it
rejected every bad start and passed the real one, but three cases gave other
messages than those it expects for release 1.1 (a truncation at another
byte, and the digest files of other releases naming commits other than
1.1's), so it reports FAIL there. It was not changed for release 1.4.

Release
=======

Run 34 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit ad0027c with an empty home folder, in 79 minutes on 15 cores. It
rebuilt the DEF and GDS of run 33 byte for byte (DEF sha256 8f5e7cbe, GDS
sha256 91112b82) and ended::

    SIGNOFF PASS fcx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fcx-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fcx-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fcx-eco-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check of each configuration passed against run 33's figures. The
lock check has nothing to compare in a clean checkout outside the
workspace, and it passed in run 33. The own checks (cell, hold, clock, scan
shift and both four-state runs), the hand-off with its check at both
grades, and the ECO stage's bad patches and mask comparison passed. The
hold report of run 34 is runs/hold-report.rst.

What was not checked
====================

* The SRAM has a typical view only, so every figure on a path through an
  SRAM pin, the SRAM power and the IR drop are estimates. Hold at FF ends at
  +3.6 ps at SRAM write data inputs, where the margin keeps 2 ps in reserve
  by its derivation.
* Power rests on the one bench workload, and at the fast grade on the same
  stimulus run at the fast clock, not on a workload of its own.
* The egress proof assumes equal power-up values of the registers that both
  designs have and a reset in the first cycle, and both new proofs are
  two-state. The proofs are of RTL. The netlists are the flow's equivalence
  check's and sign-off's part.
* The highest passing frequency comes from the project's own session at two
  periods, not from a sign-off run at that period.
* The router's timer reads some AO33 and AO332 arcs up to 10 ps slower than
  sign-off, so the flow's repair and the project's reports are pessimistic
  on those paths.
* The kit's density rules were not run, and no fault count was made.
