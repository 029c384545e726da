===========
Release 1.3
===========

Release 1.3 is a respin of the release 1.2 function with new base layers,
made to recover standard-cell area and power on the same outline, bars and
function. Every saving is counted against run 15, the respin of the release
1.2 RTL before any recovery (8,523.96 um2 of standard cells, 66.77 mW of
workload power of which the SRAMs take 52.06 mW, 5,132 hold buffers). Run
24 recorded the figures of the layout, run 25 signed off the neutral patch
on it, and run 26, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of the release commit, decides the release.

Where the area and power went
=============================

Run 16 rebuilt run 15 from commit 9b0e8d4 in a clean clone and ran the
sign-off command's placement, parasitics, slack and power checks on it. The
layout came out with the same figures as run 15 (8,523.96 um2, 66.769 mW,
setup +55.7 ps, hold +12.1 ps, 49,230 placed cells). ``make
power-breakdown`` then summed the command's per-instance power
(``power/instances.tsv``) and the cells' areas by kind. The activity is that
of the bench run ``workload`` (full frames on both ports against credit,
33.4 us at the signed-off period, functional mode, TT). The sums matched
every figure of the command to the last digit it prints.

.. list-table::
   :header-rows: 1
   :widths: 34 11 13 11 11 11 9

   * - Row (run 16)
     - Cells
     - Area (um2)
     - Power (mW)
     - Clock
     - Sequential
     - Comb.
   * - Hold buffers on scan shift hops
     - 2,260
     - 169.9
     - 0.035
     - 0
     - 0
     - 0.035
   * - Other hold buffers
     - 2,872
     - 238.3
     - 0.341
     - 0
     - 0
     - 0.341
   * - Clock tree buffers and inverters
     - 706
     - 163.8
     - 4.083
     - 4.083
     - 0
     - 0
   * - Clock gates and muxes
     - 107
     - 65.8
     - 0.144
     - 0.144
     - 0
     - 0
   * - Registers outside the LOOKUP queues
     - 12,738
     - 4,663.2
     - 7.073
     - 0
     - 7.073
     - 0
   * - LOOKUP queues
     - 1,453
     - 317.2
     - 0.561
     - 0.016
     - 0.260
     - 0.285
   * - Other logic, spares and port buffers
     - 31,094
     - 2,905.8
     - 2.470
     - 0
     - 0
     - 2.470
   * - Standard cells
     - 49,230
     - 8,524.0
     - 14.707
     - 4.243
     - 7.332
     - 3.132

The hold buffers took 4.8% of the standard-cell area but only 2.6% of its
power, because a hold buffer switches only with its data. The power sat in
the clock tree (28%) and the registers (50%). Of the 13,352 registers, 62%
were behind a clock gate, and the other 5,076 drew 6.0 mW, nearly all at
their clock pins: 2.26 mW in the egress and 2.30 mW in the two receive
ports. Synthesis had found an enable on 4,026 of them, in 379 banks. The
largest were the egress frame queue (16 entries, 656 flops, at most
0.83 mW to save) and the frame fields of each slot of the slot managers
(RX_ID and SEQ_ID, length and end code, at most 0.56 mW together).

Before any change, the expected shares were these (estimates on run 16):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - Area
     - Standard-cell power
     - Hold-buffer share after
   * - Scan chains stitched by clock leaf
     - -164 um2 (1.9%)
     - -0.03 mW
     - 2.9%
   * - Hold repair that stops over-buffering
     - -111 um2 (1.3%)
     - -0.16 mW
     - 1.6%
   * - HB1xp67 and HB3xp67 for BUFx2 and BUFx4
     - -24 um2 (0.3%)
     - not estimated
     - 1.3%
   * - LOOKUP queues at 2 or 3 entries a port
     - -242 to -201 um2 (2.8 to 2.4%)
     - -0.38 to -0.31 mW
     - no change
   * - Clock gates on enabled banks
     - +62 um2 for all 236 banks of 8 flops or more
     - up to -4.07 mW for all, -1.39 mW for the three largest
     - no change

The hold-buffer changes alone could meet the area target, and only clock
gating could meet the power target.

The changes
===========

Hold margins
------------

The specification (section Hold margins) now derives the margin of each
stage from the error of its view of the wires against sign-off's extraction,
measured on run 16 and checked on run 24 (``make hold-margins``): 5 ps at
the ECO stage, which covers the gap of up to 3 ps between the flow's
extraction and sign-off's near the margin and a 2 ps reserve for a later
metal fix, 5 ps at global route, whose estimate is
unbiased within 0.2 ps, and 0 ps at the clock tree stage, whose placement
estimate has tails of 6 to 9 ps. The final need is what keeps every hold
endpoint at 5 ps on the flow's extraction.

Hold repair that ends where the final wires need it
---------------------------------------------------

Run 17 took those margins (0, 5 and 5 ps against 10, 10 and 5) and changed
nothing: 5,127 hold buffers against 5,132. The global route stage's log
showed why::

   [INFO RSZ-0046] Found 83 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1772 hold buffers.

The layout tool's hold repair pads, by default, every endpoint that meets
the margin narrowly, and every stage did so on its own estimate. That, and
not the estimates, is why the stages had placed 1.87 times the buffers that
the final wires call for. The flow now turns the padding off for every hold
repair (tools/README.rst). Run 18 placed 1,748 hold buffers, and sign-off
passed its slack checks with hold +2.4 ps at FF, the flow's own extraction
having read +5.1 ps.

Scan order by clock leaf
------------------------

The clock tree stage now stitches the chains again by clock leaf, right
after the tree and before any hold repair (``flow/scan_restitch.tcl``, see
the specification, section Scan plan). On the placement of run 15 the hops
that change leaf fell from 8,705 to 609, and with the repair of that time
the hold buffers on scan hops fell from 2,263 to 95. The restitch keeps each
domain run's last flop, so both lockup latches stay one level up their
trees, leaves the spare flops out, and takes out the 75 to 84 placement
buffers that drove only an old hop. The chain check runs on the clock tree
stage's design in CI too. Run 19 (both changes) placed 1,581 hold buffers.

In run 24 the restitch moved 11,703 scan inputs and left 615 hops that
change leaf, against 8,815 in the order by location. The hold report counts
9 hold buffers on scan shift hops, against 2,260 in run 16.

Hold cells
----------

A routed trial (runs/hold-cells.rst) packed HB1xp67 and HB3xp67 in dense
blocks, in an SRAM channel and in an ECO round with no router marker. The
first layout that took them off the weak-cell bar showed that placement's
port buffering then took HB1xp67 for an ordinary buffer (172 input and 278
output port buffers), so the bar stays and every hold repair lifts the two
RVT masters for its own run alone. Run 20 placed 889 hold buffers (0.80% of
the hold report's area, 8 on scan hops), with setup +79.9 ps and hold
+3.5 ps at sign-off, 8,126.8 um2 and 14.40 mW of standard-cell power.
``make hold-cell-trial`` passed again on the routed layout of run 20.

Clock gates
-----------

The egress frame queue now has a clock gate an entry, and each slot of both
slot managers one gate for its header fields and one for its end fields,
48 gates over 1,312 registers (see the specification, section Clocks and
modes). The locked testbench passes, coverage and the sign-off mutants are
as before, and the placed netlist is proved equal to the RTL. In run 21 the
standard-cell power fell from 14.40 to 12.68 mW. The write cache output
registers stay ungated, since the east port's budget counts from their
clock arrival.

LOOKUP queues
-------------

``make prove-lookup`` proves, without a depth limit, that port 0's LOOKUP
queue never holds more than 1 entry and port 1's never more than 2, with
both receive ports and the context pipeline in the proof and only the
interface's rules on the MAC stream assumed (see the specification, section
LOOKUP queue depths). The queues are cut to those depths.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Task
     - Engine
     - Result
     - Time
   * - Port 0 at most 1, both overflow assertions
     - PDR
     - proved
     - 2 s
   * - Port 1 at most 2, both overflow assertions
     - PDR
     - proved
     - 2 s
   * - Port 0 at most 0
     - PDR
     - fails at step 1035
     - 19 s
   * - Port 1 at most 1
     - PDR
     - fails at step 1043
     - 20 s
   * - Each queue full
     - PDR
     - port 0 after the sweep (step 1035), in traffic (step 1063) and as an
       fc2 reset stops the pipeline; port 1 only as the reset stops the
       pipeline (step 1043), and proved unreachable while ``fc2_up`` is set
     - 123 s
   * - ``fcx_ctx_queue`` against a FIFO, depths 1 to 3
     - PDR, SMT for covers
     - proved, covers at steps 3, 5 and 7
     - 1 s each
   * - The same on the queue mutant ``last_index.diff``
     - PDR
     - fails
     - a few seconds

One step is half an fc_clk cycle, and the sweep after reset alone takes
1,024 steps, so a bounded check from reset would have seen only empty
queues. The whole target took 1 min 37 s to 2 min 11 s on two cores. Port
1's second entry is needed only in the few fc_clk cycles between an
fc2_rst_n and the flush of the queues. In ordinary traffic port 1 holds at
most one LOOKUP, so no cover of its bound in ordinary traffic exists, and
the proof shows that it cannot.

The frozen outline
------------------

Run 22, the first whole sign-off with the clock gates, passed, but the
floorplan had derived the core from the smaller netlist and shrunk the die to
41,893 um2. The flow now takes the outline frozen at the RTL freeze as fixed
rows and sites, and the netlist of release 1.3 fills it to 52.0% at the start
of placement.

Figures
=======

Run 24 is ``make signoff-respin SIGNOFF_FLAGS=--record`` in the working
checkout at commit ee703ac with the LOOKUP queue change and document
changes not yet committed (the change is commit d499d24). It ended
``SIGNOFF PASS`` with 28 checks passed, and every own check and the hand-off
check passed::

   PASS  goals        6 of 6 items passed, 0 s
   figures: ... die_area_um2=42199 core_area_um2=40339 cell_area_um2=7751.9 ...
            power_mw=64.056 ... setup_slack_ns=0.039228 hold_slack_ns=0.003011 ...
            standard_cell_power_mw=11.992
   SIGNOFF PASS fcx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Target
     - Run 15
     - Release 1.2 (run 13)
     - Run 24
   * - Standard-cell area
     - at most 8,268.24 um2
     - 8,523.96 um2
     - 8,510 um2
     - 7,751.9 um2 (-9.1%)
   * - Standard-cell power (power less SRAMs)
     - at most 14.266 mW
     - 14.707 mW
     - about 14.67 mW
     - 11.992 mW (-18.5%)
   * - Hold buffers, hold report
     - at most 2.5%
     - 5,132, 4.67%
     - 5,506, 4.98%
     - 667, 0.61%
   * - Hold buffers on scan shift hops
     - at most 200
     - 2,263
     - not counted
     - 9
   * - Setup, worst at SS
     - at least 0
     - +55.7 ps
     - +52.1 ps
     - +39.2 ps
   * - Hold, worst at FF
     - at least 0
     - +12.1 ps
     - +9.5 ps
     - +3.0 ps
   * - Skew at SS, fc_clk / fc_clk2 / ring_clk / scan_clk
     - 80 ps
     - not recorded here
     - 30.4 / 22.3 / 3.1 / 65.2 ps
     - 29.6 / 16.0 / 4.8 / 59.0 ps
   * - Latest insertion at SS, fc_clk / fc_clk2
     - 350 ps
     - not recorded here
     - 310.3 / 300.5 ps
     - 327.5 / 344.2 ps
   * - Static IR drop
     - 3%
     - 1.95%
     - 1.95%
     - 1.95%
   * - SLVT share
     - 35%
     - not recorded here
     - 2.22%
     - 2.34%
   * - Placed cells
     - about 50,000 (estimate)
     - 49,230
     - 49,394
     - 41,891
   * - Die
     - frozen, 42,198.6 um2
     - 42,198.6 um2
     - 42,198.6 um2
     - 42,198.6 um2
   * - Payload, frame and R_RDY latency
     - 108.8 Gbit/s, 9 and 5 cycles
     - 132.8, 8, 2
     - 132.8, 8, 2
     - 132.8, 8, 2

The hold slack at FF is smaller than before because the repair no longer
pads: the flow's extraction reads +5.3 ps against the final margin of 5 ps,
and sign-off reads 2.3 ps less, within the 3 ps set aside. On run 24 the
gap at the endpoints within 5 ps of the margin was 1.0 ps at the median and
3.0 ps at most, against 0.4 and 1.4 ps on run 16, because the endpoints that
now end near the margin are SRAM write data inputs behind hold cells. The
specification sets 3 ps aside for it, which leaves the final margin at 5 ps
with nothing to spare. Setup fell
from +55.7 to +39.2 ps at SS. The worst path is now the carry of the 32-bit
frame counter in the fc_clk register bank (``u_regs_fc.frames[3]`` to
``frames[30]``), and a path from a receive port to the egress read bank
follows at +47.5 ps. The latest fc_clk2 arrival rose to 344.2 ps, 5.8 ps
under the limit, because its tree is balanced to fc_clk at the crossing
registers.

The placed cells fall to 41,891 against the estimate of about 50,000. The
hold buffers fell by 4,465, the LOOKUP queues by 1,102 cells (496 of them
flops), and synthesis counted 1,749 fewer cells once the gated banks lost
their hold multiplexers. Nothing was added or cut to reach a count. After the changes the standard cells divide as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Row (run 24)
     - Cells
     - Area (um2)
     - Power (mW)
     - Clock (mW)
   * - Hold buffers (9 on scan shift hops)
     - 667
     - 48.6
     - 0.092
     - 0
   * - Clock tree buffers and inverters
     - 687
     - 159.2
     - 3.516
     - 3.516
   * - Clock gates and muxes
     - 155
     - 93.9
     - 0.162
     - 0.162
   * - LOOKUP queues
     - 351
     - 64.9
     - 0.138
     - 0.001
   * - Standard cells
     - 41,891
     - 7,751.9
     - 11.992
     - 3.678

After the changes 9,107 of 12,856 registers are behind a clock gate. The
survey still finds 297 ungated banks with an enable (2,699 flops, at most
2.7 mW by its upper bound, which takes each bank's load rate as that of its
busiest bit). The largest are the write cache output register
``u_egress.wc_data``, which stays ungated because the east port's budget
counts from its clock arrival, and the skid register before it
(``skid_data_q``), 128 flops each and at most 0.16 mW each, then the frame,
discard and not-kept counters of ``u_regs_fc`` and the context data
register of ``u_regs_fc2`` (at most 0.08 mW each). All but the output
register were left as they are because the target is met, and they remain
candidates for a later release.

The release run
===============

Run 26 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit d3df483, with an empty home folder and ``build/`` a link to an empty
folder. It rebuilt the layout of run 24 byte for byte (final DEF, GDS and
netlist, and the patched DEF of the neutral patch), and its block sign-off
ended::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fcx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no locked
files beside it, and it passed in run 24 in the working checkout. The cell
report, the scan shift through all 8 chains, both four-state reset runs,
the hold report, the clock report, the hand-off and its check passed. The
sign-off of the neutral patch ended::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fcx-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

and the ECO stage's patch reader rejected every bad patch, and its mask
comparison found 8 of 42 layers changed by the neutral patch (M2 to M5 and
V1 to V4), no base layer, and gave every bad case its expected result. The
whole run took 48 minutes.

The digests of the final DEF and GDS stand in ``eco/release-1.3.digests``
for the start check of a later metal fix (``ECO_RELEASE=d3df483``). The
start check passed on run 26's files against them.

The routed layout is drawn in runs/fcx-routed.png, the spare clusters with
the two spares of the neutral patch in runs/fcx-spares-1.3.png, and the hold
report of run 26 is runs/hold-report.rst.

Neutral patch
=============

So that the next metal fix starts from this release, run 25 applied
``eco/neutral_pair_1.3.eco`` to the layout of run 24: two spare inverters of
cluster 25 in series before input A1 of ``_41681_``, on the way to
``u_ring_node.u_fc2_link.acc_wdata[22]``, with 1.19 ns of setup slack at SS
and 193 ps of hold slack at FF there. The ECO stage rerouted the four nets
of the patch and no other, added 12.2 um of wire, and
``signoff/fcx-eco.toml`` signed the patched layout off with the base layers,
placement, clock tree and supply masks frozen against run 24's.

Not checked
===========

* The SRAMs have a typical view only, so every figure through an SRAM pin,
  the SRAM power and the IR drop are estimates, and the drop rests on a
  model of 16 um pads fed at five points each.
* The kit's density rules were not run.
* The savings of the clock gates rest on one workload, the bench's
  ``workload`` run, and glitches are left out of the power.
* The LOOKUP proofs leave out a start inside a frame, whose outcome the
  interface leaves free until fc_rst_n. Without that rule port 1's queue
  overflows at depth 2, and it did at depth 8 too. They also leave out scan
  shift, after which all three resets must be asserted.
* The hold cells were routed in a trial and in this layout, but the LVT and
  SLVT flavours were not, and stay barred.
* The margins were measured at FF only, where hold binds, on one layout.
* No fault count was run. The scan chains are checked by the scan shift
  simulation and by the chain check, not by ATPG.
