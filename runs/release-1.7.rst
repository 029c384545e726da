===========
Release 1.7
===========

Release 1.7 adds the compact derivative ``fcxc``: ``fcx``'s function, RTL,
synthesized netlist (release 1.4's, sha256 3dfba993), SRAMs, clocks, modes
and port budgets, laid out again in the level above's slot of 259.200 x
129.600 um and signed off at both speed grades on one layout. ``fcx`` stays
release 1.4 and ``fcxw`` release 1.6, byte for byte. The specification
derives the slot (section Derivative fcxc) before the first placement, and
this record compares that derivation with the layout. Run 43 builds the
first layout and signs it off at the base grade, run 44 signs it off at both
grades with ``--record``, and run 45, ``make signoff`` with the release bars
from a clean checkout, decides the release. Release 1.7 is commit 2bbc6f7.
Later commits record the start of a metal fix of ``fcxc`` and change make
targets, CI's order and documents, and no layout.

First layout
============

The first candidate was ``fcx``'s plan in the slot: the same row of five
face-to-face pairs along the south edge, clocks at the north centre,
ingress west, the context pipeline over the context pair and the egress
east, with the pins spaced again in ``fcx``'s order and a placement target
of 0.60. It placed, routed and closed at the fast grade on the first run,
so no trial followed, and no failing run called for ``make slack-causes``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (run 43, fast grade)
     - fc_clk
     - fc_clk2
   * - Placement, wires estimated (``make place-gate``)
     - +53.9 ps
     - +110.5 ps
   * - Global route, after repair
     - +21.7 ps (worst of both)
     -
   * - After the routed ECO stage
     - +29.9 ps (worst of both)
     -
   * - Sign-off, fast grade (run 44)
     - +12.8 ps
     - +69.0 ps
   * - Sign-off, base grade (run 43)
     - +95.8 ps
     - +149.4 ps

Both clocks lose about 41 ps from placement to the fast grade's sign-off,
against 59.5 ps on ``fcx``, so ``fcxc``'s placement gates are 42 ps on each
clock (``flow/fcxc.mk``). ``fcx``'s gate of 60 ps would have rejected this
placement, whose sign-off passes. The gates rest on this one layout.

Run 43 ended ``SIGNOFF FAIL`` on the record check alone, because
``runs/signoff.csv`` had no row for the new level. Run 44 signed the same
layout off with ``--record`` at both grades.

Derivation against the layout
=============================

Density
-------

``make density-picture`` sums the cells by region on the placed design, and
the same script was run on the final layout (taps counted, fill not).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Region
     - Expected at the end
     - Placed (run 43)
     - Final (run 43)
   * - North band
     - 0.53 to 0.58
     - 0.510
     - 0.523
   * - Channels 0 to 4
     - as ``fcx`` (0.15 to 0.44)
     - 0.28, 0.60, 0.52, 0.49, 0.41
     - 0.29, 0.62, 0.53, 0.52, 0.42
   * - Gaps 0 to 3
     - up to 0.6
     - 0.50, 0.34, 0.37, 0.58
     - 0.52, 0.33, 0.37, 0.59

The band is as derived. The logic that ``fcx`` spread into its wider gaps
went partly into the channels instead, so channels 1 to 3 are 0.1 to 0.2
denser than in ``fcx``. The hold buffers at the SRAM pins still fit there:
500 of them against ``fcx``'s 478, with hold met at every corner, and the
router ended with no markers. The partial blockage that the specification
held in reserve was therefore not set. In the gaps, which the slot narrows
to 7.2 um beside the halos, the final layout holds 0 to 14 hold buffers,
234 to 437 buffers and inverters and 126 spare cells (three clusters) each,
against 1 to 24, 300 to 614 and 126 in ``fcx``'s gaps.

Spare cells
-----------

The spare clusters are placed again for the slot by the same grid of about
30 um over the band and the gaps: 9 x 2 clusters in the band and 3 in each
gap, 30 clusters against ``fcx``'s 32. That is 1,110 spare cells and 152.7
um\ :sup:`2`, 2.09% of the standard-cell area, against ``fcx``'s 2.22%, with
the same mix in each cluster. Every register outside the channels lies
within 22.3 um of a cluster (limit 25 um). A grid that gave 32 clusters
does not exist for the slot: a pitch that splits the band into ten columns
also splits each gap into four rows, 36 clusters and 2.5%.

Routing
-------

The global route left no routing cell over capacity. The context pair's
channel is the most used (mean 80%, 653 cells over 90%), as the M6 count
over the row predicted for the middle of the row, and the router ended with
0 markers. Wire length fell from 502,735 um to 471,397 um with the shorter
band.

Pins
----

The pin check passes: every edge keeps ``fcx``'s order and layers, and every
west and east pin stands beside the band. The west pins span 88.33 to 128.41
um and the east pins 88.33 to 108.40 um, as derived.

Supply drop
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Rail
     - fcx, base
     - fcxc predicted
     - fcxc, base (run 43)
     - fcxc, fast (run 44)
   * - VDD (28 and 18 bumps)
     - 1.50%
     - 2.33%
     - 1.93%
     - 2.07%
   * - VSS (24 and 18 bumps)
     - 1.95%
     - 2.6%
     - 1.82%
     - 1.97%

The prediction scaled ``fcx``'s drop by the current a bump carries. The
measured drop is below it on both rails, by 0.4% on VDD and 0.8% on VSS,
because the worst point is set by the distance to a bump column at the east
end of the SRAM row more than by the bump count. In ``fcx`` the worst VSS
point, an SRAM of the last pair at x 277.6 um, stood 34 um east of the last
VSS column (243.76 um). In the slot that column stands 13 um from the
core's east edge, and the worst VSS point moves to a clock buffer in the
channel of the second pair (x 73.3, y 56.2 um). VDD loses its seventh column
at 268.56 um, which falls outside the slot, so its worst point lies on the
last pair (x 231.7 um, at the top of the row), 27 um from the east edge and
east of its last column at 225.36 um, and VDD becomes the worse rail. With
the top row of bumps in the band (y 108 um), no band point is the worst of
either rail. Both grades stay within 3%.

Figures against release 1.4
===========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - fcx, release 1.4 (run 33)
     - fcxc (runs 43 and 44)
   * - Die
     - 288.360 x 146.340 um, 42,198.6 um\ :sup:`2`
     - 259.200 x 129.600 um, 33,592.3 um\ :sup:`2`
   * - Setup at SS, fast grade
     - +46.8 ps
     - +12.8 ps (fc_clk), +69.0 ps (fc_clk2)
   * - Setup at SS, base grade
     - +129.8 ps
     - +95.8 ps
   * - Hold, worst of both modes at FF
     - +3.6 ps
     - +3.9 ps (shift mode)
   * - Standard-cell area (goal 8,110 um\ :sup:`2`)
     - 7,770.8 um\ :sup:`2`
     - 7,746.9 um\ :sup:`2`
   * - Utilization of the core, final
     - 52.1% at the start
     - 65.8% at the start, 68.9% final (ceiling 70%)
   * - Standard-cell power, base grade (goal 12.789 mW)
     - 12.180 mW
     - 12.161 mW
   * - Static IR drop, base and fast grade
     - 1.95%, 2.06%
     - 1.93%, 2.07%
   * - SLVT share
     - 4.91%
     - 3.90%
   * - Clock skew and latest insertion at SS, fc_clk
     - 39.0 ps, 310.5 ps
     - 42.5 ps, 320.4 ps
   * - Clock skew and latest insertion at SS, fc_clk2
     - 18.2 ps, 287.2 ps
     - 15.6 ps, 298.2 ps
   * - Hold buffers, share of cell area, on scan shift hops
     - 932, 0.80%, 6
     - 861, 0.82%, 15
   * - Wire length
     - 502,735 um
     - 471,397 um

The fast grade's setup margin falls from +46.8 to +12.8 ps. The band is
shorter but the logic is denser, so repair had less room to size cells up.
Insertion on fc_clk rises by 10 ps to 320.4 ps and keeps 29.6 ps under the
350 ps limit, more than the 20 ps that the plan keeps.

Own checks
==========

On run 43's layout ``make checks LEVEL=fcxc`` passed: the cell report (SLVT
3.90%, utilization 68.86%), scan shift through all 8 chains, the four-state
reset runs on the synthesized and final netlists, the hold report (every
class at every corner, 861 buffers, 15 on scan hops) and the clock report.
``make hold-margins LEVEL=fcxc`` measured the flow's extraction against
sign-off's at FF below 20 ps of slack: the routed flow reads at most 5.6 ps
more than sign-off (0.999 quantile), within ``fcx``'s final margin of 6 ps,
and the global route up to 16.5 ps more, as in ``fcx``.

Release run
===========

Run 45 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 2bbc6f7 with an empty home folder. ``make signoff`` now runs the
levels in two lanes of eight CPUs, ``fcx`` with its metal patch in one and
``fcxw`` and then ``fcxc`` in the other, so the three levels took 105
minutes, against the 123 minutes of release 1.6's two levels in a row.

.. code-block:: text

   [fcxw fcxc] SIGNOFF PASS fcxw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   [fcx] SIGNOFF PASS fcx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   [fcx] SIGNOFF PASS fcx-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   [fcxw fcxc] SIGNOFF PASS fcxc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   [fcxw fcxc] SIGNOFF PASS fcxc-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   [fcx] SIGNOFF PASS fcx-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   [fcx] SIGNOFF PASS fcx-eco-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: every level passed its targets

``fcx``'s layout matched ``eco/release-1.4.digests``, ``fcxw``'s DEF that
of release 1.6, and ``fcxc``'s DEF and GDS those of run 43, which
``eco/fcxc-1.7.digests`` holds. Every own check and the hand-off check passed
on every level, ``fcxc``'s at both grades. The lock check was not
applicable, because the clone stood apart from the locked files. ``signoff
lock`` passes in the working checkout, and CI runs the check.

``make metal-eco-start-bad LEVEL=fcxc`` built commit 2bbc6f7's layout again
in a clean extraction, matched the digests and rejected the seven bad starts.
No metal patch of ``fcxc`` was made.

CI
==

``fcxc``'s flow, floorplan, pin and outline checks joined ``make test``. The
first dry run, of commit 55cf935 with them run beside the other checks,
passed in 1,628 s, 12 s above the 1,516 to 1,616 s of release 1.6's dry
runs. Commit 40a49eb split ``make test`` into two lanes of CPUs, ``fcx``'s
checks on CPUs 0-7 and the derivatives' on CPUs 8-14, and passed in 1,375 s,
but its second lane ran 23 minutes against the first's 17. Commit a385085
moved ``fcxc``'s checks onto three of the first lane's CPUs and started
``fcxw``'s checks at once beside its proofs, and passed in 1,038 s (17.3
minutes) from a clean clone with an empty home folder, within the aim of 20
minutes for the first time.

What was not checked
====================

The SRAMs have typical views only, so their timing, power and drop are
estimates. Power rests on one workload. The density rules were not run, and
there is no fault count. The placement gates rest on one layout. The
channels hold more logic than the specification expected, and that was
judged on the hold result, not on a second placement with a blockage.
