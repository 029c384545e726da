===========
Release 1.1
===========

Release 1.1 is a layout release on the frozen RTL of release 1.0
(commit b59039a): the testbench, its figures and the mutants are those of
1.0. It adds spare cells to the base layers and a metal-only ECO stage that
uses them, and it closes four findings on release 1.0. Three runs decided
it, each from a fresh clone with an empty build folder and an empty home
folder:

* Run 9, commit d740111, ``make signoff SIGNOFF_FLAGS=--record``: the
  layout with spares, signed off, with runs/signoff.csv recorded from it.
* Run 10, ``make metal-eco-signoff ECO_SIGNOFF_FLAGS=--record`` on the
  layout of run 9: the neutral patch with the base layers frozen. It failed,
  and was stopped (see below).
* Run 11, commit 1db2396, ``make signoff SIGNOFF_FLAGS=--release``: the
  release.
* Run 12, the sign-off of the neutral patch on run 11's layout, recorded
  in runs/signoff.csv.

What the spares cost
====================

The spare stage runs after scan stitching. It places 32 clusters of 37
spares and 160 tie cells (162.8 and 7.0 um\ :sup:`2`) on a grid of about
30 um over the north band and the gaps between SRAM pairs, fixes them, and
leaves the SRAM channels free. The floorplan check finds every register
outside the channels within 20.0 um of a cluster's centre. The die is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 7 (release 1.0)
     - Run 9 (release 1.1)
   * - Placed cells
     - 48,318
     - 49,394, with 1,184 spares and 160 ties
   * - Standard-cell area
     - 8,365.6 um\ :sup:`2`
     - 8,509.7 um\ :sup:`2`
   * - Utilization of the core
     - 56.1%
     - 56.4%
   * - Setup at SS (sign-off)
     - +44.5 ps
     - +52.1 ps
   * - Hold at FF (sign-off)
     - +11.0 ps
     - +11.6 ps
   * - Hold buffers
     - 5,453, 424.7 um\ :sup:`2`
     - 5,502, 434.1 um\ :sup:`2`
   * - Shift hold buffers in the SRAM channels
     - 0
     - 0
   * - Skew at SS, fc_clk / fc_clk2 / ring_clk (clock report)
     - 36.4 / 24.4 / 10.1 ps
     - 30.4 / 22.3 / 2.4 ps
   * - scan_clk skew at SS over the shift domain (clock report)
     - 89.0 ps at each pin's active edge (52.1 ps at the rising edge)
     - 65.2 ps
   * - Sign-off figure clock_skew_ns
     - 83.9 ps
     - 61.0 ps
   * - Insertion at SS, fc_clk / fc_clk2
     - 310.5 / 317.8 ps
     - 310.3 / 300.5 ps
   * - Static IR drop, VSS / VDD
     - 1.95% / 1.65%
     - 1.95% / 1.64%
   * - Workload power
     - 66.7 mW
     - 66.7 mW
   * - SLVT share
     - 1.82%
     - 2.22%

The spares themselves add 1,344 cells and 169.8 um\ :sup:`2`. The rest of
the layout came out 268 cells and 25.7 um\ :sup:`2` smaller, because
placement and repair found a slightly different solution around the fixed
clusters, and setup came out 7.6 ps better. These differences are of the
size that any perturbation of placement gives on this design, and none of
them is a cost of the spares. The hold buffer share is measured against the
standard-cell area with the spares in it.

The layout with the clusters marked (``make spares-picture``):

.. image:: fcx-spares.png
   :width: 100%

The sign-off figure clock_skew_ns
=================================

On run 7 the sign-off command gave clock_skew_ns as 83.9 ps. Its timing
sessions write each register clock pin's arrival, the midpoint of the
early and late arrival of the edge on which the register acts, into
timing/MODE/CORNER/sta.tsv. The figure is the widest spread of those
arrivals within one clock. On run 7 it came from scan_clk in shift mode at
SS::

    sink  scan_clk  u_ctx_pipe.g_lookup[1].u_queue.g_entry[2].entry_data[12]$_DFF_P_/CLK  0.339314
    sink  scan_clk  scan_lockup_0_0/CLK                                                  0.423249

Both are sinks of the one shift domain, so the figure is that domain's skew,
and it missed the 80 ps limit. The earliest pin is a flop's rising edge.
The latest is the lockup latch at the change from ring_clk to fc_clk2 in
chain 0, and a lockup latch acts on the falling edge, which opens it. At
SS the falling edge left the tree 48 ps after the rising one (374.6 and
422.5 ps at the latch), so the latch stood 39 ps behind the latest flop of
the domain. The clock report missed it because it measured every pin at the
rising edge and gave 52.1 ps.

The fix has two parts. The clock tree stage now hangs each lockup latch on
the net that feeds its leaf buffer, one level up the tree, and the clock
report measures each pin at the edge on which it acts. On run 7's layout
the new report fails at SS with 89.0 ps to ``scan_lockup_0_0/CLK``. On run
9 it passes with 65.2 ps, and the sign-off figure reads 61.0 ps, from
``u_ctx_pipe.u_bank_pipe1.d_rx_id[15]$_DFF_P_/CLK`` to
``scan_lockup_0_0/CLK``. The two figures differ because the clock report
takes the late arrival of every pin, and the sign-off command the midpoint
of its early and late arrivals.

Every hold buffer in a class
============================

The hold report of release 1.0 held 775 hold buffers (63.5 um\ :sup:`2`)
in no class. It now has a class for each clock within its own domain and
one for each interface's ports, and in shift mode a class for the
functional paths, which the kit's scan flop times on D whatever its scan
enable. On run 7's layout the 775 served these classes:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Functional classes that the buffers served
     - Buffers
     - Area (um\ :sup:`2`)
   * - West ports alone (rx0 and rx1 data and byte enables)
     - 568
     - 47.41
   * - ring_clk to ring_clk alone
     - 77
     - 6.05
   * - fc_clk2 to fc_clk2 alone
     - 65
     - 5.15
   * - South ports alone (ring_in_data, ring_in_valid)
     - 32
     - 2.45
   * - Two classes at once, or fc_clk to fc_clk alone
     - 21
     - 1.56
   * - None: only the shift-mode check on D of a synchronizer first stage
     - 12
     - 0.90

The 12 were waste. A synchronizer first stage has no functional hold check
on D, and in shift mode scan_en selects SI, so D captures nothing. Shift
hold repair had put them in (5 at the clock tree stage, 6 at global route
and 1 in the ECO stage) for the kit's hold check on D, which does not
depend on the scan enable. Without them the old shift constraints failed
hold by 6.3 ps at SS, so the cause was the constraint. The shift
constraints now take hold off those D pins, and each shift session of the
hold report proves the exception: every first stage's SE pin must stand at a
constant 1 under the mode's case analysis. A copy with one SE tied low
fails. On run 9 no hold buffer stands on a first stage's D, and none is in
no class. The check fails on any buffer in no class, and fails on a copy
with a hold buffer on the fc_rst_n reset.

Scan shift hold buffers
=======================

The shift rows of release 1.0 counted 2,987 hold buffers on scan paths
(2,754 on run 9). The record "Scan shift hold buffers" takes run 7 apart hop
by hop. Every buffered flop-to-flop hop joins two flops on different clock
leaves, because the chains are stitched before the clock tree, and the
10 ps repair margin applied on earlier stages' estimates doubles what the
final wires need. The lockup latches account for one buffer. Stitching the
chains again by leaf after the clock tree would likely save about 2,900
buffers (219 um\ :sup:`2`), and a 5 ps margin on scan hops about 2,280. Both
are held for a later area release.

The metal-only ECO stage
========================

The neutral patch ``eco/neutral_inverter_pair.eco`` puts the spare
inverters ``spare_25_0`` and ``spare_25_1`` in series in front of input A1
of ``_41576_`` on net ``_17350_``, a ring_clk path with 9,157 ps of setup
and 181 ps of hold slack. On the layout of run 9 the stage applied it in
43 s, rerouted 4 nets (the old net, the two new ones and the tie net that
the spares left) and moved no other net.

Run 10 ran the sign-off command on the patched layout with
``signoff/fcx-eco.toml``, which adds a ``[frozen]`` table with the layout of
run 9 as its start. The frozen comparison failed on the list of masks that
it held::

    FAIL  frozen       16 of 18 items passed, 150 s
            fail layer/V4: 1 changes: eco_pair_restored (VIA45 new at 110.316 84.972)
            fail layer/M5: 1 changes: eco_pair_restored (VIA45 new at 110.316 84.972)

The list held every mask from V4 up, because on an earlier layout the patch
had routed on M1 to M4. On run 9's layout the router took one via up to
M5. Signals may route up to M7, so a metal fix may change any mask up to
M7, and the configuration now holds only the supply layers M8 and M9 with
the cuts below them. Every other check that had ended by then passed
(timing in both modes at every corner, equivalence, placement, routing,
bench, LVS), and the run was stopped, to be repeated on the release layout
as run 12.

Run 12 is ``make metal-eco-signoff ECO_SIGNOFF_FLAGS=--record`` in the clone
of run 11, after ``make signoff`` there had patched the release layout::

    PASS  frozen       12 of 12 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 654 s
    PASS  gatesim      20 of 20 items passed, 711 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fcx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures are cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 4. Setup (+52.1 ps at SS), hold (+11.6 ps
at FF) and clock_skew_ns (61.0 ps) equal those of the release. The
equivalence check compared the patched netlist with the synthesized netlist
of the release, with scan_en held at 0 and the scan outputs left out: 285
of 285 outputs, the next states of 13,345 registers, the clocks and resets
of 13,344 registers and 1,390 SRAM inputs were proved equal. The bench ran
on the patched netlist too (gatesim, 20 of 20).

The frozen comparison keeps ports, logic, placement, base layers, pins, pin
order, outline, clock tree and the supply masks. The netlist is left out of
it, because the patch moves pins between nets by design. The patched
layout is a test of the stage and is not part of the release. ``make
signoff`` applies the patch again on every rebuild, and shows the patch
reader rejecting each of its nine bad patches (a cell that is not a spare,
a spare in use or taken twice, a spare of another master, a missing pin or
net, a second driver, an input left open and an unknown command).

Release
=======

Run 9's hand-off check failed: the handed-over constraints of SS, read at
FF, gave a functional setup slack 4.0 ps from the project's own, over the
1 ps that the check allows. The project's constraints count each port
budget from the register nearest the mean clock arrival of the corner being
timed, and at FF that is another register than at SS. The hand-off now
writes each mode's constraints at every corner, and each Liberty view comes
from its own corner's file. On run 9's layout the check then read 0.0 ps at
SS and FF in both modes. The layout does not change, so the figures of run
9 stand for the release.

Release 1.1 is commit 1db2396. Run 11 built it from a fresh clone with an
empty build folder and an empty home folder, in 29 minutes of wall time::

    make signoff SIGNOFF_FLAGS=--release RUN_NAME="run 11"

The final DEF is byte for byte that of run 9. With ``--release`` an open
item fails, and signoff/pending was empty::

    PASS  bench        16 of 16 items passed, 363 s
    PASS  clocks       16 of 16 items passed, 797 s
    PASS  mutants      2 of 2 items passed, 1190 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed (cell report, scan shift through all 8 chains, the
four-state reset run on the RTL and the synthesized netlist, the hold
report, generated in this run as runs/hold-report.rst, and the clock
report). ``make handoff`` wrote fcx.gds, fcx.lef, fcx_ss.lib, fcx_tt.lib,
fcx_ff.lib, fcx.v, fcx.spef, the constraints of both modes at SS, TT and FF,
hold.csv, hold_report.rst and fcx_sdc_check.csv, and its check gave::

    mode   corner  setup_ref_ps  setup_handed_ps  hold_ref_ps  hold_handed_ps  difference_ps
    func   SS      87.3717       87.3717          31.0272      31.0272         0.0000
    func   FF      244.3467      244.3467         12.2427      12.2427         0.0000
    shift  SS      842.9924      842.9924         31.0272      31.0272         0.0000
    shift  FF      891.2239      891.2239         12.2427      12.2427         0.0000

These are the project's own sessions on the flow's SPEF. The sign-off
command read +52.1 ps of setup at SS and +11.6 ps of hold at FF. The
metal-only ECO stage applied the neutral patch to the release layout, and
its patch reader rejected all nine bad patches.

Digests of the release layout
=============================

A metal fix on release 1.1 starts from this layout, rebuilt from commit
1db2396, and the ECO stage checks the rebuilt start against these digests
before it applies a patch (eco/release-1.1.digests). The DEF is compared byte
for byte. The GDS writer of that commit stamps dates into the library and
structure headers, so the GDS is compared by the sha256 of its records with
those dates set to zero. Run 9, run 11 and a rebuild on 2026-12-23 gave the
same two values, while their raw GDS sha256 all differ.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - sha256
   * - fcx.def
     - ecc13936f569c57b944d31e007fb2e942baad34222b94da56d31e4ec9babd799
   * - fcx.gds (content, dates set to zero)
     - 8c92d09b5468afdd7c60bf8883d4452f76655f02c897c08fb513895a1ad6036c

Left unchecked
==============

* The kit's density rules were not run.
* The SRAM has a typical view only, so every figure on a path through an
  SRAM pin, the SRAM power and the IR drop are estimates.
* The IR drop rests on a bump model of 16 um pads fed at five points each.
* A fix that uses a spare flop was routed once on the stage, with no other
  net moved, but not signed off.
* The likely savings of the scan stitch and the margin rest on a model of
  run 7's hops, and no layout was built for them.
