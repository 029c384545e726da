=====================
Okeechobee-FCX checks
=====================

The sign-off command judges timing, layout, the testbench and equivalence.
The block has five further checks of its own, for the targets that the
command does not measure: utilization and SLVT share, hold by path class
with the hold-buffer area, clock insertion and skew, a scan shift through
every chain, and a four-state reset simulation. Each is a make target in
``scripts/checks.mk``, prints its progress, and ends with a line that says
PASS or FAIL. A check that fails, or that can't run because an input, a tool
or a report section is missing, exits non-zero. Nothing is skipped silently.

Running the checks
==================

``make checks`` runs all five on the final layout, and ``make checks-bad``
shows that each one rejects a bad input. You can run any target alone and
point it at another stage with the variables below. Every run writes into
``build/checks``, and the layout checks run on two CPUs (``CHECK_CPUS``,
13-14 unless you give others).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Variable
     - Used by
     - Default
   * - ``CHECK_DEF``
     - ``cell-report``, ``hold-report``, ``clock-report``
     - ``build/fcx/final/fcx.def``
   * - ``CHECK_SPEF``
     - ``hold-report``, ``clock-report``
     - the SPEF beside ``CHECK_DEF``, with the same name
   * - ``CHECK_NETLIST``
     - ``scan-shift``
     - ``build/fcx/final/fcx.v``
   * - ``RESET_X_NETLIST``
     - ``reset-x-netlist``
     - ``build/fcx/synth/fcx.v``

Before the final layout exists, give the placed design or the clock tree
stage, for example::

   make cell-report CHECK_DEF=build/fcx/detail_place/detail_place.def
   make scan-shift CHECK_NETLIST=build/fcx/detail_place/detail_place.v

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Target
     - Measures
     - Limit
   * - ``cell-report``
     - Utilization and SLVT share of the layout
     - SLVT at most 35% of cells, utilization at most 70%
   * - ``hold-report``
     - Worst hold slack of each path class at SS, TT and FF, hold buffers
       and their area
     - Slack at least 0, hold buffers at most 9% of standard-cell area
   * - ``clock-report``
     - Insertion and skew of each clock domain at every corner, skew at the
       fc_clk and fc_clk2 crossing registers
     - Insertion of fc_clk and fc_clk2 at most 350 ps, skew at most 80 ps
   * - ``scan-shift``
     - A random pattern through each of the 8 chains in shift mode
     - Every bit leaves ``scan_out`` after exactly the chain length
   * - ``reset-x``, ``reset-x-netlist``
     - Control outputs after all three resets, from an unknown state
     - No X or Z on a control output, no X on data while its valid is high

The insertion and skew limits are those of the specification (section
Clock plan), the 50 ns reset length is its minimum (section Minimum length),
and the 8 chains are those of its scan plan. The SLVT and hold-buffer limits
are targets of the block. The specification sets 53% utilization only at
the start of placement, so the placed and final layouts are held to the
flow's own ceiling of 70% (``PLACED_UTILIZATION_MAX`` in ``flow/flow.mk``).

Cell report
===========

``scripts/cell_report.tcl`` reads the layout's DEF with the kit's LEF and
sorts every instance into macros, tap cells, fill and logic cells.
Utilization is the area of logic cells, tap cells and SRAMs over the core
area. Fill and decap cells are left out, so the figure of the final layout
compares with that of the placed one. The SLVT share counts logic cells
whose master name ends in ``_SL``, over all logic cells. A cell whose name
gives no Vt flavour, or an instance that is not placed, fails the check.
The figures go to ``build/checks/cells/cells.txt``.

Hold report
===========

``scripts/hold_report.tcl`` runs once for each mode at each corner, six
sessions in all, because generated clock latencies mix corners when
several are loaded. A session reads the kit's SS, TT or FF Liberty files of
the three Vt flavours and the SRAM's single view, which serves every corner.
It reads the mode's constraints with propagated clocks, then the SPEF beside
the layout. Without a SPEF it extracts a routed layout with the kit's rules,
and estimates parasitics of a placed one, and every row says which. The
table goes to ``build/checks/hold/hold.csv``.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Class
     - Mode
     - Paths
   * - ``fc_clk_to_fc_clk2``
     - func
     - Launched by an fc_clk register, captured by fc_clk2
   * - ``fc_clk2_to_fc_clk``
     - func
     - Launched by an fc_clk2 register, captured by fc_clk
   * - ``sram_pins``
     - func
     - Ending at any SRAM input other than its clock
   * - ``ring_sync_first_stage``
     - func
     - Starting at the first stage (``sync_meta``) of a ring synchronizer
   * - ``scan_shift``
     - shift
     - Ending at a scan input (SI), a lockup latch or ``scan_out``

Paths into a synchronizer's first stage come from an asynchronous clock and
the constraints give them no hold check, so that class holds the path from
the first stage to the second.

Hold buffers are the cells that hold repair inserts, found by the name that
it gives them (``hold`` and a number, ``HOLD_BUFFER_PATTERN``). A cell of
that name that is not a buffer fails the check. A buffer counts in a class
when a register of the launching side is in its fan-in and an endpoint of
the class is in its fan-out, so one buffer can count in two classes, and
buffers on other functional paths count in the total only. The share is
their area over the area of every standard cell except fill and decap.

The report needs a clock tree, and refuses a layout without one in the same
way as the clock report.

Clock report
============

``scripts/clock_report.tcl`` runs the same six sessions. For each clock it
takes the clock pins of every register, latch and SRAM, and the late rising
arrival at each. Insertion is the latest arrival, and skew is the latest
less the earliest, both with the same derate. The insertion limit is set
for fc_clk and fc_clk2 (``CLOCK_INSERTION_CLOCKS``). The ring_clk and
scan_clk insertions are printed, and every tree is held to the skew limit.

In shift mode scan_clk reaches the registers through the clock mux of each
functional tree, so each tree (``scan_clk via u_fc_clk_mux`` and so on) is
judged on its own. The spread over all of scan_clk is printed but not
judged, because the lockup latches cover skew between the trees.

The crossing registers are the fc_clk registers of ``u_ctx_pipe`` that
capture from or launch to fc_clk2 registers, found through the fan-in of
each register's data pins. Each such pair is compared, and the worst
difference between capture and launch arrival is held to the skew limit.
The table goes to ``build/checks/clock/clock.csv``.

A net that drives more clock pins than a leaf of a built tree
(``CLOCK_LEAF_MAX``, 100) means that no tree is there. Before clock tree
synthesis the clock mux drives thousands of pins on one net, and the check
fails with "no clock tree" for that clock instead of measuring ideal clocks.

Scan shift
==========

``scripts/scan_shift/trace_chains.py`` reads the layout netlist and follows
each ``scan_in`` through buffers and inverters to a scan input, from the
flop's QN onward, and through each lockup latch, until it reaches the
``scan_out`` of the same chain. A chain that stops, branches, loops or ends
on another chain's output fails, and so does a scan flop on no chain. ASAP7's
scan flop has only a QN output, so the chain inverts at each flop. The
tracer counts the inversions and writes each chain's length and polarity for
the testbench.

``scripts/scan_shift/cell_models.py`` builds the cell models from the
kit's Liberty functions. The clock gates are described by a state table that
Yosys can't read, so they get a latch model of their own. The SRAM model is
the testbench's (``tb/cells``).

The testbench ``scan_shift_tb.sv`` holds ``scan_mode`` and ``scan_en`` at 1
and every other input at its idle value, and shifts a random pattern into
all chains at once with scan_clk at 10 ns, for the longest chain plus 64
bits. After each shift it compares every ``scan_out`` with the bit driven
one chain length earlier, with the chain's polarity. The simulation is
without delays and starts from X, so a flop that is not clocked or not
shifting shows as a wrong or unknown bit. Shift hold is the hold report's
part.

Four-state reset
================

``scripts/reset_x/reset_x_tb.sv`` starts the design from X in the
simulator's four-state mode, with fc_clk and fc_clk2 edge-aligned and
ring_clk on its own phase. All three resets are held low for 50 ns with the
clocks running, then released together. The data inputs stay X throughout,
with every valid low, so that an unqualified use of them reaches the
outputs. For 3 us after the release the testbench samples, at the falling
edge of each output's clock, ``rx0_rrdy_req``, ``rx1_rrdy_req``,
``wc_valid``, ``evt_valid`` and ``ring_out_valid``, and the data of
``wc_*``, ``evt_data`` and ``ring_out_data`` while their valid is high.
Once the context sweep is over it reads the ID register (fc_clk) and
EVQ_COUNT (fc_clk2) over the ring, and the check fails unless both
responses (16 bytes) come back, so that the data check has something to
judge.

Assertions are held off while the resets are low, because their disable
terms are themselves unknown until each reset pipeline has filled, and are
turned on at the release. ``reset-x`` runs the RTL of ``design.json`` with
the testbench's cell models, and ``reset-x-netlist`` runs the synthesized
netlist with the Liberty cell models of the scan shift check.

Bad inputs
==========

Each check is seen to reject a bad input under ``tests/cases``. The two
timing reports take a layout with a clock tree (``CHECK_DEF``) and damage a
copy of it in ``build/checks/bad``.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Target
     - Bad input
     - Expected failure
   * - ``cell-report-bad``
     - ``cell_report_bad/slvt_heavy.def``, three of five cells in SLVT
     - SLVT share 60% over 35%
   * - ``hold-report-bad``
     - ``hold_report_bad/remove_hold_buffers.tcl`` bypasses every hold
       buffer
     - Negative hold slack at FF
   * - ``clock-report-bad``
     - ``clock_report_bad/damage_trees.tcl`` collapses the ring_clk tree
       onto its root and delays the context SRAMs' clocks by eight buffers
     - No clock tree for ring_clk, fc_clk2 skew over 80 ps
   * - ``scan-shift-bad``
     - ``scan_shift_bad/fcx.v``, eight chains of three flops, with a scan
       enable tied low in chain 2 and a closed clock gate on chain 5
     - Wrong bits on chain 2, unknown bits on chain 5
   * - ``reset-x-bad``
     - ``reset_x_bad/fcx.sv``, a top whose ``wc_valid`` is never reset
     - ``wc_valid`` is X after the release

What the checks leave out
=========================

* Before routing the hold and clock reports rest on placement estimates.
  Every SRAM figure rests on its typical-only model and is an estimate.
* Paths from ports are not in the crossing classes. Port budgets are the
  sign-off command's part.
* The clock report judges rising edges and late arrivals only. It does not
  judge the skew between the scan_clk trees in shift mode, nor the insertion
  of ring_clk and scan_clk.
* The scan shift simulation has no delays, so it shows the chains' order,
  polarity and clocking but no shift-mode timing. It does not simulate
  capture. The balance of the chains is the floorplan check's part, and no
  check here looks for a lockup latch at each change of domain.
* The four-state run releases the three resets together, with idle frame
  inputs and two ring reads. No frame or event passes, so ``wc_*`` and
  ``evt_data`` are judged only for their valids.
  Each reset alone, mid-traffic and from a random start is the testbench's
  part. ``reset-x-netlist`` runs the synthesized netlist, not the final one.
