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
A sixth target, ``path-report``, lists the worst setup and hold paths for
information and judges no slack, and ``slack-causes`` sorts the setup
endpoints that a sign-off run found below 0 by cause and unit. Three more
measure the layout for its records: ``power-breakdown`` sums the sign-off command's power and area by
kind of cell and by unit, ``hold-margins`` measures the error of each
stage's view of the wires against sign-off's extraction, and
``hold-cell-trial`` routes the kit's hold cells in dense blocks, an SRAM
channel and an ECO round.

Every target takes ``LEVEL`` (``fcx`` unless given, ``fcxw`` or ``fcxc``),
and the checks of ``fcxw`` and ``fcxc`` write into ``build/fcxw/checks`` and
``build/fcxc/checks``. ``fcxc`` has fcx's function and netlist, so it shares
fcx's testbench runs, and its own checks are those of its layout. The
slot managers' free-slot rule is proved at both levels' sizes
(``prove-slot-free``, with two mutants in ``prove-slot-free-bad``). The
derivative ``fcxw`` has its
own tests besides: its mutants and SRAM model through the testbench
(``fcxw-function-check``), the 64-line stop of its ingress port
(``line-stop-test``), its read two lines ahead (``two-ahead-test``), its frame
buffer proofs (``prove-fcxw``, and ``prove-fcxw-reads`` for the read side's
induction, with ``prove-fcxw-reads-bad`` for its bad cases) and the bank arbiter's unit test at both levels' sizes
(``arbiter-test``).
``egress-waits`` counts the egress reader's waits by cause on the workload
run of either level for the records, and fails when a wait has no cause.
``bench-long`` (``bench-long-fcxw``) runs the testbench's long runs, which the
sign-off command does not repeat: every payload length's first-beat latency
and the ABORT cases over their whole ranges. It fails unless every run
passes and every length meets 9 cycles with both ports counted, and each
level's ``checks`` run it.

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
     - ``cell-report``, ``hold-report``, ``clock-report``, ``path-report``
     - ``build/fcx/final/fcx.def``
   * - ``CHECK_SPEF``
     - ``hold-report``, ``clock-report``, ``path-report``
     - the SPEF beside ``CHECK_DEF``, with the same name
   * - ``RUN_NAME``
     - ``hold-report``, to name the run in its document
     - ``unnamed``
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
     - Worst hold slack of each path class and of all paths at SS, TT and
       FF, the hold buffers of each class and their area, shift hold
       buffers by place
     - Slack at least 0, hold buffers at most 2.5% of standard-cell area
       and at most 200 on scan shift hops, no hold buffer in no class, no
       shift hold buffer in an SRAM channel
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
   * - ``path-report``
     - The five worst setup paths at SS in func mode and the five worst
       hold paths at FF in each mode, one for each endpoint
     - None
   * - ``slack-causes``
     - The setup endpoints that a sign-off run found below 0 at SS, by
       cause, unit and slack
     - None

Setup depends on the speed grade, so ``path-report`` and ``slack-causes``
take the constraints of ``FLOW_GRADE`` (``fast`` unless you give ``base``).
The other checks judge hold, insertion, skew, cells and simulation, which
are the same at both grades. The insertion and skew limits are those of the
specification (section Clock plan), the 50 ns reset length is its minimum (section Minimum length),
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
several are loaded. The functional sessions run first. A session reads the
kit's SS, TT or FF Liberty files of the three Vt flavours and the SRAM's
single view, which serves every corner. It reads the mode's constraints
with propagated clocks, then the SPEF beside the layout. Without a SPEF it
extracts a routed layout with the kit's rules, and estimates parasitics of
a placed one, and every row says which.

Path classes
------------

Every timed hold path belongs to at least one class of its mode. The
register classes hold the paths between registers by launch and capture
clock, and the port classes hold the paths from the input ports and to the
output ports of one interface. The other classes overlap with these, so a
path to an SRAM pin also counts in the class of its clocks.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Class
     - Mode
     - Paths
   * - ``fc_clk_to_fc_clk``
     - func
     - Launched by an fc_clk register, captured by fc_clk
   * - ``fc_clk2_to_fc_clk2``
     - func
     - Launched by an fc_clk2 register, captured by fc_clk2
   * - ``ring_clk_to_ring_clk``
     - func
     - Launched by a ring_clk register, captured by ring_clk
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
   * - ``west_ports``
     - func
     - From ``rx0_*`` and ``rx1_*`` inputs, or to ``rx0_rrdy_req`` and
       ``rx1_rrdy_req``
   * - ``east_ports``
     - func
     - From ``wc_ready``, or to the other ``wc_*`` outputs
   * - ``north_ports``
     - func
     - From ``evt_ready``, or to ``evt_valid`` and ``evt_data``
   * - ``south_ports``
     - func
     - From ``ring_in_*`` and the three resets, or to ``ring_out_*``
   * - ``scan_ports``
     - func
     - From ``scan_in``, ``scan_clk``, ``scan_en`` and ``scan_mode``, or to
       ``scan_out``
   * - ``scan_shift``
     - shift
     - Ending at a scan input (SI), a lockup latch or ``scan_out``
   * - ``shift_functional``
     - shift
     - Every other path in shift mode, which ends at a data or enable input
       of a register, clock gate or SRAM, or at a functional output

Paths into a synchronizer's first stage come from an asynchronous clock and
the constraints give them no hold check, so that class holds the path from
the first stage to the second. The resets have no hold check either, so the
south ports are timed through ``ring_in_*`` and ``ring_out_*`` alone. Note
that the kit's scan flops keep a hold check on D that does not depend on
the scan enable, so shift mode times every functional path again on
scan_clk, and ``shift_functional`` holds those paths, the D pins of the
first stages among them.

These shift-mode checks on D stand in for capture hold, because no session
holds scan_en at 0 on scan_clk. In capture every domain runs on scan_clk,
so the paths into a first stage are synchronous there, and their hold
counts like any other. A miss on a first stage's D pin in shift mode fails
the check, and is mended by hold repair in the flow or by spare buffers in
a metal-only fix.

A port whose name fits no interface fails the check, and so does a timed
endpoint whose worst hold path falls in no class. The clock ports of the
mode are left out, and the functional clocks are left out in shift mode,
where they reach only the clock muxes.

Hold buffers
------------

Hold buffers are the cells that hold repair inserts, found by the name that
it gives them (``hold`` and a number, ``HOLD_BUFFER_PATTERN``), and the
spare buffers in use. A spare (``spare_*``) of a buffer master (``BUF*``)
is in use once its input is on a net other than a spare tie net
(``tie_spare_low_*``). A spare buffer can only serve a fix as a delay, so
it is attributed, listed and counted in the area share like the other hold
buffers. Each session's log names the spare hold buffers apart
(``spare hold buffers: N``) and lists every spare in use with its master.
Only buffer spares count. Spares of other masters in use are the gates and
flops of a functional fix, and a pair of spare inverters is not counted
even where it serves as a delay, so a fix that mends hold should take
buffer spares. A spare is never counted by the name pattern, and a cell of
that name that is not a buffer fails the check.

A hold buffer stands on a scan shift hop when its output reaches, through
buffers alone, only SI pins of scan flops and D pins of lockup latches. One
that also reaches a port, logic or another pin is not counted there. Every
session counts them, writes the count as the row ``scan_hops``, and fails
above 200 (``SCAN_HOP_BUFFERS_MAX``).

Each buffer is attributed to the classes of the endpoints that it serves.
From the buffer's output the check follows each net through buffers and
inverters to the first register, latch, SRAM pin or output port. Where such
a chain meets other logic instead, every endpoint in the fan-out of that
logic is served too. The endpoints of a class are those at which the
session times a hold path of that class. A buffer that serves several
classes counts in each of them and once in the total, so the class rows can
add up to more than the total. Every count comes with the buffers' area and
its share of the standard-cell area, which is the area of every standard
cell except fill and decap.

Each session writes the classes of every buffer in its mode to
``hold_buffers_MODE_CORNER.txt``, one buffer on a line, with ``none`` for a
buffer in no class. The shift session of a corner then reads the
functional one's file. A buffer in no class of either mode serves no timed
hold path, for example one on a reset or on a crossing whose hold is
false. It is counted in the row ``other``, the log names up to ten of them
with their locations, and a single one fails the check. A shift session
fails too when the functional file is missing or lists other buffers.

Shift hold buffers by place
---------------------------

In shift mode the buffers of ``scan_shift`` are also counted by place. The
SRAMs are found in the layout as its block instances, sorted from west to
east. From a mirrored (MY) SRAM to the next SRAM on its right lies a
channel, and from an unmirrored SRAM to the next a gap, each over the
height of the SRAM row. The row must give five channels and four gaps. A
buffer whose cell overlaps one of these boxes counts there, and every other
buffer counts in the logic band. The specification keeps shift hold buffers
out of the channels (section Scan plan), so a single one in a channel fails
the check, and the log names each of them with its location. Note that the
flow's blockages keep only the shift hold repair out of the channels. A
buffer that functional hold repair puts on a path to a scan input lies on a
shift path too, and counts in its channel.

Results
-------

The check fails on a negative worst hold slack in any class or over all
paths of a mode, on hold buffers over 2.5% of the standard-cell area, on
more than 200 hold buffers on scan shift hops, on a shift hold buffer in a
channel, on a hold buffer in no class, and on a
class without a timed hold path. The log of each session names the twenty
worst endpoints below 0 with their slack and startpoint. Each session
writes its rows, and make joins them into ``build/checks/hold/hold.csv``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Column
     - Content
   * - ``corner``, ``mode``
     - The session
   * - ``class``
     - A class above, ``other`` for buffers in no class of either mode (in
       the shift sessions), or ``all``
   * - ``place``
     - ``all``, or for ``scan_shift`` in shift mode ``channel_1`` to
       ``channel_5``, ``gap_1`` to ``gap_4`` and ``logic_band``, numbered
       from west to east
   * - ``worst_hold_slack_ps``
     - Worst hold slack of the class, or of all paths in the row ``all``
   * - ``endpoints_below_0``
     - Endpoints whose worst hold slack is negative
   * - ``hold_buffers``, ``buffer_area_um2``, ``buffer_share_pct``
     - Hold buffers attributed to the row, their area and its share of the
       standard-cell area
   * - ``note``
     - Parasitics, the SRAMs on either side of a channel or gap, or the
       limit and the standard-cell area

``scripts/hold_report_rst.py`` then writes a short document,
``hold_report.rst``, beside the table, whether the check passed or not. It
names the layout, the commit (``git rev-parse --short HEAD``, with
uncommitted changes where ``git status --porcelain`` lists any) and the run,
which you name with ``RUN_NAME``. It lists the failures, then gives the
worst slack and hold buffers of every class at each corner, the shift hold
buffers by place, the spare hold buffers with their classes at FF, and the
totals against the 2.5% limit with the spare buffers among them, the
buffers on scan shift hops against their limit of 200, and the buffers in
no class. A table that lacks a row or has a line that can't be
parsed, a session log without its count of spare hold buffers, counts that
differ between sessions, and a failed git command fail the target and
leave no document. The hand-off takes ``hold.csv`` and ``hold_report.rst``
as the block's hold report::

   make hold-report RUN_NAME=run6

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

In shift mode scan_clk is one domain that reaches the registers through the
clock mux of each functional tree. The skew limit holds over every clock pin
of that domain, across all three trees. The rows of each tree
(``scan_clk via u_fc_clk_mux`` and so on) are printed for information.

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
each ``scan_in`` through buffers, hold cells and inverters (clock inverters
too, which placement repair may put on a flop's output) to a scan input, from the
flop's QN onward, and through each lockup latch, until it reaches the
``scan_out`` of the same chain. A chain that stops, branches, loops or ends
on another chain's output fails, and so does a scan flop on no chain. Spare
flops with their clock tied low are left out, and so are spare flops that a
metal fix clocks but keeps out of scan with SE and SI on their tie nets,
which the tracer lists by name (six in release 1.2). ASAP7's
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

Credit overrun proof
====================

``make prove`` checks the CREDIT_OVERRUN bits of ``fcx_regs_fc`` with a
bounded model check from reset, eight cycles deep
(``tb/formal/credit_overrun.sby``). A model of the interface's rules runs
beside the registers, and every read of SLOTS_FREE must return bit 31 at 1,
bits 30:18 at 0 and bits 17:16 as the model holds them, with a set winning
over a clear in the same cycle. The two bits take every value within two
cycles of reset, so the depth covers every state of them. The target then
runs the same proof on the mutant in which the clear wins
(``tests/cases/credit_overrun_mutants/clear_wins.diff``) and fails unless
the proof rejects it. ``make test`` runs it.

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

Path report
===========

``make path-report`` runs ``scripts/path_report.tcl`` in three sessions of
the same kind as the hold report's: setup at SS in func mode, and hold at FF
in func and in shift mode (``PATH_SESSIONS``). The sessions time on-chip
variation with the common part of the clock paths credited, as sign-off
does. Each session takes the worst path to each
endpoint in every path group and keeps the five worst, so no endpoint
appears twice. For each path it writes the startpoint, endpoint, class,
slack, the times at which the data leave, arrive and are required, and the
four largest steps, which are the delays that single cells or wires add to
the arrival. The class is one of the hold report's classes where the path
matches its selection, and otherwise names the launch and capture clocks
(for example ``other: ring_clk to fc_clk`` for a setup path).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File in ``build/checks/paths``
     - Content
   * - ``setup_func_SS.txt``, ``hold_func_FF.txt``, ``hold_shift_FF.txt``
     - The five paths of each group
   * - ``paths.csv``
     - One row for each path: group, rank, startpoint, endpoint, class,
       slack and the largest steps

The report judges no slack and is not part of ``make checks``. It fails
only when a group can't be made: no layout, no clock tree, or fewer than
five timed endpoints. It has no bad input of its own, because a damaged
layout would fail it only in these ways. Given a layout that does not
exist, each session prints ``path report: FAIL no layout at`` and the path,
and the target exits non-zero.

Slack causes
============

``make slack-causes`` reads the folder of a sign-off run
(``CAUSE_SIGNOFF_OUT``, by default the fast grade's of
``make signoff-respin``), takes the setup endpoints that its timing at SS
lists below 0 in each mode (``timing/MODE/SS/sta.tsv``) with their slack, and
times each endpoint's worst path in a session of its own on the run's SS
parasitics. For each path it gives the cell levels, the delay of cells, of
wires and of repeaters (buffers and inverters), the distance between its
ends, the clock arrival at both ends and the largest cell step, and then a
cause:

* clock, where the launch clock arrives later than the capture clock by
  more than the miss
* wire, where wires and repeaters take 30% or more of the data path
* drive, where one cell takes 25% or more of it
* depth, otherwise

It writes ``causes.csv`` into ``build/checks/causes`` and prints the counts
by cause, by unit and in 10 ps bins of slack. Where a run found no endpoint
below 0, the session lists those below ``CAUSE_SLACK_MAX`` (0 ps). The
report judges no slack. It fails when the run's parasitics or timing facts
are missing, when a line of them does not parse, or when an endpoint is not
in the layout, which ``make slack-causes-bad`` shows with timing facts that
name a register the layout does not have
(``tests/cases/slack_causes_bad/unknown_endpoint.tsv``). The project's
session times some multi-input cells (AO33,
AO332) up to 10 ps slower than sign-off on the same parasitics, so its own
slacks, given beside sign-off's, can be lower.

Handed-over constraints
=======================

``make handoff`` writes each speed grade's constraints for each mode as the
timer writes them from the routed session of each corner
(``fcx_base_func_ss.sdc`` to ``fcx_fast_shift_ff.sdc``), with
every port delay resolved to a number on its reference pin, so that they
need no file of the sign-off installation. ``make handoff-check``
(``scripts/handoff_check.sh`` and ``scripts/handoff_check.tcl``) then shows
that they time the block as the project's own constraints do:

* It fails if a written file sources or includes another file, or names
  the sign-off installation.
* It times the routed database with the final SPEF at both grades in both
  modes at SS and FF, one grade, mode and corner a session: once with
  ``constraints/*.sdc`` and once with the written files. Each session with the written files runs in
  a mount namespace of its own with an empty file system over the sign-off
  installation, and fails if anything there is still visible.
* It fails when the worst setup or hold slack of a pair of sessions differs
  by more than 1 ps, or when a session ends without a number.

The table goes to ``fcx_sdc_check.csv`` in the hand-off folder. The
project's constraints pick their reference registers again at every corner,
as the sign-off installation does, so each corner's files are written in
that corner's session. Release 1.0 handed over the files of SS alone, and
on run 9's layout those moved the functional setup slack at FF by 4.0 ps,
over the 1 ps. TT is not compared.

Power breakdown
===============

``make power-breakdown`` reads the final DEF, the kit's LEFs and the
folder of a sign-off run (``POWER_SIGNOFF``, by default that of
``make signoff-respin``), and sums the per-instance power of the sign-off
command's workload (``power/instances.tsv``) and the cells' areas by kind:
hold buffers on scan shift hops and elsewhere, clock tree buffers and
inverters, clock gates, clock muxes, registers and logic by unit, the
LOOKUP queues, spares, port buffers and the SRAMs. It names the bench run
that gave the activity, and writes ``power_breakdown.csv``,
``clock_gating.csv`` (registers behind a clock gate, and the ungated ones by
unit and by bank with their power), ``vt_breakdown.csv`` (cells, share, area
and power of each threshold flavour, taps and fillers left out) and
``power_breakdown.rst`` into
``build/checks/power``. The sums must equal the sign-off command's power
figures and its standard-cell area to within 0.001 mW and 0.01 um2, and a
missing input or a line that does not parse fails it. A cell whose name
keeps no hierarchy is given the unit that most of its loads belong to.

Hold margins
============

``make hold-margins`` times the final layout at FF in both modes four
times, one corner a session, with its wires taken from the placement
estimate, the global route estimate, the flow's extraction and the sign-off
command's extraction (``MARGIN_SIGNOFF_SPEF``, the FF file of
``make signoff-respin``). ``scripts/hold_margins.py`` then gives the error
of each view against sign-off at the endpoints below 20 ps, as percentiles,
in ``build/checks/hold_margins/hold_margins.csv``. The specification derives
each stage's hold margin from these figures (section Hold margins).

Hold cell trial
===============

``make hold-cell-trial`` copies the routed database of the layout
(``HOLD_TRIAL_BASE``, by default the detailed route stage's), checks that
the trial's written-out cell bar frees the flow's hold cells
(``HOLD_CELLS``) and nothing else, and routes three parts as the flow's
stages do: dense blocks of each hold cell in the north band, a chain of
five before each input of the two SRAMs beside one channel, and an ECO
round with every other cell fixed. Any router marker, unrouted net,
antenna violation or placement fault fails it. ``make hold-cell-liberty``
and ``make hold-cell-access`` tabulate the cells' Liberty figures at SS, TT
and FF and count the router's access points on their pins. The record of
the trial is runs/hold-cells.rst.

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
       buffer. ``hold_report_bad/move_into_channel.tcl`` moves the first
       hold buffer that drives a scan input into the easternmost SRAM
       channel. ``hold_report_bad/add_unserved_buffer.tcl`` puts a buffer
       named ``hold_unserved_reset`` between the fc_rst_n port buffers and
       the reset synchronizer. ``hold_report_bad/use_spare_buffers.tcl``
       puts the first free spare buffer by name in front of the D pin of
       the nearest register, and moves the input of the second onto the
       fc_rst_n port with its output open.
       ``hold_report_bad/add_data_buffers.tcl`` puts BUFx4 cells named like
       hold buffers in front of D pins until they alone are 1.2 times the
       area limit, and ``hold_report_bad/add_scan_hop_buffers.tcl`` puts 201
       BUFx2 in front of SI pins. Each copy is timed in a folder of its own.
     - Negative hold slack at FF in func mode. The moved buffer named in a
       channel at FF in shift mode. ``hold_unserved_reset`` named in no
       class at FF in shift mode. Two spare hold buffers at FF, the first
       listed with a class in both modes, the second listed and named in
       no class. Hold buffers over 2.5% of the area, and more than 200 on
       scan shift hops, counting every added one.
   * - ``clock-report-bad``
     - ``clock_report_bad/damage_trees.tcl`` collapses the ring_clk tree
       onto its root and delays the context SRAMs' clocks by eight buffers
     - No clock tree for ring_clk, fc_clk2 skew over 80 ps
   * - ``scan-shift-bad``
     - ``scan_shift_bad/fcx.v``, eight chains of three flops, with a scan
       enable tied low in chain 2 and a closed clock gate on chain 5
     - Wrong bits on chain 2, unknown bits on chain 5
   * - ``power-breakdown-bad``
     - ``power_breakdown_bad/damage.py`` copies the sign-off folder with
       line 1001 of the instance table cut to three fields, and again with
       the clock group left out of the power log
     - A line that does not parse, a missing power group
   * - ``hold-margins-bad``
     - ``hold_margins_bad/*.csv``, tables of a made-up layout written by
       ``make_tables.py``, with line 4 of one table cut short
     - Line 4 does not parse
   * - ``hold-cell-trial-bad``
     - ``hold_cell_trial/stacked.tcl``, 20 hold cells stacked half a site
       off the grid and fixed there; ``loose_dont_use.txt``, a bar that also
       frees HAxp5; a missing and a garbled marker report; a master that the
       kit lacks
     - Router markers and a placement fault, a bar that frees more than the
       hold cells, a marker reader that fails, an access count that fails
   * - ``check-floorplan-cts-bad``
     - ``check_floorplan_cts_bad.tcl`` moves a flop from chain 3 to chain
       4, adds a lockup latch within one clock tree in chain 5 and moves a
       synchronizer's first stage to the end of chain 6, in a copy of the
       clock tree stage's DEF
     - Unbalanced chains, a latch within one tree, a run that ends on a
       first stage, a change of tree without a latch
   * - ``reset-x-bad``
     - ``reset_x_bad/fcx.sv``, a top whose ``wc_valid`` is never reset
     - ``wc_valid`` is X after the release
   * - ``prove``
     - ``credit_overrun_mutants/clear_wins.diff``, a clear that wins over a
       set in the same cycle
     - A failed assertion on bits 17:16 within the bound
   * - ``bench-mutants``
     - The nine diffs in ``credit_overrun_mutants``
     - Each fails the errors or the resets run of the testbench
   * - ``check-pins-bad``
     - ``pin_check_bad/damage.py`` moves one pin of a copy of the placed
       design and puts another on a different layer
     - Both pins differ from the reference's
   * - ``bench-mutants-fcxw``, ``fcxw-function-check``
     - The six diffs in ``fcxw_mutants`` and the wide SRAM model that ORs a
       write into the old word (``sram_model_bad/or_write.diff``)
     - Each but ``line_stop_removed`` fails the workload or the latency run
       on design-fcxw.json
   * - ``line-stop-test``
     - ``fcxw_mutants/line_stop_removed.diff``, the 64-line stop taken out
     - 65 and 66 lines leave the line buffer for 2,056 and 2,112 bytes
   * - ``two-ahead-test``
     - The three diffs in ``two_ahead_bad``: the tag of a read two lines
       ahead one entry high, the third window line addressed from the
       second, and the read two lines ahead taken out
     - A FIFO entry loaded while valid or halves out of order on design
       fcxw's read path, or no read two lines ahead
   * - ``egress-waits-bad``
     - ``egress_waits_bad/unknown_refusal.diff``, a reader that also refuses
       line 0 with five lines left and five or fewer halves free
     - Waits without a cause on the workload run of design-fcxw.json
   * - ``place-gate-clock-bad``
     - ``place_gate_clock_bad.tcl`` swaps cells of the worst fc_clk2 path
       for their RVT twins until that clock lies a few ps under its gate,
       in a copy of fcxw's placed design
     - fc_clk2 below its own gate, fc_clk passing
   * - ``arbiter-test``
     - The three diffs in ``arbiter_mutants``, at both levels' sizes
     - Pair read loads without a request, writes to the wrong pair, a port
       that writes out of its phase
   * - ``prove-fcxw``
     - The sixteen diffs in ``fcxw_proof_mutants``
     - Each fails the property that its line of ``expected.txt`` names
   * - ``latency-lengths-bad``
     - ``latency_lengths_bad/lengths.log``, a lengths run's log with one
       length at cycle 10 and port 1's count taken out
     - A first beat past the bound of 9 cycles, and no count for port 1
   * - ``handoff-check-bad``
     - The written functional file without the setup uncertainty of fc_clk
       (``handoff_check_bad/drop_uncertainty.sed``), and the written shift
       file with a line that sources the sign-off installation
       (``handoff_check_bad/source_line.sdc``)
     - Slack differs by 28 ps at SS in func mode. The shift file reads
       another file and names the sign-off installation.

What the checks leave out
=========================

* Before routing the hold and clock reports rest on placement estimates.
  Every SRAM figure rests on its typical-only model and is an estimate.
* Paths from ports are not in the crossing classes. The port classes time
  hold against the constraints' port budgets, and the budgets themselves
  are the sign-off command's part.
* A hold buffer is attributed to a class by the endpoints that it reaches,
  not by the path that needed it, so a buffer on a shared endpoint counts
  for every class that ends there.
* The path report's and the slack causes' slacks are those of the
  project's own sessions and can differ from the sign-off command's by up
  to about 16 ps on paths through AO33 and AO332 cells.
* The clock report judges rising edges and late arrivals only. It does not
  judge the insertion of ring_clk and scan_clk.
* The scan shift simulation has no delays, so it shows the chains' order,
  polarity and clocking but no shift-mode timing. It does not simulate
  capture. The balance of the chains and a lockup latch at each change of
  clock tree are the floorplan check's part, which CI runs on the placed
  design and on the clock tree stage's design, where the final order is
  made.
* The four-state run releases the three resets together, with idle frame
  inputs and two ring reads. No frame or event passes, so ``wc_*`` and
  ``evt_data`` are judged only for their valids.
  Each reset alone, mid-traffic and from a random start is the testbench's
  part. ``reset-x-netlist`` runs the synthesized netlist, not the final one.
