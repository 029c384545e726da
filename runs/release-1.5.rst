===========
Release 1.5
===========

Release 1.5 adds the derivative ``fcxw`` beside ``fcx``. Its frame buffer is
four ``fakeram7_256x256`` in place of eight ``fakeram_256x128``, with
``fcx``'s function, pins, clocks, modes, latencies, outline and targets at
the base grade (specification, section Derivative fcxw). ``fcx`` stays
release 1.4: its synthesized netlist, DEF and GDS are byte for byte those of
release 1.4, and ``make signoff`` checks that before it signs ``fcx`` off.
Runs 36 to 38 build the derivative's layout, run 35 answers a finding on
release 1.4, and run 39, ``make signoff`` with the release bars from a clean
checkout, decides the release for both levels. Release 1.5 is commit
dbe4522, and later commits change documents, run records and the digest
file only.

The derivative's layout
=======================

Runs 36 and 37 were made on the derivative's RTL as it stood before its last
edits, in a working copy of the flow. Run 36 placed at -4.1 ps against the
60 ps gate, on ``u_egress.g_fifo[0].data_q[54]`` to ``skid_data_q[62]``
behind an x1 scan flop. Its early sign-off then failed the constraint check:
the SRAM derate of 10% matched ``*/fakeram_256x128`` alone, so the four wide
SRAMs were timed with the cells' 5%. The derate now matches every
``fakeram`` cell in both modes' constraints. ``fcx`` has no other SRAM, and
its layout did not move.

Run 37, with the derate, placed at +76.7 ps, closed at +98.9 ps on the
flow's own timing and passed the sign-off command's slack and electrical
checks with +73.8 ps of setup and +0.17 ps of hold at FF. That hold endpoint
is port 0's input register ``in_data_q[11]`` in shift mode. ``make
hold-margins LEVEL=fcxw`` on run 37 measured the gap between the flow's
extraction and sign-off's near the margin at up to 3.6 ps in functional
mode (``wd_in[160]`` of bank 1) and 4.7 ps in shift mode, past the 4 ps that
``fcx`` sets aside, and sign-off's own timing of the port register was 6.7
ps below the flow's. The derivative's global route and ECO stages therefore
repair to 9 ps (specification, section Hold margins of the derivative).

Run 38 is that layout, built in the working checkout and signed off with
``--record``: SIGNOFF PASS with 28 checks passed, setup +39.2 ps at SS and
hold +3.3 ps at FF (shift mode, ``rx1_data[63]`` into its input register;
+6.8 ps in functional mode at ``wd_in[232]`` of bank 1). The 9 ps margin
cost 7 hold buffers over run 37. Run 38 placed at +87.1 ps at the base grade
(fc_clk2 +106.3 ps), a loss of 47.9 ps to sign-off, so the derivative's
placement gate is now 48 ps, its own loss, in place of ``fcx``'s 60 ps. Setup at SS moved from +73.8 to +39.2 ps,
and its worst path moved into the context pipeline
(``u_bank_pipe0.d_rx_id[1]`` to ``rec_host_addr[41]``, fc_clk2), which the
derivative does not change.

::

    SIGNOFF PASS fcxw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass setup/func/SS: 0.039153 ns (at least 0), u_ctx_pipe.u_bank_pipe0.d_rx_id[1]$_DFF_P_/QN to
         u_ctx_pipe.u_bank_pipe0.rec_host_addr[41]$_DFF_P_/D
    pass hold/func/FF: 0.006766 ns (at least 0), g_pair[0].u_buf_pair.write_data_q[232]$_DFF_P_/QN to
         g_pair[0].u_buf_pair.g_wide_bank[1].u_sram.u_ram/wd_in[232]
    pass hold/shift/FF: 0.003333 ns (at least 0), rx1_data[63] to g_port[1].u_rx_port.in_data_q[63]$_DFF_P_/D

Wide channels
=============

The wide channels are 16 um (specification, section Wide channel). On the
global routes of run 38, 19 routing edges end one or two tracks over
capacity, against 25 on release 1.4's layout. All lie in the lowest 6 um of
the core, at the pin edge of bank 1 (x 50.7 um), of the context pair (x
148.8 um) and of bank 2 (x 236.0 um), where the south pins' nets (ring
ports and scan enable among them) enter the SRAM row. ``fcx``'s frozen pins
face the wide pairs there, because the six SRAMs leave two gaps where ``fcx``
had four, so a wider channel would not move them. The detailed router ended
with no violation. ``make congestion-picture LEVEL=fcxw`` re-routes the DEF
and reports the use of every routing cell.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 13 13

   * - Channel (run 38)
     - Width (um)
     - Routing cells
     - Mean use
     - Over 90%
     - Over capacity
   * - Banks 0 and 1
     - 16.05
     - 4,116
     - 63.6%
     - 99
     - 0
   * - Context pair
     - 10.01
     - 2,646
     - 85.8%
     - 875
     - 0
   * - Banks 2 and 3
     - 16.05
     - 4,263
     - 62.6%
     - 123
     - 0

The wide channels carry a third less use than the context channel, whose
width is ``fcx``'s, so the 16 um hold with room. In the detailed routes of
run 37 the wide channels used at most 27% of any layer's tracks, against 54%
of M5 in the context channel, and standard cells filled 23 to 26% of them
(39% of the context channel). The width was kept.

.. image:: fcxw-congestion.png
   :width: 100%

The map is the use of each routing cell on the global routes of run 38, red
at 100%. The SRAMs are drawn at their own blockage.

.. image:: fcxw-routed.png
   :width: 100%

The routed layout of run 38: frame buffer banks 0 and 1 at the west end,
the context pair in the middle and banks 2 and 3 at the east end.

Figures against release 1.4
===========================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - fcx, base grade (run 34)
     - fcxw (run 38)
     - Target
   * - Worst setup at SS, hold at FF
     - +129.8 ps, +3.6 ps
     - +39.2 ps, +3.3 ps
     - 0, 0
   * - Standard-cell area
     - 7,770.8 um2
     - 7,772.4 um2 (+0.02%)
     - at most 8,159.3 um2
   * - Standard-cell power, workload
     - 12.180 mW
     - 11.848 mW (-2.7%)
     - at most 12.789 mW
   * - Power with the SRAMs (estimate)
     - 64.24 mW
     - 51.95 mW
     -
   * - SRAMs, area
     - 10, 14,044.8 um2
     - 6, 13,981.0 um2
     -
   * - Die
     - 42,198.6 um2
     - 42,198.6 um2
     - at most 42,198.7 um2
   * - Registers, placed cells
     - 12,916, 42,286
     - 12,971, 42,321
     -
   * - Hold buffers
     - 932 (0.80%), 6 on scan hops
     - 578 (0.52%), 27 on scan hops
     - 2.5%, 200
   * - Static IR drop
     - 1.95%
     - 1.67%
     - 3%
   * - SLVT cells
     - 4.91%
     - 3.11%
     - 35%
   * - Payload, frame latency, R_RDY
     - 132.80 Gbit/s, 8, 2 cycles
     - 119.86 Gbit/s, 8, 2 cycles
     - 108.8 Gbit/s, 9, 5
   * - Coverage of lines and branches
     - 99.93%, 99.70% (run 34)
     - 99.39%, 99.27%
     - 90%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20 (run 34)
     - 29 of 30, 20 of 20
     - 26, 14

The derivative's payload rate is lower than ``fcx``'s, because a line holds
the read bus for two cycles and three reads in flight fill six of the
FIFO's eight halves (specification, section Read side). It stays above the
108.8 Gbit/s of both links.

The placed cells are the sign-off command's ``placed_cells`` figure in run
38's and run 39's report, 42,321, which the cell report gives as logic cells.
This table first gave 42,858, a figure that no report of either run holds.

Area and power by unit
======================

``make power-breakdown`` on run 38 (``fcxw``) and on release 1.4's layout
with run 34's sign-off folder (``fcx``, base grade) gives each unit's
standard cells. Registers and logic are split by the breakdown's own rules.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 10 10 10 10

   * - Unit
     - fcx (um2)
     - fcxw (um2)
     - Change
     - fcx (mW)
     - fcxw (mW)
     - Change
   * - Bank pairs, registers
     - 597.9
     - 581.2
     - -16.7
     - 0.575
     - 0.529
     - -0.046
   * - Bank pairs, logic
     - 292.3
     - 350.2
     - +57.9
     - 1.177
     - 1.098
     - -0.079
   * - Ingress ports, registers
     - 1,473.9
     - 1,508.7
     - +34.8
     - 1.832
     - 1.789
     - -0.042
   * - Ingress ports, logic
     - 477.2
     - 449.5
     - -27.7
     - 0.430
     - 0.541
     - +0.110
   * - Egress
     - 1,906.2
     - 1,899.3
     - -6.9
     - 2.651
     - 2.639
     - -0.012
   * - Context pipeline
     - 1,107.7
     - 1,100.9
     - -6.8
     - 0.734
     - 0.726
     - -0.008
   * - Other units and the arbiter
     - 1,387.9
     - 1,380.3
     - -7.6
     - 0.769
     - 0.757
     - -0.012
   * - Hold buffers
     - 64.0
     - 40.3
     - -23.8
     - 0.102
     - 0.058
     - -0.044
   * - Clock trees, gates and muxes
     - 260.2
     - 258.8
     - -1.3
     - 3.756
     - 3.544
     - -0.212
   * - Spares, port buffers
     - 203.5
     - 203.3
     - -0.2
     - 0.154
     - 0.165
     - +0.011
   * - Standard cells
     - 7,770.8
     - 7,772.4
     - +1.6
     - 12.180
     - 11.848
     - -0.332

What moves is what the plan moved. The pairs keep their 1,536 data bits and
lose 48 control flops, and their logic grows by the half select (256
two-input multiplexers) and the drivers of the 256-bit write data. The ports
gain 98 flops (two lines of 256 bits where ``fcx`` has a low word and three
lines of 128) and lose the multiplexer that packed two words into a line.
Clock gates grow by 14.0 um2 with a gate for each lane of each line buffer
entry, and the clock trees shrink by 15.4 um2 with six SRAM clock pins in
place of ten. Hold buffers fall by 354, most of them at SRAM write data,
where the tree now lands four wide SRAMs in two channels. The power falls
by 0.33 mW, mostly in the clock trees. The rest of each unit, which the
derivative does not change, moves by less than 1%, because synthesis and
repair map it afresh around the changed units.

Worst paths of the derivative
=============================

The endpoints and slacks come from the sign-off command's own timing of run
38 (``timing/MODE/CORNER/sta.tsv``, the worst path to each endpoint).

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - Check
     - Start
     - End
     - Slack (ps)
   * - setup, SS
     - ``u_ctx_pipe.u_bank_pipe0.d_rx_id[1]``
     - ``u_ctx_pipe.u_bank_pipe0.rec_host_addr[41]``
     - +39.2
   * - setup, SS
     - ``g_port[1].u_rx_port.buf_line_q[0][4]``
     - ``u_egress.fifo_free_q[3]``
     - +50.2
   * - setup, SS
     - ``g_port[1].u_rx_port.buf_line_q[0][4]``
     - ``u_egress.fifo_free_q[2]``
     - +54.5
   * - setup, SS
     - ``g_port[1].u_rx_port.buf_line_q[0][4]``
     - ``u_egress.seq_tag_q[2]``
     - +59.0
   * - hold, FF, func
     - ``g_pair[0].u_buf_pair.write_data_q[232]``
     - ``g_pair[0]...g_wide_bank[1].u_sram.u_ram/wd_in[232]``
     - +6.8
   * - hold, FF, func
     - ``u_ctx_pipe.u_bank_pipe1.w_word[97]``
     - ``u_ctx_pipe.u_ctx_bank1.u_ram/wd_in[97]``
     - +6.9
   * - hold, FF, shift
     - port ``rx1_data[63]``
     - ``g_port[1].u_rx_port.in_data_q[63]``
     - +3.3
   * - hold, FF, shift
     - port ``rx0_byte_en[0]``
     - ``g_port[0].u_rx_port.in_be_q[0]``
     - +4.5

After the context pipeline's write-back path, the derivative's worst setup
paths run from a port's line buffer tags through the read sequencer's
search into its FIFO free count, the derivative's version of ``fcx``'s worst
path at the fast grade. The worst hold paths in shift mode are the west
input registers, which the sign-off command times with the port's driver and
the flow's extraction does not (section Hold margins of the derivative).

Release 1.4 findings
====================

Runs 31 and 32 of release 1.4
-----------------------------

Run 32 differs from run 31 by the two RTL changes of section Logic depth at
the fast grade, yet its final layout holds 7,770.8 um2 of standard cells in
42,286 cells against 7,848.0 um2 in 43,547 cells, 77.2 um2 and 1,261 cells
fewer, with 932 hold buffers against 1,068. The figures are sign-off's
measure of standard-cell area, with taps, fill, decaps and SRAMs left out.
The run table gives 7,840.5 and 7,763.4 um2 because it quotes the ECO
stage's own figure, which lies 7.4 to 7.5 um2 below sign-off's on both
layouts, so the difference is the same. Every cell was put in the power
breakdown's rows and given a unit by its rules (``unit_of`` and
``attribute_units`` in ``scripts/power_breakdown.py``, imported by a script
of this session that is not kept). Neither run has a
sign-off power run, so the registers and clock cells were found from the
layout itself. On run 32's final layout these groups place each of the
144,959 cells in the same row and unit as the groups of run 34's sign-off,
and ``make power-breakdown`` on that layout matched sign-off's 7,770.8 um2.
Logic rows are split further by the names that the flow gives its cells:
``rebuffer`` and ``load_slew`` cells are repair buffers, and ``remap`` cells
are logic that the setup repair rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 20 11 11 10 9 9 9 9 12

   * - Unit
     - Run 31 (um2)
     - Run 32 (um2)
     - Change
     - Flops
     - Logic
     - Repair buffers
     - Hold buffers
     - Clock gates and tree
   * - ``u_regs_fc``
     - 197.7
     - 213.3
     - +15.7
     - +19.7
     - -3.6
     - +0.3
     - 0.0
     - -0.7
   * - ``u_egress``
     - 1,981.9
     - 1,962.5
     - -19.4
     - +2.0
     - -9.4
     - -16.9
     - 0.0
     - +4.7
   * - ``u_ctx_pipe``
     - 1,108.1
     - 1,090.3
     - -17.7
     - +1.2
     - +2.6
     - -4.1
     - -12.5
     - -5.0
   * - ``g_port[0]``, ``g_port[1]``
     - 2,081.3
     - 2,065.1
     - -16.2
     - +0.3
     - -12.7
     - -2.4
     - -2.2
     - +1.1
   * - ``g_pair[0]`` to ``g_pair[3]``
     - 961.8
     - 943.8
     - -18.0
     - -0.1
     - -1.8
     - -11.6
     - -2.7
     - -1.7
   * - ``u_evq``, ``u_ring_node``, ``u_regs_fc2``
     - 1,207.7
     - 1,196.6
     - -11.0
     - -0.2
     - -6.9
     - +0.7
     - -1.4
     - -3.2
   * - Top-level cells and the rest
     - 309.6
     - 299.2
     - -10.4
     - 0.0
     - -10.8
     - +1.6
     - 0.0
     - -0.9
   * - All standard cells
     - 7,848.0
     - 7,770.8
     - -77.2
     - +22.8
     - -42.6
     - -32.4
     - -18.8
     - -5.8

Logic includes the rebuilt logic (-16.7 um2). The port buffers (-0.5 um2 in
all) are left out of the columns, so a row can miss its change by up to 0.5
um2. The rest are the cells that reach only ports or nothing, the LOOKUP
queues, the spares (the same in both runs), the reset synchronizers, the
clock muxes and the buffer arbiter.

The RTL changes themselves show at synthesis. ``u_regs_fc`` gained its 54
flags (260 to 314 flops, +15.7 um2) and 1.6 um2 of logic, and ``u_egress``
gained 6 flops and lost 15.1 um2 of logic with the 52-bit prefix AND. The
netlist as a whole came out 34.5 um2 smaller, because synthesis also mapped
38.3 um2 less logic in units whose RTL did not change (``u_ctx_pipe`` -11.1,
both receive ports -11.6, ``u_evq`` -8.4 um2). It used 375 fewer AO22, 245
fewer AO21, 256 fewer OR2 and 516 fewer inverters and 465 more AO32 cells,
and its own estimate moved the worst path from the frame counter (-96.7 ps)
to the egress (-109.9 ps). Placement and its repair then did more work on
run 32 (29.0 um2 more rebuilt logic, 29.8 um2 more repair buffers), so after
detailed placement run 32 was 32.7 um2 larger.

The 77 um2 appears at the clock tree stage, where the difference swings by
109.5 um2 to -76.8 um2 and then stays within 1.3 um2 through the global
route and ECO stages. Two repairs of that stage account for it. Setup repair
at SS started from -39.8 ps on 5 endpoints in run 32 and from -0.5 ps on 1
endpoint in run 31. In run 32 it removed 1,010 buffers and inserted 339,
while in run 31 it took its buffer step back and resized 11,295 cells, and
its rebuilt logic grew by 428 cells where run 32's shrank by 39. Run 32
therefore ends the stage with 395 fewer repair buffers (-29.6 um2) and 263
fewer rebuilt cells (-16.7 um2). Hold repair then found far less to do in
run 32. Right after the tree, the negative hold slack at FF summed to -4,088
ps against -9,222 ps in run 31. The stage inserted 516 hold buffers against
752, of which the functional repair after setup repair found 257 endpoints
and inserted 412 against 654 and 645. The global route stage gave back part
of the gain with 373 buffers against 287 (functional 284 against 93, shift
89 against 146), the ECO stage inserted 43 against 26, and run 31's
placement repair had inserted 3. In all, that is 136 fewer hold buffers, and
as run 32 used more of the small HB1xp67 (575 against 342) and fewer HB3xp67
and BUFx4, they take 18.8 um2 less.

The hold report at FF (``scripts/hold_report.tcl``, both modes) on both
final layouts puts the 136 buffers mostly on SRAM write data. The context
SRAM inputs in ``u_ctx_pipe`` (fc_clk2 to fc_clk2) need 91 buffers against
252, and the frame buffer SRAMs of ``g_pair[0]`` and ``g_pair[2]`` 139
against 213. ``g_pair[1]`` needs 237 against 138. The west ports need 317
against 334, the ring node 31 against 48, and the fc_clk2 to fc_clk paths in
``u_ctx_pipe`` 95 against 62. The SRAM pins class falls from 609 to 478
buffers and fc_clk2 to fc_clk2 from 285 to 116. Most of the SRAM difference
follows the clock tree. At FF the clock of context SRAM 0 arrives 9.6 ps
after the mean arrival at the registers that launch its write data in run 31
and 4.0 ps before it in run 32 (SRAM 1, +3.6 and -5.8 ps, ``g_pair[0]``,
+13.6 and +3.9 ps). In run 31 the context SRAM's clock is fc_clk2's latest
sink at SS (323.4 ps). In run 32 both context SRAMs are clocked at 278.3 and
276.2 ps, and the latest sink is a write word register at 287.2 ps.

Some of the change could not be attributed. Why synthesis mapped the
unchanged units 38.3 um2 smaller was not isolated, because no synthesis ran
with one change alone. The clock tree builder placed the SRAM clocks
differently on a placement that differs as a whole, and the figures show the
effect but not which input caused it. ``g_pair[1]`` gained 99 hold buffers
although its SRAM clocks arrive no later in run 32 (+4.2 and -2.1 ps against
+7.1 ps). The setup repairs were compared by their own logs only. Nothing
here was signed off again. The hold report and the SRAM clock arrivals use
the flow's own parasitics of each final layout, and run 31 has no power
figures.

Highest passing clock of release 1.4
------------------------------------

Run 35 ran the sign-off command's slack check on release 1.4's layout (DEF
8f5e7cbe) with a scratch configuration in a folder of its own: the fast
grade's limits and constraints with fc_clk at 808.5 ps, fc_clk2 at 1,617 ps
and setup uncertainties of 3% (24.26 and 48.51 ps). All 42 items passed, so
the 808.5 ps (1.237 GHz) that release 1.4 found with the project's own
session holds by the sign-off command too. That configuration is not part
of the project.

::

    PASS  slack        42 of 42 items passed, 297 s
          pass setup/func/SS: 0.001083 ns (at least 0), g_port[0].u_rx_port.buf_valid_q[1]$_SDFFE_PP0P_/QN to
          u_egress.seq_line_q[2][5]$_DFFE_PP_/D
          pass hold/func/FF: 0.003644 ns (at least 0)

Release 1.4's metal-fix start
-----------------------------

The metal-fix start of release 1.4 is now built from release 1.4's own
commit (``ECO_RELEASE`` defaults to ad0027c), as release 1.3's is, and the
checkout's own ``fcx`` layout is compared with release 1.4's digests in
``make signoff`` (``make layout-release-check``). ``make
metal-eco-start-bad`` derives its bad digest files from the digest file of
the release that it starts from, so it passes on release 1.4's start with
every bad start rejected. It had reported FAIL there on three messages that
named release 1.1's digests.

The release run
===============

Run 39 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit dbe4522 beside the lock, with an empty home folder, in 123 minutes.
For ``fcx`` it rebuilt release 1.4's DEF and GDS byte for byte (``make
layout-release-check`` passed against ``eco/release-1.4.digests``), signed
them off at both grades, ran the own checks, the hand-off and its check at
both grades, built release 1.4's start from commit ad0027c, applied the
neutral patch and signed it off at both grades, and ran the ECO stage's
checks (bad patches, masks, bad masks). For ``fcxw`` it rebuilt run 38's
layout byte for byte (DEF sha256 2eee6bb1), signed it off, and ran the own
checks, the hand-off and its check. The record check of every
configuration passed against ``runs/signoff.csv``.

::

    SIGNOFF PASS fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fcx-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fcx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fcx-eco-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fcxw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``fcxw`` in run 39: cell report, scan shift through the 8
chains (1,620 and 1,621 flops), both four-state reset runs, hold report (578
hold buffers, 27 on scan shift hops, none in no class) and clock report,
each PASS. Its clock report at SS in functional mode:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - fc_clk
     - 269.3
     - 310.9
     - 41.5
   * - fc_clk2
     - 288.7
     - 304.6
     - 15.9
   * - ring_clk
     - 280.9
     - 298.3
     - 17.4
   * - scan_clk, shift mode
     - 359.5
     - 401.1
     - 41.5

``eco/fcxw-1.5.digests`` holds the DEF and GDS digests of run 39's ``fcxw``,
from which a metal fix of the derivative starts (``make metal-eco-start-check
LEVEL=fcxw``, which builds commit dbe4522's ``fcxw`` and compares it). After
run 39 that check rebuilt the derivative from commit dbe4522 in a clean
environment and passed, and ``make metal-eco-start-bad LEVEL=fcxw`` rejected
every bad start of it.

What was not checked
====================

- Every SRAM figure rests on typical-only views, so timing through the
  SRAMs, their power and the IR drop are estimates. The wide SRAM's view
  has the access, setup and hold times of the 256 x 128.
- The read side of the derivative's frame buffer is proved to 18 cycles from
  reset only, which covers short frames. Long frames, read-ahead over bank
  conflicts and frames near 64 lines rest on the testbench and its mutants.
  The proofs leave data words free. No bench run of ``fcxw`` reads two lines
  ahead (three lines of ``fcx_egress`` uncovered).
- The workload run is the only source of power, at one stimulus.
- The kit's density rules were not run, and no fault count was made.
- Release 1.4's neutral patch is signed off on release 1.4's start only. No
  metal patch of ``fcxw`` was made, so its spare clusters are placed and
  checked but unused.
