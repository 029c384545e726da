====
Runs
====

Every run that decided something, with the stage it reached. Setup is the
worst functional slack at SS and hold the worst slack over both modes at FF,
as the sign-off command reported them (placement rows give the flow's own
slack with ideal clocks). Overflow is that of the last global route, DRC the
router's markers and the KLayout deck's markers beyond those of stock blocks,
and area the standard-cell area without taps and fill. Each run's record is
named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 12 14 9 5 9 8 8 9 21

   * - Run
     - Commit
     - Stage reached
     - Setup (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Verdict, record
   * - 0
     - working tree, 03:45
     - detailed placement
     - +50.6
     - 0
     - not timed
     - not routed
     - not routed
     - 7,708
     - trial netlist, EVQ_DEPTH 16
   * - 1
     - placement of 03:50
     - whole sign-off
     - +107.9
     - 0
     - +9.0
     - 0
     - 0 / 0
     - 8,174
     - FAIL, first-full-pass.rst
   * - 2
     - placement of 05:45
     - whole sign-off
     - +5.9
     - 0
     - +12.2
     - 0
     - 0 / 0
     - 7,928
     - FAIL, first-full-pass.rst
   * - 3
     - placement of 05:45
     - whole sign-off
     - +5.7
     - 0
     - +12.5
     - 0
     - 0 / 0
     - 7,918
     - FAIL, first-full-pass.rst
   * - 4
     - placement of 06:36
     - whole sign-off
     - +74.2
     - 0
     - +11.6
     - 0
     - 0 / 0
     - 7,922
     - FAIL, first-full-pass.rst
   * - 5
     - 2b9b45c, clean checkout
     - whole sign-off, checks, hand-off
     - +33.9
     - 0
     - +10.0
     - 0
     - 0 / 0
     - 8,378
     - FAIL on the record row alone, clean-checkout.rst
   * - 6
     - 0b6ae6e, layout of run 5
     - whole sign-off, checks, hand-off
     - +33.9
     - 0
     - +10.0
     - 0
     - 0 / 0
     - 8,378
     - SIGNOFF PASS, clean-checkout.rst
   * - 7
     - 4d1968c, clean checkout
     - whole sign-off, checks, hand-off
     - +44.5
     - 0
     - +11.0
     - 0
     - 0 / 0
     - 8,366
     - SIGNOFF PASS, scan-clock.rst, worst-paths.rst, scan-hold-buffers.rst
   * - 8
     - ff47144 (release 1.0), clean checkout
     - whole sign-off with the release bars, checks, hand-off
     - +44.5
     - 0
     - +11.0
     - 0
     - 0 / 0
     - 8,366
     - SIGNOFF PASS, release-1.0.rst, hold-report.rst
   * - 9
     - d740111, clean checkout
     - whole sign-off with spare cells, checks, hand-off, metal-only ECO stage
     - +52.1
     - 0
     - +11.6
     - 0
     - 0 / 0
     - 8,510
     - SIGNOFF PASS; hand-off check failed at 4.0 ps, release-1.1.rst
   * - 10
     - d740111, layout of run 9
     - sign-off of the neutral metal-only patch, base layers frozen
     - passed, not recorded
     - 0
     - passed, not recorded
     - 0
     - 0 / 0
     - 8,510
     - frozen failed on V4 and M5, stopped, release-1.1.rst
   * - 11
     - 1db2396 (release 1.1), clean checkout
     - whole sign-off with the release bars, checks, hand-off, metal-only ECO stage
     - +52.1
     - 0
     - +11.6
     - 0
     - 0 / 0
     - 8,510
     - SIGNOFF PASS, release-1.1.rst, hold-report.rst
   * - 12
     - 1db2396, layout of run 11
     - sign-off of the neutral metal-only patch, base layers frozen
     - +52.1
     - 0
     - +11.6
     - 0
     - 0 / 0
     - 8,510
     - SIGNOFF PASS, release-1.1.rst

   * - 13
     - 819fa8d with document changes, layout of 1db2396 patched
     - whole sign-off of release 1.2, checks, hand-off, ECO stage checks
     - +52.1
     - 0
     - +9.5
     - 0
     - 0 / 0
     - 8,510
     - SIGNOFF PASS, release-1.2.rst
   * - 14
     - 9b3b32d (release 1.2), clean checkout
     - whole sign-off with the release bars, checks, hand-off, ECO stage checks
     - +52.1
     - 0
     - +9.5
     - 0
     - 0 / 0
     - 8,510
     - SIGNOFF PASS, release-1.2.rst, hold-report.rst

   * - 15
     - 5523001, working checkout
     - respin of the release 1.2 RTL with new base layers, whole sign-off, checks, hand-off
     - +55.7
     - 0
     - +12.1
     - 0
     - 0 / 0
     - 8,524
     - SIGNOFF PASS, release-1.2.rst

   * - 16
     - 9b0e8d4, clean clone
     - run 15 rebuilt, sign-off placement, parasitics, slack and power
     - +55.7
     - 0
     - +12.1
     - 0
     - not run
     - 8,524
     - PARTIAL, same figures as run 15, release-1.3.rst
   * - 17
     - working tree, hold margins 0 / 5 / 5 ps
     - layout to GDS, flow figures only
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 8,465 (flow)
     - 5,127 hold buffers, no saving, release-1.3.rst
   * - 18
     - working tree, repair padding off
     - sign-off placement, parasitics, slack, power, electrical, clocks
     - +19.4
     - 0
     - +2.4
     - 0
     - not run
     - 8,209
     - PARTIAL, 1,748 hold buffers, release-1.3.rst
   * - 19
     - working tree, scan restitch by clock leaf
     - layout to GDS, flow figures only
     - +95.4 (flow)
     - 0
     - +5.4 (flow)
     - 0
     - not run
     - 8,181 (flow)
     - 1,581 hold buffers, release-1.3.rst
   * - 20
     - c4ff5a7, hold cells
     - sign-off placement, parasitics, slack, power, electrical, clocks
     - +79.9
     - 0
     - +3.5
     - 0
     - not run
     - 8,127
     - PARTIAL, 889 hold buffers, release-1.3.rst
   * - 21
     - 3486672, clock gates
     - sign-off placement, parasitics, slack, power, electrical
     - not read
     - 0
     - not read
     - 0
     - not run
     - not read
     - stopped after power, 12.68 mW of standard cells, release-1.3.rst
   * - 22
     - 3486672
     - whole sign-off with --record, checks, hand-off
     - +70.8
     - 0
     - +2.9
     - 0
     - 0 / 0
     - 8,004
     - SIGNOFF PASS, but the die shrank to 41,893 um2, release-1.3.rst
   * - 23
     - ee703ac, frozen outline
     - layout to GDS, sign-off stopped when the LOOKUP depths came in
     - +71.5 (flow)
     - 0
     - +5.3 (flow)
     - 0
     - not run
     - 7,983 (flow)
     - 838 hold buffers, release-1.3.rst
   * - 24
     - ee703ac with the LOOKUP depths (d499d24)
     - whole sign-off with --record, checks, hand-off
     - +39.2
     - 0
     - +3.0
     - 0
     - 0 / 0
     - 7,752
     - SIGNOFF PASS, release-1.3.rst
   * - 25
     - layout of run 24 with eco/neutral_pair_1.3.eco
     - whole sign-off of the neutral patch with --record
     - +39.2
     - 0
     - +3.0
     - 0
     - 0 / 0
     - 7,752
     - SIGNOFF PASS (fcx-eco), 4 nets rerouted, release-1.3.rst

   * - 26
     - d3df483 (release 1.3), clean checkout
     - make signoff with the release bars: whole sign-off, checks, hand-off, neutral patch and its sign-off, ECO stage checks
     - +39.2
     - 0
     - +3.0
     - 0
     - 0 / 0
     - 7,752
     - SIGNOFF PASS (fcx and fcx-eco), layout byte-identical to run 24, release-1.3.rst, hold-report.rst
   * - 27
     - d3df483 (release 1.3), layout of run 26
     - parasitics, slack, clocks and constraint checks at the fast grade
     - -43.8
     - -0.414
     - +3.0
     - 0
     - not run
     - 7,752
     - 24 endpoints below 0 at SS, all logic depth, release-1.4.rst
   * - 28
     - 5c39fe9, trial 1
     - layout, parasitics and slack at the fast grade
     - +18.8
     - 0
     - +3.4
     - 0
     - not run
     - 7,839
     - slack PASS, the flow timed at the fast grade, release-1.4.rst
   * - 29
     - 3538650, trial 2
     - layout, parasitics and slack at the fast grade
     - +17.7
     - 0
     - +3.7
     - 0
     - not run
     - 7,841
     - slack PASS, hold margin 6 ps, release-1.4.rst
   * - 30
     - 3538650 with useful skew of one delay buffer, trial 3
     - layout, parasitics, slack and clocks at the fast grade
     - +63.0
     - 0
     - +3.3
     - 0
     - not run
     - 7,838
     - slack and clocks PASS, useful skew of one delay buffer, fc_clk at 340.8 ps, not kept, release-1.4.rst
   * - 31
     - e1426f2, trial 5
     - layout, parasitics and slack at the fast grade
     - +25.0
     - 0
     - +2.9
     - 0
     - not run
     - 7,841
     - slack PASS, useful skew of one small buffer, release-1.4.rst
   * - 32
     - 86b84d5, trial 6
     - layout, parasitics and slack at the fast grade
     - +46.8
     - 0
     - +3.6
     - 0
     - not run
     - 7,763
     - slack PASS, the layout of release 1.4 (DEF 8f5e7cbe), release-1.4.rst
   * - 33
     - f63fbf7, working checkout
     - make signoff with --record: whole sign-off at both grades, checks, hand-off, neutral patch and its sign-off at both grades, ECO stage checks
     - +46.8 (base +129.8)
     - 0
     - +3.6
     - 0
     - 0 / 0
     - 7,771
     - SIGNOFF PASS (fcx, fcx-fast, fcx-eco, fcx-eco-fast), layout of run 32, release-1.4.rst
   * - 34
     - ad0027c (release 1.4), clean checkout
     - make signoff with the release bars: whole sign-off at both grades, checks, hand-off, neutral patch and its sign-off at both grades, ECO stage checks
     - +46.8 (base +129.8)
     - 0
     - +3.6
     - 0
     - 0 / 0
     - 7,771
     - SIGNOFF PASS (fcx, fcx-fast, fcx-eco, fcx-eco-fast), layout byte-identical to run 33, release-1.4.rst, hold-report.rst
   * - 35
     - 7fd302c, release 1.4's layout
     - the sign-off command's slack check with fc_clk at 808.5 ps, in a scratch configuration
     - +1.1 (808.5 ps)
     - 0
     - +3.6
     - 
     - 
     - 7,771
     - 42 of 42 slack items passed, release-1.5.rst
   * - 36
     - working copy, fcxw
     - fcxw to GDS with the SRAM derate on fakeram_256x128 alone; slack and electrical checks
     - +10.8 (placed -4.1)
     - 0
     - +3.1
     - 53
     - 0
     - 7,818
     - placement gate failed, early sign-off failed the constraint check (wide SRAMs at 5%), release-1.5.rst
   * - 37
     - working copy, fcxw
     - fcxw to GDS with the derate on every SRAM; slack and electrical checks, hold margins
     - +73.8 (placed +76.7)
     - 0
     - +0.2
     - 36
     - 0
     - 7,794
     - passed; gap of 4.7 ps near the hold margin, release-1.5.rst
   * - 38
     - 5052745, working checkout, fcxw
     - whole sign-off of fcxw with --record, 9 ps hold margins
     - +39.2
     - 0
     - +3.3
     - 19
     - 0 / 0
     - 7,772
     - SIGNOFF PASS (fcxw), release-1.5.rst
   * - 39
     - dbe4522 (release 1.5), clean checkout
     - make signoff with the release bars, both levels: fcx at both grades with checks, hand-off and the neutral patch at both grades on release 1.4's start; fcxw with checks and hand-off
     - fcx +46.8 (base +129.8), fcxw +39.2
     - 0
     - +3.6, +3.3
     - 25, 19
     - 0 / 0
     - 7,771, 7,772
     - SIGNOFF PASS (fcx, fcx-fast, fcx-eco, fcx-eco-fast, fcxw), fcx byte-identical to release 1.4, fcxw to run 38, release-1.5.rst
   * - 40
     - 5d8e33f, working checkout, fcxw
     - fcxw to GDS with twelve FIFO entries and the tree stage reading late data at 1.0 of the tables; whole sign-off, checks and hand-off
     - +94.2 (placed +37.3)
     - 0
     - +7.5
     - 63
     - 0 / 0
     - 8,054
     - SIGNOFF FAIL on the record check alone (figures against run 38's row); all own checks and the hand-off check passed, release-1.6.rst
   * - 41
     - 8c3c686, working checkout, fcxw
     - whole sign-off of run 40's layout with --record
     - +94.2
     - 0
     - +7.5
     - 63
     - 0 / 0
     - 8,054
     - SIGNOFF PASS (fcxw), release-1.6.rst
   * - 42
     - b0873d1 (release 1.6), clean checkout
     - make signoff with the release bars, both levels: fcx at both grades with checks, hand-off and the neutral patch at both grades on release 1.4's start; fcxw with checks and hand-off
     - fcx +46.8 (base +129.8), fcxw +94.2
     - 0
     - +3.6, +7.5
     - 25, 63
     - 0 / 0
     - 7,771, 8,054
     - SIGNOFF PASS (fcx, fcx-fast, fcx-eco, fcx-eco-fast, fcxw), fcx byte-identical to release 1.4, fcxw to run 40, release-1.6.rst
   * - 43
     - b8a1cde, working checkout, fcxc
     - fcxc to GDS in the slot, placement target 0.60; sign-off at the base grade, checks, hold margins
     - +95.8 (placed +53.9 fast)
     - 0
     - +3.9
     - 27
     - 0 / 0
     - 7,747
     - SIGNOFF FAIL on the record check alone (no row for fcxc); every own check passed, release-1.7.rst
   * - 44
     - 14b4873, working checkout, fcxc
     - whole sign-off of run 43's layout at both grades with --record
     - fast +12.8 (base +95.8)
     - 0
     - +3.9
     - 27
     - 0 / 0
     - 7,747
     - SIGNOFF PASS (fcxc, fcxc-fast), release-1.7.rst
   * - 45
     - 2bbc6f7 (release 1.7), clean checkout
     - make signoff with the release bars, all three levels in two lanes: fcx at both grades with checks, hand-off and the neutral patch at both grades; fcxw and then fcxc at both grades, each with checks and hand-off
     - fcx +46.8, fcxw +94.2, fcxc +12.8 (fast grade where there is one)
     - 0
     - +3.6, +7.5, +3.9
     - 25, 63, 27
     - 0 / 0
     - 7,771, 8,054, 7,747
     - SIGNOFF PASS (fcx, fcx-fast, fcx-eco, fcx-eco-fast, fcxw, fcxc, fcxc-fast) in 105 minutes, fcx byte-identical to release 1.4, fcxw to release 1.6, fcxc to run 43, release-1.7.rst
   * - 46
     - bf4abaf
     - the mended RTL laid out again at every level, sign-off with ``--record``: fcx at both grades, fcxw and fcxc at the base grade
     - fcx +93.9 (fast +10.9), fcxw +61.1, fcxc +109.0
     - 0
     - +3.8, +8.4, +2.8
     - 19, -, 25
     - 0 / 0
     - 7,881, 8,141, 7,829
     - SIGNOFF PASS (fcx, fcx-fast, fcxw, fcxc); fcxw's own hold report failed on one shift hold buffer in an SRAM channel, release-1.8.rst
   * - 47
     - 16f587f (fcxw), 6257bf3 (fcxc)
     - ``--only`` the checks that the record holds, with ``--record``: fcxc at the fast grade, and fcxw's layout with the hold buffer moved
     - fcxc fast +26.0, fcxw +54.7
     - 0
     - +2.8, +7.4
     - 
     - 
     - 7,829, 8,141
     - SIGNOFF PARTIAL as asked (12 checks each), figures recorded, release-1.8.rst
   * - 48
     - eac8df6 (release 1.8), clean checkout
     - make signoff with the release bars, each level in a lane of five CPUs: fcx and fcxc at both grades, fcxw at the base grade, each with checks, long bench runs and hand-off
     - fcx +93.9 (fast +10.9), fcxw +54.7, fcxc +109.0 (fast +26.0)
     - 0
     - +3.8, +7.4, +2.8
     - 19, 75, 25
     - 0 / 0
     - 7,881, 8,141, 7,829
     - SIGNOFF PASS (fcx, fcx-fast, fcxw, fcxc, fcxc-fast) in 106 minutes, layouts byte-identical to runs 46 and 47, release-1.8.rst
   * - 49
     - 5d7a46d, working checkout, fcx
     - fcx laid out again with release 1.4's pins, whole sign-off at both grades with ``--record``
     - +92.0 (fast +9.0)
     - 0
     - +4.7
     - 9
     - 0 / 0
     - 7,845
     - SIGNOFF PASS (fcx, fcx-fast), release-1.8.rst
   * - 50
     - 5d7a46d, clean checkout
     - make signoff with the release bars, each level in a lane of five CPUs, with checks, long bench runs and hand-off
     - fcx +92.0 (fast +9.0), fcxw +54.7, fcxc +109.0 (fast +26.0)
     - 0
     - +4.7, +7.4, +2.8
     - 9, 70, 25
     - 0 / 0
     - 7,845, 8,141, 7,829
     - SIGNOFF PASS (all five) in 88 minutes; fcx's clock report failed (fc_clk insertion 351.7 ps), release-1.8.rst
   * - 51
     - 68c920b (release 1.8), clean checkout
     - as run 50, with the buffers of lent clock time sized on the routed design
     - fcx +90.8 (fast +7.8), fcxw +54.7, fcxc +109.0 (fast +26.0)
     - 0
     - +4.7, +7.4, +2.8
     - 9, 70, 25
     - 0 / 0
     - 7,845, 8,141, 7,829
     - SIGNOFF PASS (fcx, fcx-fast, fcxw, fcxc, fcxc-fast) and every own check in 86 minutes, fcxw and fcxc byte-identical to run 48, release-1.8.rst
   * - 52
     - abacf69, working checkout (fcxc-fast ran after d19b369's bench cases were merged)
     - the three levels laid out again from the mended RTL with the SLVT clock mux cell, whole sign-off of every configuration with ``--record``, checks and hand-off, fcx and fcxw side by side, then fcxc
     - fcx +131.3 (fast +40.8), fcxw +88.7, fcxc +94.7 (fast +11.8)
     - 0
     - +2.0, +5.4, +4.3
     - 9, 35, 23
     - 0 / 0
     - 7,950, 8,080, 7,822
     - SIGNOFF PASS (all five), figures recorded, release-1.9.rst
   * - 53
     - 1acd8f9 (release 1.9), clean checkout
     - make signoff with the release bars, each level in a lane of five CPUs, with checks, long bench runs and hand-off
     - fcx +131.3 (fast +40.8), fcxw +88.7, fcxc +94.7 (fast +11.8)
     - 0
     - +2.0, +5.4, +4.3
     - 9, 35, 23
     - 0 / 0
     - 7,950, 8,080, 7,822
     - SIGNOFF PASS (fcx, fcx-fast, fcxw, fcxc, fcxc-fast) and every own check in 119 minutes, layouts byte-identical to run 52, release-1.9.rst

Runs 0 to 4 have the event queue at 16 entries, runs 5 to 11 at 32 (the RTL
freeze). Run 8 rebuilt the layout of run 7 byte for byte, and run 11 that of
run 9. Runs 9 to 14 hold the spare cells, and runs 13 and 14 are release
1.1's layout with the metal-only patch of release 1.2. Runs 16 to 26 build
release 1.3: from run 24 on the LOOKUP queues hold one and two entries and
the outline is the frozen one, and in runs 17 to 21 and 23 the columns
marked (flow) are the flow's own figures after its ECO stage. Runs 27 to 33
build release 1.4, and from run 27 on setup is at the fast grade unless a
row says otherwise. Runs 28 to 32 are the trials that the commit messages
number 1, 2, 3, 5 and 6. Trial 4 lent clock time at the clock tree stage,
ran that stage alone and found no endpoint to lend to, so it has no row.
Runs 35 to 39 build release 1.5. Run 35 times release 1.4's layout at a
scratch period, and runs 36 to 38 build the derivative ``fcxw`` at the base
grade (36 and 37 on a working copy of its RTL before its last edits).
Runs 40 to 42 build release 1.6, a respin of ``fcxw``, runs 43 to 45
release 1.7, runs 46 to 51 release 1.8 and runs 52 and 53 release 1.9.
``runs/signoff.csv`` holds the figures of run 52 for release 1.9's three
levels at every grade (``fcx``, ``fcx-fast``, ``fcxw``, ``fcxc``,
``fcxc-fast``), which run 53's layouts met within the record check's
bounds, of run 33
for release 1.4's neutral patch at both grades (``fcx-eco``,
``fcx-eco-fast``) and of run 13 for release 1.2, which the sign-off
command's record check compares later runs against.

Proofs that decided something have records of their own:
``fcxw-read-induction.rst`` closes the induction of ``fcxw``'s read side.
``release-1.7.rst`` records the compact derivative ``fcxc``,
``release-1.8.rst`` the mends of ABORT and of the start of egress, and
``release-1.9.rst`` the mend of the classification across an ABORT or
``fc2_rst_n``.
``slot-free-proof.rst`` proves the slot managers' free-slot rule, which
both frame buffer harnesses of ``fcxw`` assume. ``port-model.rst`` proves
the rules of the read induction's port model on the ingress port.
