========================
Hold cells in the layout
========================

Hold repair in the Okeechobee-FCX layout flow inserts BUFx2 and BUFx4
(RVT in the baseline routed layout: 3,601 BUFx2_ASAP7_75t_R and 1,153
BUFx4_ASAP7_75t_R at the detailed route stage). The kit's hold cells
HB1xp67 and HB3xp67 give more delay for less area, but the weak-cell
pattern ``*xp*_ASAP7*`` in LAYOUT_DONT_USE bars them with every other
``xp`` cell. That pattern was set for pin access, which Liberty does not
show. This record compares the cells in Liberty and LEF, then packs the
hold cells into a routed copy of the layout as hold repair would and
routes them as the flow does. Both checks pass, so the RVT flavours of the
two cells are let through for hold repair (see Change).

You can repeat everything with ``make hold-cell-trial`` and
``make hold-cell-trial-bad``. The trial reads ``$(FLOW_BUILD)/detail_route/detail_route.odb``
unless you give HOLD_TRIAL_BASE, copies it, and writes everything to
``build/hold_cell_trial``.

Liberty and LEF
===============

``scripts/hold_cell_trial/liberty.py`` reads the INVBUF files of the
flow's SLOW_LIBS, TYPICAL_LIBS and FAST_LIBS (SS 0.63 V 100 C, TT 0.70 V
25 C, FF 0.77 V 0 C) and writes ``build/hold_cell_trial/liberty.csv``.
Delays are interpolated at 20 ps input transition and 1.44 fF load, which
is about one flop input with a few microns of wire. Delay per area uses the
smaller of rise and fall, because that bounds what the cell adds to a hold
path.

.. list-table:: Size, pins and limits
   :header-rows: 1

   * - Cell
     - Sites
     - Area (um2)
     - Input cap SS / TT / FF (fF)
     - Max cap (fF)
     - Max transition (ps)
   * - HB1xp67 R
     - 4
     - 0.0583
     - 0.303 / 0.317 / 0.338
     - 23.04
     - 320
   * - HB1xp67 L
     - 4
     - 0.0583
     - 0.310 / 0.325 / 0.348
     - 23.04
     - 320
   * - HB1xp67 SL
     - 4
     - 0.0583
     - 0.317 / 0.333 / 0.357
     - 23.04
     - 320
   * - BUFx2 R
     - 5
     - 0.0729
     - 0.506 / 0.534 / 0.577
     - 92.16
     - 320
   * - BUFx2 L
     - 5
     - 0.0729
     - 0.520 / 0.550 / 0.596
     - 92.16
     - 320
   * - BUFx2 SL
     - 5
     - 0.0729
     - 0.533 / 0.566 / 0.616
     - 92.16
     - 320
   * - HB3xp67 R
     - 6
     - 0.0875
     - 0.568 / 0.601 / 0.661
     - 23.04
     - 320
   * - HB3xp67 L
     - 6
     - 0.0875
     - 0.593 / 0.630 / 0.695
     - 23.04
     - 320
   * - HB3xp67 SL
     - 6
     - 0.0875
     - 0.618 / 0.659 / 0.731
     - 23.04
     - 320
   * - BUFx4 R
     - 7
     - 0.1021
     - 0.511 / 0.539 / 0.582
     - 184.32
     - 320
   * - BUFx4 L
     - 7
     - 0.1021
     - 0.526 / 0.555 / 0.603
     - 184.32
     - 320
   * - BUFx4 SL
     - 7
     - 0.1021
     - 0.538 / 0.571 / 0.621
     - 184.32
     - 320

.. list-table:: Delay (rise / fall, ps) and smaller delay per area (ps/um2)
   :header-rows: 1

   * - Cell
     - SS
     - TT
     - FF
     - SS per um2
     - TT per um2
     - FF per um2
   * - HB1xp67 R
     - 39.1 / 39.8
     - 27.6 / 28.2
     - 20.4 / 21.2
     - 670
     - 473
     - 350
   * - HB1xp67 L
     - 30.5 / 31.0
     - 22.2 / 22.9
     - 16.7 / 17.6
     - 524
     - 380
     - 286
   * - HB1xp67 SL
     - 25.2 / 25.8
     - 18.5 / 19.4
     - 14.3 / 15.3
     - 432
     - 318
     - 245
   * - BUFx2 R
     - 29.9 / 33.0
     - 22.2 / 23.8
     - 17.1 / 18.2
     - 410
     - 305
     - 235
   * - BUFx2 L
     - 23.4 / 25.5
     - 17.8 / 19.2
     - 13.9 / 15.0
     - 321
     - 245
     - 191
   * - BUFx2 SL
     - 19.4 / 21.1
     - 15.0 / 16.2
     - 12.0 / 13.1
     - 267
     - 205
     - 165
   * - HB3xp67 R
     - 70.2 / 85.5
     - 48.8 / 56.8
     - 36.5 / 41.0
     - 803
     - 557
     - 417
   * - HB3xp67 L
     - 53.6 / 63.7
     - 39.0 / 44.5
     - 30.5 / 33.9
     - 612
     - 446
     - 348
   * - HB3xp67 SL
     - 44.1 / 51.2
     - 33.2 / 37.2
     - 26.8 / 29.4
     - 505
     - 380
     - 306
   * - BUFx4 R
     - 35.9 / 42.1
     - 27.1 / 29.6
     - 21.3 / 22.6
     - 352
     - 265
     - 209
   * - BUFx4 L
     - 28.2 / 32.3
     - 22.1 / 24.0
     - 17.9 / 19.1
     - 277
     - 216
     - 176
   * - BUFx4 SL
     - 24.1 / 26.8
     - 19.3 / 20.6
     - 16.1 / 16.9
     - 236
     - 189
     - 158

.. list-table:: Leakage, the kit's mean over input states (pW)
   :header-rows: 1

   * - Cell
     - SS
     - TT
     - FF
   * - HB1xp67 R / L / SL
     - 707 / 4,834 / 30,774
     - 51 / 503 / 5,105
     - 33 / 274 / 3,298
   * - BUFx2 R / L / SL
     - 1,886 / 12,892 / 82,089
     - 136 / 1,342 / 13,615
     - 87 / 732 / 8,794
   * - HB3xp67 R / L / SL
     - 528 / 3,604 / 22,983
     - 40 / 370 / 3,739
     - 28 / 202 / 2,384
   * - BUFx4 R / L / SL
     - 3,300 / 22,562 / 143,711
     - 239 / 2,348 / 23,828
     - 152 / 1,281 / 15,390

HB1xp67 R is one site narrower than BUFx2 R and 16 to 19% slower at FF,
so it gives 49% more hold delay per um2 (350 against 235 ps/um2).
HB3xp67 R is one site narrower than BUFx4 R and gives 1.7 to 1.8 times its
delay at FF (36.5 / 41.0 against 21.3 / 22.6 ps). The RVT flavour gives the most delay per
area and the least leakage of the three at every corner. Note that
HB3xp67 has a larger input capacitance than either buffer, and both hold
cells are limited to 23.04 fF of load against 92.16 fF for BUFx2.

The three flavours of each cell have the same LEF apart from the Vt
layers. Every pin is on M1. The input of all four cells is a vertical bar
18 by 144 nm at x 18 to 36 nm with a tab at mid height, 60 nm long in
HB1xp67, 77 nm in HB3xp67 and 55 nm in both buffers. The output is a
vertical bar 216 nm high 18 nm from the right edge, with tabs at top and
bottom that are 50 nm long in both hold cells, 107 nm in BUFx2 and 212 nm
in BUFx4. Between abutted cells the output of one and the input of the
next are 54 nm apart centre to centre in every case, so hold cells abut
each other and their neighbours as the buffers do. The router's own count
(``scripts/hold_cell_trial/pin_access.tcl``, four instances of a master on
both row orientations and both phases of the M1 tracks) gives:

=========  ====================  =================
Master     Access points, total  Mean for each pin
=========  ====================  =================
HB1xp67 R  64                    8
HB3xp67 R  64                    8
BUFx2 R    72                    9
BUFx4 R    104                   13
=========  ====================  =================

No pin of any of them is without access.

Routed trial
============

The trial runs three sessions of the router tool, each with the flow's
``common.tcl`` and ``scenes.tcl``. Each opens a global routing session,
holds every placed cell (FIRM) as ``flow/eco.tcl`` does, adds hold cells
with ``insert_buffer -load_pins ... -buffer_name -net_name`` on real nets,
legalizes them with ``detailed_placement``, releases the other cells,
closes the session (``global_route -end_incremental``) and routes with the
options of ``flow/detail_route.tcl``. It then runs ``check_placement``,
``pin_access`` and ``check_antennas`` and reads the router's marker
report. A part fails on any marker, on a missing or unreadable marker
report, on a net without wire, on an antenna violation or on a placement
fault. The sessions bar cells with a list written out in
``trial.mk`` (HOLD_TRIAL_DONT_USE), after checking that it frees exactly
the flow's HOLD_CELLS, HB1xp67_ASAP7_75t_R and HB3xp67_ASAP7_75t_R, from
the flow's LAYOUT_DONT_USE.

Dense block
  200 HB1xp67 R on 100 flop D and SI inputs nearest (155, 115) and 200
  HB3xp67 R nearest (205, 135), two on each input, all placed at the
  point and legalized. These are the two densest 10 um squares of the north
  band (54 um2 of cells in 100 um2).
SRAM channel
  A chain of five (HB1, HB3, HB1, HB3, HB1) before each of the 276 inputs
  of the two SRAMs beside channel 1 (x 78.928 to 88.938), placed at the
  pin and legalized into the channel, 1,380 cells.
ECO round
  On the routed result of the two, one more HB1xp67 R before 100 of those
  SRAM inputs, and 100 cells of each master 6 um east of each block.

The base was the detailed route database of a baseline build of commit
9b0e8d4 (sha256 20db7bd6...), with 56,178 instances and 4,754 hold
buffers. Lines from ``build/hold_cell_trial/make.log``::

    hold cell trial: dense_block markers 0, 0 nets unrouted, 0 antenna violations, wire 539551.3 um at the start and 541662.2 um routed (+2110.9 um), global route 0.5 s, detailed route 3.0 s
    hold cell trial: channel markers 0, 0 nets unrouted, 0 antenna violations, wire 541662.2 um at the start and 543317.8 um routed (+1655.6 um), global route 0.4 s, detailed route 2.8 s
    hold cell trial: eco markers 0, 0 nets unrouted, 0 antenna violations, wire 543317.8 um at the start and 544319.5 um routed (+1001.7 um), global route 0.4 s, detailed route 2.6 s
    hold cell trial: PASS, no router marker in any part

.. list-table:: Where the cells ended (main trial)
   :header-rows: 1

   * - Group
     - Cells
     - Extent (um)
     - Share of that box covered by cells
     - Moved, mean / most (um)
     - Abutting another trial cell on the right
   * - HB1xp67 block
     - 200
     - x 151.15-158.87, y 113.13-117.45
     - 84%
     - 1.98 / 3.89
     - 161
   * - HB3xp67 block
     - 200
     - x 200.88-209.30, y 131.76-139.32
     - 83%
     - 2.80 / 4.65
     - 135
   * - Channel 1
     - 1,380 (1,378 in the channel)
     - x 80.14-87.75, y 39.96-86.67
     - 47%
     - 2.18 / 4.71
     - 1,081
   * - ECO, channel
     - 100 (all in the channel)
     - x 80.14-82.35, y 40.50-70.20
     - 80%
     - 2.63 / 3.26
     - 59
   * - ECO, beside HB1xp67 block
     - 100
     - x 158.76-163.78, y 113.40-117.18
     - 88%
     - 1.46 / 2.79
     - 71
   * - ECO, beside HB3xp67 block
     - 100
     - x 208.82-215.03, y 133.11-137.16
     - 83%
     - 1.77 / 3.86
     - 74

The same trial with other settings, each a ``make hold-cell-trial`` with
the variables named and its own HOLD_TRIAL_BUILD:

.. list-table:: Markers, added wire and detailed route time by part
   :header-rows: 1

   * - Run
     - Dense block
     - Channel
     - ECO round
   * - Main (above)
     - 0, +2,111 um, 3.0 s
     - 0, +1,656 um, 2.8 s
     - 0, +1,002 um, 2.6 s
   * - Base from the global route stage, so that the first part routes the
       whole design as the detailed route stage does
     - 0, 541,015 um in all, 13.0 s
     - 0, +1,654 um, 1.8 s
     - 0, +1,023 um, 2.0 s
   * - Base from the ECO stage (eco.odb)
     - 0, +2,091 um, 5.2 s
     - 0, +1,656 um, 4.2 s
     - 0, +1,012 um, 4.9 s
   * - Twice as many: 400 a block (four a flop input), ten a SRAM input
       (2,760 cells, 75% of the box covered), ECO 276 in the channel and
       200 a block
     - 0, +4,972 um, 3.8 s
     - 0, +5,560 um, 2.4 s
     - 0, +2,600 um, 2.6 s
   * - Blocks of 300 in the empty west end of the north band, where 285 and
       284 of them abut another hold cell
     - 0, +13,957 um, 4.1 s
     - 0, +1,656 um, 5.0 s
     - 0, +731 um, 4.1 s
   * - BUFx2 R and BUFx4 R in place of HB1xp67 R and HB3xp67 R, for
       comparison
     - 0, +2,345 um, 2.4 s
     - 0, +1,951 um, 2.6 s
     - 0, +1,067 um, 2.1 s

In the first iteration of detailed routing the hold cells left 42, 55 and
19 violations in the three parts of the main trial, where the buffers left
35, 34 and 15. Every incremental route cleared them within six
iterations. From the
global route stage the whole route began with 4,405 violations and ended
with none after nine iterations. On the same layout without hold cells
the flow's own detailed route began with 4,341.

The trial fails when it should. ``make hold-cell-trial-bad`` stacks 20
HB1xp67 cells on one point half a site off the grid beside the dense
block, fixed there (``tests/cases/hold_cell_trial/stacked.tcl``)::

    hold cell trial: stacked markers 478, 0 nets unrouted, 0 antenna violations, wire 541662.2 um at the start and 541712.3 um routed (+50.1 um), global route 0.4 s, detailed route 7.3 s
    hold cell trial: stacked FAIL placement: DPL-0033
    hold cell trial: stacked FAIL 478 router markers in build/hold_cell_trial/bad/drc_stacked.rpt

It also shows that the session stops on a bar that frees the half adder
HAxp5 as well (``loose_dont_use.txt``), that the marker reader fails on a
missing report and on a report in another format and reads 478 from the
stacked case, and that the access count fails on a master that the kit
lacks.

Change
======

HB1xp67_ASAP7_75t_R and HB3xp67_ASAP7_75t_R are let through for hold
repair. The LVT and SLVT flavours stay barred, because they give less delay
per area with 7 to 100 times the leakage at FF, and the flow's hold buffers
are RVT. Synthesis keeps its own bar.

The first layout with the two cells taken off LAYOUT_DONT_USE showed that
placement's port buffering took HB1xp67 for an ordinary buffer (172 input
and 278 output port buffers), since it is the smallest buffer in the
library. The bar therefore stays as it was, and every hold repair of the
flow lifts the cells named in HOLD_CELLS (``flow/flow.mk``) for its own run
alone (``repair_hold`` in ``flow/scenes.tcl``). The trial checks that its
written-out list, which stands for the bar with the two cells freed, frees
exactly HOLD_CELLS.

Not checked
===========

* The cells were placed by the trial's own rule (at a point or at the
  SRAM pin, then legalized), not by hold repair. What hold repair made of
  them is in the run record of release 1.3.
* The trial layouts were not timed. A hold cell costs more setup time at
  SS than a buffer (HB3xp67 R 70.2 / 85.5 ps against 35.9 / 42.1 ps for
  BUFx4 R), and the 23.04 fF load limit was not exercised.
* Only the router's markers, its antenna check and ``check_placement``
  judged the trial layouts. No GDS was written for them and no sign-off
  DRC or LVS ran on them.
* Only the RVT flavours were placed. The LVT and SLVT flavours have the
  same layout but were not routed.
* The access points were counted with each master alone, not beside
  other cells.
