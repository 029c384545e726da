===========================
Okeechobee-FCX integration
===========================

The controller places four copies of ``fcx`` as hard macros, one for each
port pair. Every copy is the same flat ASAP7 layout, a die of 288.360 x
146.340 um with ten ``fakeram_256x128`` SRAMs in a row along its south edge
and the logic in the band above them. The derivative ``fcxw`` has the same
die and pins with six SRAMs (see The derivative fcxw), and the compact
derivative ``fcxc`` is ``fcx``'s netlist in a smaller die (see The compact
derivative fcxc). This guide is written for you as the owner of the
controller's top level.

Coordinates are in um from the lower-left corner of the block as drawn in
its LEF (orientation N). The outline, floorplan, pins, budgets and hand-off
views are those of release 1.8, which lays out the mended RTL of every level
again with release 1.4's floorplan and pins. Each layout figure names the
run that measured it. Figures marked run 33 come from release 1.4's layout
(runs/release-1.4.rst), figures marked run 24 from release 1.3's and run 7
from release 1.0's, and release 1.8's own figures are in its record
(runs/release-1.8.rst).
Releases 1.1 and 1.2 keep the floorplan, pins and clock trees of run 7, and
their run records give their own figures.

The derivative fcxw
===================

Release 1.5 adds ``fcxw``, a derivative for a controller whose memory
library offers a 256 x 256 SRAM. Its frame buffer is four
``fakeram7_256x256`` in place of eight ``fakeram_256x128``, and the context
store stays two ``fakeram_256x128``. Everything you connect is the same as
for ``fcx`` at the base grade: the die and its outline, every pin's place
and layer (the derivative takes ``fcx``'s pins from their plan, and ``make
check-pins LEVEL=fcxw`` compares them), the clocks, modes, resets, port
budgets, scan chains' ports and the bumps. The derivative has the base grade
alone. Its hand-off views are written to ``build/fcxw/handoff/`` by ``make
handoff LEVEL=fcxw``, with the same files as the table below, the
constraints of the base grade only.

Both levels carry the same cell name, ``fcx``, because the top module is
the same. Never place the two on one die: a library or netlist that holds
both cannot tell them apart. Choose one level for a controller and take all
of its views from that level's folder.

What differs at the pins is timing and power. The derivative's clock
arrivals, hold figures and power are its own (runs/release-1.6.rst), and its
SRAM power for the drop analysis is 5.0 mW for each wide SRAM. From release
1.6 its delivered payload in the workload run is 132.89 Gbit/s, as
``fcx``'s 132.80, so the two levels serve the same traffic. Release 1.5's
``fcxw`` delivered 119.86 Gbit/s.

The compact derivative fcxc
===========================

Release 1.7 adds ``fcxc`` for a controller whose slot for the block is
259.200 x 129.600 um. It is ``fcx``'s function and synthesized netlist, with
the same SRAMs, clocks, modes, resets, port budgets and both speed grades,
laid out again in the smaller die. What you connect differs from ``fcx`` in
the die, the pin positions and the bumps. Its hand-off views are written to
``build/fcxc/handoff/`` by ``make handoff LEVEL=fcxc``, with the same files
as the table below at both grades, and its LEF has the slot's size.

``fcxc``, ``fcx`` and ``fcxw`` carry one cell name, ``fcx``, and the same
ports. Never place two of them on one die, and take every view of a
controller's copies from one level's folder.

Every interface keeps its edge and ``fcx``'s order of pins along that edge,
so the routes above the block keep their order. The positions are those of
``flow/fcxc_pins.txt``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Position in fcxc
   * - West
     - 154
     - M4, y 88.332 to 128.412 um, ``fcx``'s runs of 0.096 um kept and its
       wider steps shrunk
   * - East
     - 210
     - M4, y 88.332 to 108.396 um, as in ``fcx``
   * - North
     - 68
     - M5, x 129.132 to 195.564 um, fc_clk at 129.132 and fc_clk2 at
       130.092 um
   * - South
     - 41
     - M5, the ring pins, ring_clk and the resets at x 49.260 to 51.276 um,
       the scan ports at x 205.116 to 212.172 um

Each rail of ``fcxc`` has 18 bumps on the M9 straps (``signoff/fcxc.bumps.toml``),
``fcx``'s columns without those that fall outside the slot, in rows moved
so that the top one stands in the band.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Bump array of fcxc
     - VDD
     - VSS
   * - Columns (x, um)
     - 9.36 to 225.36, 6 columns
     - 27.76 to 243.76, 6 columns
   * - Rows (y of the pad centre, um)
     - 36, 72, 108
     - 36, 72, 108

Run 43 read 1.93% on VDD and 1.82% on VSS at the base grade, and run 44
2.07% and 1.97% at the fast grade (runs/release-1.7.rst), against the same
block share of 3%.

Hand-off views
==============

``make handoff`` writes every view from the routed layout into
``build/fcx/handoff/``, and builds the layout first if it is missing.
``make signoff`` runs it on each level's own final layout. A
release built by a metal fix hands over the patched layout instead
(``FINAL_DIR`` set to the ECO stage's ``metal_eco/`` folder), as release
1.2 did on release 1.1's base layers.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - File
     - Contents
     - Make target
   * - ``fcx.gds``
     - Merged GDS of the routed block with the kit's cell layouts. The kit
       has no layout for ``fakeram_256x128``, so its ten instances stay LEF
       abstracts in this file.
     - ``handoff`` (from ``gds``)
   * - ``fcx.lef``
     - Abstract with the pins, the VDD and VSS straps on M9, and every
       layer that the block uses (M1 to M9) blocked over the whole die
     - ``handoff``
   * - ``fcx_ss.lib``, ``fcx_tt.lib``, ``fcx_ff.lib``
     - Timing views of functional mode, one corner each
     - ``handoff``
   * - ``fcx.v``
     - Routed netlist with the scan chains, clock trees and hold buffers
     - ``handoff``
   * - ``fcx.spef``
     - Parasitics extracted from the routed layout
     - ``handoff``
   * - ``fcx_scan_chains.txt``
     - The scan chains in shift order, one flop or lockup latch a line with
       its chain and domain, as the clock tree stage stitched them
     - ``handoff``
   * - ``fcx_GRADE_MODE_CORNER.sdc``, for example ``fcx_base_func_ss.sdc``
       and ``fcx_fast_shift_ff.sdc``, twelve files
     - The constraints of each speed grade (base, fast) and mode as the
       timer writes them from the routed session of each corner. Port
       delays are resolved to numbers, so the files need nothing outside
       themselves. Use the files of the grade that you time, and each
       corner's file at that corner, because each port budget counts from
       the register nearest that corner's mean clock arrival, which is not
       the same register at every corner.
     - ``handoff``
   * - ``hold.csv``, ``hold_report.rst``
     - Hold report. Worst hold slack of each path class (each clock within
       its domain, fc_clk to fc_clk2 and back, SRAM pins, ring
       synchronizers, the ports of each interface, scan shift) at each corner,
       endpoints below 0, the hold buffers of each class with their area and
       share of cell area, and the shift hold buffers in each SRAM channel,
       each gap between pairs and the logic band
     - ``hold-report``, which ``handoff`` runs
   * - ``fcx_sdc_check.csv``
     - Worst setup and hold slack at both grades, at SS and FF in both
       modes, with the project's constraints and with the handed-over files
     - ``handoff-check``, which ``handoff`` runs

Each Liberty view is written in a session of its own with only that
corner's libraries loaded, from that corner's functional constraints of the
base grade without their driving cells, because your own cells drive the
ports. The views serve both grades: their arcs and checks do not depend on
the grade, which changes only the periods, the uncertainties and the bounds
on the asynchronous paths that your own constraints set.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - View
     - Corner
     - Supply
     - Temperature
   * - ``fcx_ss.lib``
     - SS
     - 0.63 V
     - 100 C
   * - ``fcx_tt.lib``
     - TT
     - 0.70 V
     - 25 C
   * - ``fcx_ff.lib``
     - FF
     - 0.77 V
     - 0 C

``make handoff`` ends with ``make handoff-check``. It reads the written
constraints with the netlist and SPEF in a session that has no access to
the sign-off installation, and compares the worst setup and hold slack with
those of the project's own constraints at both grades, at SS and FF in both
modes. The check
fails when any of them differs by more than 1 ps. The TT corner is not
compared.

Timing at the ports
===================

Every interface is timed against one clock, and its budget is the part of
the period that the block leaves to your logic and wires outside it. The
same budget applies to inputs and outputs and at both speed grades, because
the wire and logic outside the block do not get faster with the clock. The
block's own share at the fast grade is therefore smaller by the whole
difference in period (specification, section Speed grades). Budgets count
from the mean clock arrival at the block's registers, and the minimum input
and output delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Ports
     - Edge
     - Clock
     - Budget
   * - ``rx0_*``, ``rx1_*``
     - West
     - fc_clk
     - 380 ps
   * - ``wc_*``
     - East
     - fc_clk
     - 470 ps
   * - ``evt_*``
     - North
     - fc_clk2
     - 750 ps
   * - ``ring_in_*``, ``ring_out_*``
     - South
     - ring_clk
     - 4 ns
   * - ``scan_clk``, ``scan_in``, ``scan_out``
     - South
     - fc_clk
     - 188 ps, only to keep the chain ends timed

The block was closed with every input driven by a ``BUFx2_ASAP7_75t_R`` and
every output loaded with 3 fF. Drive the inputs at least that strongly, and
place a buffer of your own near an output whose wire is long. The wire from
the east edge to the write cache lies in the top and within the 470 ps of
that edge.

Shift mode
----------

The Liberty views model functional mode only. For shift mode you have two
choices:

* Time the block flat from ``fcx.v`` and ``fcx.spef`` with
  the ``fcx_GRADE_shift`` file of each corner read at the top. This is the
  complete check.
* Treat the scan ports by their shift budgets. In shift mode scan_clk runs
  at 100 MHz, and every port, ``scan_in`` and ``scan_out`` included, has a
  budget of 2 ns against it.

In functional mode you must hold ``scan_mode`` and ``scan_en`` at 0, as
the Liberty views and the ``fcx_GRADE_func`` files assume.

Pins
====

Pins are placed by script, one interface to an edge, each interface's pins
near the registers that they serve, so a respin can move them along their
edge. The positions below are pin centres read from the routed layout of run
33, and ``fcx.lef`` gives the exact shapes. The west and east pins stand above y = 88.32 um, clear of
the SRAM row and its halo, because the SRAMs block M1 to M4. The pitch is
the distance between neighbouring pin centres, and 0.096 um is two routing
tracks of M4 or M5.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 8 24 20

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
     - Pitch (um)
   * - West
     - ``rx0_*``, ``rx1_*``, interleaved
     - 154
     - M4
     - y 88.332 to 131.628
     - 0.096 at least, 0.28 mean
   * - East
     - ``wc_*``
     - 210
     - M4
     - y 88.332 to 108.396
     - 0.096
   * - North
     - ``evt_*``
     - 66
     - M5
     - x 146.700 to 210.156
     - 0.096 at least, 0.98 mean
   * - North
     - ``fc_clk``, ``fc_clk2``
     - 2
     - M5
     - x 143.724 and 144.684
     - 0.96
   * - South
     - ``ring_*``, ``ring_clk``, ``fc_rst_n``, ``fc2_rst_n``,
       ``ring_rst_n``
     - 22
     - M5
     - x 59.052 to 61.068
     - 0.096
   * - South
     - ``scan_*``
     - 19
     - M5
     - x 226.956 to 241.356
     - 0.096 at least

The ring pins stand in the gap between the first two SRAM pairs from the
west, and the scan pins in the gap between the last two. The scan pins form
two groups: ``scan_clk``, ``scan_mode``, ``scan_out[7:0]`` and ``scan_en``
at x 226.956 to 227.916, and ``scan_in[7:0]`` at x 240.108 to 241.356.

Clocks
======

You must deliver fc_clk and fc_clk2 from one PLL, with every rising edge of
fc_clk2 on a rising edge of fc_clk at the two clock pins. The block times
the paths between the two clocks as synchronous, so any skew between them
at the pins comes straight off those paths. ring_clk is asynchronous to
both. scan_clk is used in shift mode only.

Inside the block each clock tree runs from its pin to the clock pins of the
registers, latches and SRAMs. Give your tree builder this insertion at each
clock pin, so that your registers that exchange data with the block see the
same arrival as the block's own registers. The port budgets count from the
mean arrival, which lies between the earliest and latest figures below.
The figures are late rising
arrivals with extracted parasitics, from the clock report of run 33. scan_clk
is measured in shift mode across all three trees that it drives through the
clock muxes.

.. list-table::
   :header-rows: 1
   :widths: 24 12 20 20 24

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - fc_clk
     - SS
     - 271.5
     - 310.5
     - 39.0
   * - fc_clk
     - TT
     - 205.0
     - 235.1
     - 30.0
   * - fc_clk
     - FF
     - 168.4
     - 193.8
     - 25.5
   * - fc_clk2
     - SS
     - 269.0
     - 287.2
     - 18.2
   * - fc_clk2
     - TT
     - 201.7
     - 216.2
     - 14.6
   * - fc_clk2
     - FF
     - 161.2
     - 176.9
     - 15.7
   * - ring_clk
     - SS
     - 288.4
     - 295.3
     - 6.9
   * - ring_clk
     - TT
     - 202.1
     - 218.6
     - 16.6
   * - ring_clk
     - FF
     - 155.3
     - 175.9
     - 20.6
   * - scan_clk (shift)
     - SS
     - 339.4
     - 381.1
     - 41.7
   * - scan_clk (shift)
     - TT
     - 263.3
     - 296.7
     - 33.5
   * - scan_clk (shift)
     - FF
     - 212.0
     - 247.6
     - 35.6

Routing and power
=================

The block is a hard macro. Its signals route on M1 to M7 (run 7 used M2 to
M7), and M8 and M9 carry only the VDD and VSS straps. You must route no
signal over the block, and connect to its pins at the edges only. The LEF
blocks every layer from M1 to M9 over the whole die, so a router that reads
it keeps off the block.

The supplies are VDD and VSS. Each net has 13 straps on M9, 1.6 um wide and
21.6 um apart, running south to north from y 2.151 to 144.189. The VDD
straps are centred at x 9.36 + 21.6 k and the VSS straps at x 6.16 + 21.6 k
(k = 0 to 12). These straps are the supply pins of the LEF.

The grid is fed from a bump array on the M9 straps. Your package must give
each copy bumps at these places, because the static drop was signed off
with them as the only sources.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Bump array
     - VDD
     - VSS
   * - Columns (x, um)
     - 9.36 to 268.56, 7 columns
     - 27.76 to 243.76, 6 columns
   * - Rows (y of the pad centre, um)
     - 20, 56, 92, 128
     - 20, 56, 92, 128
   * - Pitch
     - 43.2 um west to east, 36 um south to north
     - 43.2 um west to east, 36 um south to north
   * - Bumps
     - 28
     - 24
   * - Pad
     - 16 um, centred on one M9 strap
     - 16 um, centred on one M9 strap

The VDD and VSS columns are offset by 18.4 um. Sign-off models each pad as
five feed points 4 um apart along its strap.

The block's share of the static drop is 3% of the supply on each rail,
21 mV at the TT corner's 0.70 V, counted from these bumps. The drop from
your supply to the bumps belongs to the top and adds to the block's.
Budget your own drop on each rail as the chip's limit less 3%. Run 24 read
1.95% (13.6 mV) at 64.1 mW of workload power, and run 7 had read 1.95% on
VSS and 1.65% on VDD at 66.7 mW. Plan with the full 3% all the same, because that figure is an
estimate (see `Estimates`_).

Resets
======

Each reset is active low and asserted asynchronously, and each domain
releases its own through a synchronizer. Every reset must stay low for at
least 50 ns. The resets can be asserted and released in any order.

All three functional clocks must run through every reset. Every flop other
than the reset synchronizers is reset synchronously, and the minimum length
counts edges of the domains that observe the reset as well as edges of its
own clock.

.. list-table::
   :header-rows: 1
   :widths: 18 16 30 18 18

   * - Reset
     - Own clock
     - Observed by
     - Longest chain
     - Minimum length
   * - ``fc_rst_n``
     - fc_clk
     - fc_clk2, ring_clk
     - 41.9 ns
     - 50 ns
   * - ``fc2_rst_n``
     - fc_clk2
     - fc_clk, ring_clk
     - 43.8 ns
     - 50 ns
   * - ``ring_rst_n``
     - ring_clk
     - fc_clk, fc_clk2
     - 27.5 ns
     - 50 ns

The chain lengths are derived in the specification (section Minimum
length). Hold ``scan_mode`` and ``scan_en`` at 0 during every reset.

Scan
====

Every flop except the two of each reset synchronizer is on one of 8 scan
chains, from ``scan_in[i]`` to ``scan_out[i]``. The chains are ordered by
domain (ring_clk, fc_clk2, fc_clk), and only chains 0 and 1 change domain.
A lockup latch (``DLLx1_ASAP7_75t_R``) sits at each change, clocked by the
launching domain's tree. It adds no shift cycle.

The flow stitches the chains twice. After the first global placement they
are stitched by location, in serpentine bands 10 um high, so that placement
sees the scan wires. Once the clock trees are built, and before any hold
repair, the clock tree stage stitches each domain again by clock leaf. The
leaves are visited in a serpentine of 20 um bands by their centres, and the
flops of each leaf in a serpentine of 5 um bands. Neighbours in a chain then
share a leaf nearly everywhere, so the shift hops need few hold buffers. The
cut into chains, the lockup latches and the flops that feed them are kept
from the first stitch. The stage writes the final order to
``build/fcx/cts/chains.txt``, one line for each flop or latch with its chain
and domain, and the later stages do not change it. The hand-off carries it as
``fcx_scan_chains.txt``.

Release 1.2 is a metal fix of a layout that was stitched by location alone,
so its chains keep that order (1,667 or 1,668 flops a chain, 13,338 in all).

To shift, set ``scan_mode`` and ``scan_en`` to 1 and run scan_clk at
100 MHz. The clock muxes then select scan_clk, and the shift constraints
assume that you hold the functional clock inputs still. ASAP7's scan flop has
only an inverted output, so a chain with an odd number of flops delivers
its data inverted at ``scan_out``. After shifting, assert all three resets
with ``scan_mode`` and ``scan_en`` at 0, because the contents of every flop
and SRAM are undefined.

Capture hold is timed on every scan flop, the first stages of the
synchronizers included, because in capture every domain runs on scan_clk and
the paths into those first stages are synchronous. The shift constraints
time it through the scan flops' D checks, since no session holds
``scan_en`` at 0 on scan_clk. Your patterns therefore need no mask on the
first stages' captured bits. Release 1.1 had taken hold off those D pins, so
capture into them was untimed there, and on a release 1.1 part you must mask
the captured bits of every ``*sync_meta*`` flop.

Release 1.2 has six flops outside the chains, in spare cells that its metal
fix uses: ``spare_3_31`` and ``spare_3_32`` (CREDIT_OVERRUN_0 and 1),
``spare_25_31`` and ``spare_25_32`` (bits 16 and 17 of the fc_clk
handshake's write data) and ``spare_24_31`` and ``spare_24_32`` (the same
bits on the ring_clk side). On a release 1.2 part, model them as non-scan
flops that hold an unknown value, and mask
``u_ring_node.u_fc_link.ack_rdata[16]`` and ``ack_rdata[17]`` wherever they
capture from them. Release 1.3 builds these bits from its own logic, so all
its flops but the reset synchronizers are on the chains.

The chains of release 1.4 below come from the chain listing of run 33 and
agree with the chains traced from its final netlist by the scan shift check
(12,908 scan flops in all, 640 hops that change clock leaf).

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 18 18

   * - Chain
     - Flops
     - Domains, from ``scan_in``
     - Lockup latch
     - Inverted at ``scan_out``
   * - 0
     - 1,613
     - 293 ring_clk, 1,320 fc_clk2
     - ``scan_lockup_0_0``
     - no
   * - 1
     - 1,613
     - 1,478 fc_clk2, 135 fc_clk
     - ``scan_lockup_1_1``
     - no
   * - 2 and 3
     - 1,613
     - fc_clk
     - none
     - no
   * - 4 to 7
     - 1,614
     - fc_clk
     - none
     - no

Estimates
=========

The kit's ``fakeram_256x128`` has a typical Liberty view only, and it is
used at every corner. These figures rest on it and are estimates:

* Every path that starts or ends at an SRAM pin, in setup and hold at every
  corner, including the SRAM pin class of the hold report.
* The 10% early and late derate on the SRAMs, which stands in for their
  missing corners and doubles the 5% of the cells.
* The power of the SRAMs, which the specification sets at 2.5 mW each at
  full load. The 64.2 mW of run 33 at the base grade and 67.9 mW at the fast
  grade therefore are estimates too.
* The static drop, which follows from that power.

What was not checked
====================

The kit's density rules were not run on the block. Flat timing of shift
mode across the top level is left to you, since no view covers it. The
timing views leave out the path exceptions that have ``-through`` or
``-to`` (the timer warns of this when it writes them), so a view can be
tighter than the block's own timing on those paths.
