First whole sign-off runs
=========================

The layout was taken from the placed design through the clock tree, global and detailed routing, one repair
round on extracted wires, fillers and the GDS merge (``make gds``, targets in ``flow/backend.mk``), and the
whole sign-off was run on the result four times with ``make signoff``, which runs
``signoff run signoff/fcx.toml --out build/signoff/fcx-full -j 8``. Run 1 used the placement of 03:50 UTC,
runs 2 and 3 the placement of 05:45 UTC and run 4 that of 06:36 UTC, each with the event queue at 16 entries.
Each run took 17 to 18 minutes. All four reached GDS and ended ``SIGNOFF FAIL``. From the placed design to
GDS the stages take about 3.5 minutes on 6 threads (tree 45 s, global route 40 s, detailed route 35 s,
repair round 45 s, fillers 5 s, GDS merge 40 s).

Runs
----

Setup is the worst functional slack at SS, hold the worst slack over both modes at FF, as sign-off reported
them. Overflow is that of the last global route. DRC counts the router's markers and the KLayout deck's
markers beyond those of stock blocks.

=====  ==========  ==========  =====  ==========  ========  ======  ================  ===================================
Run    Placement   Setup (ps)  TNS    Hold (ps)   Overflow  DRC     Cell area (um2)   Failed checks
=====  ==========  ==========  =====  ==========  ========  ======  ================  ===================================
1      03:50       +107.9      0      +9.0        0         0 / 0   8,174             electrical, ir, rtl, gatesim,
                                                                                      mutants, coverage, crossings,
                                                                                      record (bench open)
2      05:45       +5.9        0      +12.2       0         0 / 0   7,928             structure, ir, record
3      05:45       +5.7        0      +12.5       0         0 / 0   7,918             structure, ir, record, mutants,
                                                                                      gatesim
4      06:36       +74.2       0      +11.6       0         0 / 0   7,922             electrical (record open; gatesim
                                                                                      and mutants only for rows with
                                                                                      nothing left under them)
=====  ==========  ==========  =====  ==========  ========  ======  ================  ===================================

Run 4 read 2.19% of static drop, a clock skew of 49.9 ps and a mean scan clock arrival of 361 ps in shift
mode at SS. Run 3 has 46,409 placed cells (36,217 logic cells) at 55.8% utilization of a 39,728 um2 core,
524 mm of signal wire on M2 to M7, and no signal wire on M8 or M9.

Slack after each stage of run 3, in ps, from the flow's own timing (placement estimates up to global
routing, the router's extraction after it):

=============  ==========  ==========  ==========  ==========  ==========  ===========  ===========
Stage          Setup SS    Hold SS     Setup TT    Hold TT     Hold FF     Shift SS     Shift FF
=============  ==========  ==========  ==========  ==========  ==========  ===========  ===========
Clock tree     +38.5       +35.8       +166.8      +20.8       +10.0       +35.8        +10.0
Global route   +34.2       +43.5       +167.2      +24.4       +11.2       +43.5        +11.2
Routed         +35.2       +44.1       +178.9      +23.6       +10.1       +44.1        +10.1
Repaired       +35.2       +45.3       +178.9      +26.5       +12.7       +45.3        +12.7
Sign-off       +5.7        +44.6       +165.1      +25.9       +12.5       +44.6        +12.5
=============  ==========  ==========  ==========  ==========  ==========  ===========  ===========

The shift columns give hold. Setup at SS reads 30 ps worse at sign-off than in the flow, on a 64-bit counter
of the fc_clk register bank (``u_regs_fc.not_kept[35]`` to ``not_kept[63]``). The repair round times the
router's own extraction, not sign-off's parasitics, so it saw no reason to add margin there. From run 4 on
every extraction of the flow gives the cuts the platform's resistance, as sign-off's does, and the repair
round asks for 15 ps of setup. The flow still read 33 ps more setup at SS than sign-off on the run 4 layout
(+107.3 ps against +74.2 ps).

Clock trees of run 3, from the project's clock report on the final layout at SS (extracted):

==========  ==============  ==========  ==========
Clock       Insertion (ps)  Skew (ps)   Mode
==========  ==============  ==========  ==========
fc_clk      283 to 310      27.0        func
fc_clk2     308 to 336      27.3        func
ring_clk    290 to 303      13.3        func
scan_clk    377 to 445      67.3        shift
==========  ==============  ==========  ==========

The skew between fc_clk and fc_clk2 at the crossing registers is 37.6 ps at SS. On the run 4 layout the same
report read 286 to 305 ps for fc_clk (19.7 ps of skew), 274 to 290 ps for fc_clk2 (15.6 ps), 25.5 ps at the
crossing registers, and 346 to 395 ps for scan_clk in shift mode. Hold buffers take 413.6 um2,
5.1% of the standard-cell area, and every path class of the hold report meets hold at every corner (the SRAM
pins by 16.0 ps at FF, shift by 12.7 ps at FF).

Scan enable slew
----------------

Run 1 failed electrical on the scan enable tree at the slow corner::

    fail slew/func/SS: 25 pins over; worst rebuffer8050/A 0.4171 ns (at most 0.32), rebuffer926/A 0.4171 ns (at most 0.32)

The net is driven by an INVx1 of placement repair with ten loads over about 30 um. Both modes hold scan_en and
scan_mode by case analysis, so the timer gives their nets no slew and the repair of the routed design passed
them by. The global route and repair stages now lift the case analysis of the two ports for one
``repair_design``. Runs 2 and 3 passed electrical with no pin over its limit.

Hold buffers and the sign-off aim
---------------------------------

The placement of 05:45 carries the layout tool's sign-off aim with its crosstalk term, which hastens every
early edge. On that placement the first layout put 7,765 functional and 3,089 shift hold buffers in after the
tree, and the repaired design ended with 17,987 hold buffers, 16.8% of the standard-cell area, with shift hold
still 74.6 ps short at SS. Sign-off times the extracted wires without coupling: on run 1 the flow's hold at FF
(+11.8 ps) and sign-off's (+9.0 ps) agreed without the term. The tree stage now keeps the aim without its
crosstalk term (``tools/hooks/cts.tcl``).

===========================  ====================  ==================
Routed design                With crosstalk term   Without (run 3)
===========================  ====================  ==================
Hold buffers                 17,987                5,191
Share of standard cells      16.8%                 5.1%
Worst shift hold, SS         -74.6 ps              +44.6 ps
===========================  ====================  ==================

Scan clock
----------

Placement repair times the scan clock port as data in functional mode and leaves a chain of INVx1 cells and
small buffers between the port and the three clock muxes, about 280 ps in shift mode, and the ring mux near the
port got the scan clock about 60 ps before the two fast muxes at the north edge. The tree stage now swaps those
cells for BUFx12 and INVx8, holds them and the muxes with dont_touch, balances ring_clk with the fast clocks
behind its mux, and delays the scan clock ahead of the ring mux.

=======================================  ==========  ==========
Sign-off figure                          Run 2       Run 3
=======================================  ==========  ==========
clock_skew_ns                            0.1142      0.0817
clock_arrival_scan_clk_shift_SS_ns       0.373       0.387
port_skew_ns                             0.0556      0.0285
=======================================  ==========  ==========

Port buffer
-----------

Run 4 failed electrical on one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The placement of 06:36 reached the tree stage with ring_rst_n wired straight to the clear pins of its reset
synchronizer. The tree stage now puts a BUFx4 behind every input port whose net reaches anything but buffers
(ring_rst_n, and scan_en and scan_mode, which sign-off passes as constant) and holds it with dont_touch. A
first version without dont_touch was checked with ``signoff run signoff/fcx.toml --only electrical`` and
still failed, because the setup repair after the tree took the buffer out again. The layout with the held
buffer was checked with ``--only electrical,slack``, not with a whole run, because the event queue went to 32
entries at 07:22 and the next whole run rebuilds the block from a clean checkout. Both checks passed: 13 of
13 electrical items, and 42 of 42 slack items with setup at +36.5 ps at SS and hold at +10.0 ps (functional)
and +12.1 ps (shift) at FF.

Earlier misses
--------------

Run 3 failed ir with 3.30% on VDD (23.1 mV at ``clkbuf_leaf_6__13840_``, 47.8 um, 72.6 um) and 3.50% on VSS
(24.5 mV at the SRAM ``g_pair[3].u_buf_pair.g_bank[1]``, 275.4 um, 44.1 um) against 3%, at 66.6 mW (run 1 read
3.14% and 3.22%). The sign-off configuration then fed each bump pad at five points along its M9 strap, and
``signoff run signoff/fcx.toml --only power,ir,structure`` on the run 3 layout read 2.03% on VDD and 2.19% on
VSS. Its 15 constant outputs (evt_data[24] to evt_data[31] and 7 more) are now allowed in the configuration.
The testbench phase in which one fc2_rst_n frees eight slots failed on the RTL and the final netlist in run 3
(``MISMATCH 31832.5 ns: evt_valid is 1 while fc_clk2 logic is in reset``) and passed in run 4 once the
testbench moved its reset inputs off the clock edges.

``signoff/pending`` keeps one row, for record: ``runs/signoff.csv`` has no row for fcx yet.

Run 1 also failed rtl, gatesim, mutants, coverage and crossings, because the RTL and the synthesized netlist
were rewritten while it ran. Its layout came from an earlier netlist than the one that sign-off read, so those
results say nothing about the layout.

Not run or not checked: a repair round on sign-off's own parasitics (the thin setup margin above calls for
one), the kit's density rules (not asked for in the configuration), antenna checks (the kit has no antenna
rules), a release run, and a check that no shift hold buffer sits in an SRAM channel (the repair blocks the
channels, but no script counts them afterwards). The SRAM timing rests on the kit's typical-only view, so
every figure on paths through the SRAMs is an estimate.
