===========
Release 1.8
===========

Release 1.8 mends four faults of the ABORT and of the start of egress that a
check of release 1.7 at its pins against the interface guide found, lays
out ``fcx``, ``fcxw`` and ``fcxc`` again from the mended RTL and signs them
off. Nothing else in the function changes. Each fault got a case in the
testbench, written from the interface guide apart from the mend, and each
case failed on release 1.7's RTL before the mend was merged. The design review lists them as 1.7-R1 to 1.7-R4, and
1.7-R5 is the first-beat latency, which reaches the bound of 9 cycles for
some payload lengths where the specification claimed 8.

Run 46 signed off the three new layouts at the base grade and ``fcx`` at
the fast grade with ``--record``. Run 47 recorded ``fcxc`` at the fast grade
and ``fcxw`` on its layout after the hold-buffer fix, with the checks whose
figures the record holds. Run 48 on eac8df6 passed, but its ``fcx`` had
moved its pins from release 1.4's plan. Run 49 laid out ``fcx`` again from
that plan and recorded it at both grades (see fcx's pins), run 50 on
5d7a46d failed the project's clock report on that layout, and run 51 on
68c920b, with the buffers of lent clock time sized on the routed design
(see fcx's clock insertion), decides the release (see Release run).

Faults on release 1.7
=====================

The cases and the lines that they printed on release 1.7 (commit 2bbc6f7's
RTL with the new testbench) are these, the same on ``fcx`` and ``fcxw``. k
counts fc_clk cycles from the cycle in which the testbench drives the first
byte of the CTX_CMD WRITE of the ABORT.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Case
     - Finding
     - Failing lines on release 1.7
   * - abort_sweep_freed_slot
     - 1.7-R1
     - ``port 0, k 119 ...: CTX_STATUS showed the ABORT of rx_id 40 finished
       and its frames left, but no ABORTED event came in 3,000 cycles`` and
       ``a later ABORT of idle rx_id 46 is still busy after 40 polls
       (CTX_STATUS 00000001)``. Port 1 failed at k 118.
   * - abort_ahead_released
     - 1.7-R1
     - The same at k 118 and 117.
   * - abort_delivered_and_discarded
     - 1.7-R2
     - ``port 0, k 119 ..., frame behind delivered: FRAMES_0 reads 5 and
       DISCARDS_0 2, but the frames seen on wc_* give 5 and 1``. ABORTED was
       lost at k 116 (port 0) and 115 (port 1).
   * - abort_pending_lookup
     - 1.7-R3
     - ``ABORTED for rx_id 40 came while its frame that took a slot before
       the ABORT had sent word 0 alone`` and ``the frame that took a slot
       before the ABORT was discarded with ERROR code 3, after ABORTED``.
       With word 2 at k 108 to 140 the frame raised code 3 about 6 cycles
       after ABORTED.
   * - abort_skid_start
     - 1.7-R4
     - ``port 0, ABORT written 30 cycles after B's rx_end, wc_ready at once:
       B delivered at host address 058aecba9ba1f810``, at every delay from
       30 to 60 with ``wc_ready`` raised at once or late.
   * - fc2_reset_skid_start
     - 1.7-R4
     - ``port 0, fc2_rst_n 30 cycles after B's rx_end, wc_ready at once: B
       delivered at host address 081ea79da14e2660, its first beat on wc_* 55
       cycles after the fall``, at every delay.

Causes and mends
================

1.7-R1. In ``fcx_slot_mgr`` the free of a slot came before the sweep's
update in the same cycle, so a sweep in the cycle in which ``done_valid``
freed the slot left ``member_q`` set on a free slot. ``abort_member`` stayed
high, the egress never sent ABORT_DONE, and the context pipeline refused
every later ABORT. The free now comes last in the slot's update and clears
every flag of the slot. A fall of ``fc2_up`` in the freeing cycle could also
discard and count a slot that was being freed, so the sweep and the epoch
change now skip a slot that is freed in their cycle. No error update can
meet a free.

1.7-R2. The formatter marked a frame doomed on a sweep only while it held
the frame's LOOKUP result (``prep_q`` or ``look_sel_q``), so in the cycle
after a load it let the frame start from the view of the slot before the
sweep, while the slot manager discarded it on the same sweep. The formatter
now holds back every frame of a swept RX_ID, and the slot manager discards
every unstarted frame of it, so both decide from the same state.

1.7-R3. A sweep matched only slots whose LOOKUP result had returned. It now
catches every frame of its RX_ID that holds a slot and has sent its LOOKUP,
with or without the result, and a slot whose header has not arrived is held
as a member, with the sweep's RX_ID kept, until its header shows whether it
is one. ABORT_DONE waits for every member. The exchange model's sweep
(``SWEEP_PENDING``) does the same, and the variant with the old rule fails
the new property that no frame that an ABORT ended raises an ERROR.

1.7-R4. When the output register held a beat that ``wc_ready`` had not
taken, the formatter loaded the next frame's first beat into the skid
register and told the slot managers that the frame had started. A first
beat is now loaded only while ``wc_valid`` is low, straight into the output
register, in the cycle in which ``start_valid`` marks the start. The test
reads the registered ``wc_valid``, so ``wc_ready`` reaches no new logic.

``prove-egress`` compares the egress with release 1.3's by induction, to
hold the page-number carry of release 1.4. It now applies the same change
(``tests/cases/egress_1.3_abort_start.diff``) to a copy of release 1.3's
egress, and the fixture stays as released. Every proof, its mutants and the
Murphi models passed on the mended RTL, and the bench passed on ``fcx`` and
``fcxw`` with the payload rates unchanged (132.8 and 132.89 Gbit/s).

The mutant draw of the sign-off command on the first version of the mend
left alive a change to one assignment of ``silent_q`` for a frame caught at
its header. ``silent_q`` is read only where ``discard_q`` is 0, so that
assignment served nothing, and the mend's last version does without it.

Mutants
=======

In run 46 the sign-off command's mutant draw left alive, among others,
``g_port[0].u_slot_mgr.sweep_wait_q[2] stuck at 0`` (control draw, survivor
91 on both levels). The case abort_pending_lookup paused its frame in the
lowest free slot only. It now holds none to seven frames of another RX_ID
ahead on ``wc_ready``, so that the paused frame takes each slot of each
port, and the mutant, built by hand, fails it with ``the frame that took a
slot before the ABORT was discarded with ERROR code 3``.

Latency
=======

The lengths run sends a lone frame of every payload length from 1 to 2,048
bytes on both ports in both write phases. On ``fcx`` the first beats came in
cycles 8 and 9, and 240 of the 2,048 lengths a port reached cycle 9:
payloads of 128m + 1 to 128m + 16 bytes for m = 1 to 15, whose last line
goes to line 0's bank, each in one of the two write phases. On ``fcxw`` 480 lengths a port reached
cycle 9, payloads of 128m + 1 to 128m + 32 bytes for m = 1 to 15. Release
1.7 reached the same cycles, and the old latency run, which sent lone frames
of 1 to 80 bytes and of 2,048 bytes, met none of those lengths, so it read
8. The latency run now holds the window of 129 to 144 bytes, so that the
sign-off figure reads 9.

Testbench time
==============

The sweeps of the new cases took the runs of design.json from about 10 s to
50 s, and under the sign-off command to 46 s, past the 40 s that it repeats
for every netlist and mutant. In run 46 the gate-level runs of the aborts
run took over four minutes each, and ``fcx``'s sign-off at the base grade
took 2,500 s to the end of its DRC check. The lengths run and the full
ranges of the ABORT sweeps therefore moved to ``make bench-long``, which
each level's own checks run, and the runs of design.json sweep k over 100
to 130, which holds every window in which release 1.7 failed, and every
third delay. In a run of ``make bench`` beside other
work the aborts run then took 7.1 s of CPU time against 16.4 s before, and
the ring run 5.7 s with its case now in every slot (see Mutants).

Layout
======

The netlist grew by 387 cells and 50 registers (synthesis: 35,541 cells
against 35,154), the new per-slot flags and the kept sweep RX_ID. The flow
and its settings are release 1.7's, and each level was laid out again from
the start.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - fcx fc_clk
     - fcx fc_clk2
     - fcxc fc_clk
     - fcxc fc_clk2
   * - Placement, fast grade, wires estimated (``make place-gate``)
     - +39.7 ps
     - +123.0 ps
     - +70.5 ps
     - +91.5 ps
   * - Sign-off, fast grade (runs 46 and 47)
     - +10.9 ps
     - +75.8 ps
     - +26.0 ps
     - +113.4 ps
   * - Sign-off, base grade (run 46)
     - +93.9 ps
     - +156.2 ps
     - +109.0 ps
     - +193.8 ps

``fcx``'s gate of 60 ps, release 1.3's loss, failed this placement at 39.7
ps, and its sign-off passes, so each level's gates are now its own losses
on release 1.8's layout: 29 and 48 ps on ``fcx``, 45 ps and 0 on ``fcxc``
(fc_clk2 gained). ``fcx``'s worst placed paths are the ``wc_ready`` inputs of
the egress. Its worst signed-off path is new: from the ABORT sweep's RX_ID
(``u_ctx_pipe.sweep_rx_id``) through the slot manager's sweep match to
``err_need_q``, 787 ps of logic at the base grade, which the mend of 1.7-R3
lengthened. ``fcxw`` (base grade, ``fcx``'s outline) placed at +79.9 and
+167.9 ps and keeps its gates of 0.

On ``fcxw``, the hold report of run 46 failed on one shift hold buffer in
channel 3: ``hold report: FAIL 1 shift hold buffers stand in SRAM channels,
for example hold11589 at x 240.408 y 2.430 in channel_3``. It buffers
``scan_in[2]``, whose pin faces channel 3 in ``fcxw``'s row, straight from
the port, and ``remove_buffers`` keeps a buffer that a port drives
(``RSZ-0097 Instance hold11589 cannot be removed``). Shift hold repair now
moves such a buffer to the row above its channel before it legalizes, and
the hold report passed with no shift hold buffer in a channel. ``fcx``'s
layout is the same byte for byte with the change, and so is
``fcxc``'s, so runs 46 and 47 stand for them.

fcx's pins
----------

Release 1.4 wrote ``fcx``'s pins to a plan, ``flow/fcx_pins.txt``, from
its floorplan's placement of them. ``fcxw`` takes its pins from that plan,
while ``fcx`` left them to the floorplan's rules, which space the pins from
the netlist as well. Release 1.8's netlist moved 385 of the 473 pins, for
example ``wc_data[5]`` from y 94.464 to 96.000 um on the east edge, so the
``fcx`` of runs 46 to 48 was no drop-in for ``fcxw`` or for ``fcx``'s
earlier releases. The sign-off command does not compare levels. CI's pin
check of ``fcxw`` against ``fcx``'s placement found it (``pin check: FAIL
385 pins differ``).

Commit 5d7a46d gives ``fcx`` the plan (``PIN_PLAN`` in ``flow/fcx.mk``).
The floorplan placed every pin from it (``placed 473 pins from
flow/fcx_pins.txt``), and ``make pin-plan`` wrote the plan again from that
floorplan unchanged. Run 49 laid out ``fcx`` again from the same netlist
(sha256 b519645d) with the flow's settings otherwise unchanged, and signed
it off at both grades with ``--record`` on the working tree that became
5d7a46d (``SIGNOFF PASS fcx: 28 passed``, ``SIGNOFF PASS fcx-fast: 28
passed``). ``fcxw``'s pin check against the new placement passed (``pin
check: PASS every pin equals the reference's``). ``fcxw`` and ``fcxc`` do
not read ``fcx``'s pins, so their layouts do not change.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - fcx
     - fc_clk, run 46
     - fc_clk, run 49
     - fc_clk2, run 46
     - fc_clk2, run 49
   * - Placement, fast grade, wires estimated (``make place-gate``)
     - +39.7 ps
     - +20.4 ps
     - +123.0 ps
     - +148.0 ps
   * - Sign-off, fast grade
     - +10.9 ps
     - +9.0 ps
     - +75.8 ps
     - +125.1 ps
   * - Sign-off, base grade
     - +93.9 ps
     - +92.0 ps
     - +156.2 ps
     - +205.6 ps

With the plan's pins the worst paths at both stages are the ``wc_ready``
inputs of the egress, to ``wc_retire_q`` and the output registers (+9.0 ps
at SS at the fast grade, to ``u_egress.wc_retire_q[6]``). The losses from
placement are 11.4 and 22.9 ps, so ``fcx``'s placement gates are now 12 and
23 ps. Hold is +4.7 ps at FF, the standard-cell area 7,844.5 um2 (36.0 um2
less) and its power 12.333 mW at the base grade (0.044 mW more).

fcx's clock insertion (runs 50 and 51)
---------------------------------------

Run 50, ``make signoff SIGNOFF_FLAGS=--release`` on 5d7a46d from a clean
clone, built run 49's ``fcx`` layout byte for byte and ``fcxw``'s and
``fcxc``'s as run 48 had, and ended ``SIGNOFF PASS`` for all five
configurations. The project's clock report failed on ``fcx`` alone:

.. code-block:: text

    [fcx] clock report: SS,func,fc_clk,9877,8,305.0,351.7,46.8,parasitics extracted
    [fcx] clock report: FAIL fc_clk at SS: insertion 351.7 ps at u_egress.wc_data[115]$_SDFFE_PP0P_/CLK, over 350 ps

Six output registers of the egress (``wc_data[3]``, ``[4]``, ``[48]``,
``[86]``, ``[107]`` and ``[115]``) were over 350 ps, all behind one
``BUFx2`` that the global route stage had put in their clock to lend them
time (``useful_skew12497``). fc_clk's tree came out about 35 ps later than on
the layout of run 46: its mean register arrival on the clock tree stage's
estimate was 316.3 ps at SS against 281.5 ps, with more buffer levels on the
way to the east edge, and the lending buffer added the rest. The lending
step does not see the routed tree, so the routed-design repair now sizes each
lending buffer whose registers pass 345 ps at SS to the one of ``BUFx2``,
``BUFx3``, ``BUFx4f``, ``BUFx6f`` and ``BUFx12f`` that gives them the
earliest latest arrival (commit 68c920b). Sizes were tried on run 49's
routed layout first, timed with its extraction: ``BUFx4``, ``BUFx5``,
``BUFx8``, ``BUFx10``, ``BUFx12`` and ``BUFx16f`` each made the registers of
``useful_skew12496`` later than ``BUFx2`` did, and ``BUFx24`` gained 0.5 ps
on those of ``useful_skew12497`` against 8.2 ps for ``BUFx12f``, so only
``BUFx3`` and the ``f`` sizes are offered. On ``fcx`` five buffers changed
size:

.. code-block:: text

    lent clock: useful_skew12494 takes BUFx6f_ASAP7_75t_SL, latest arrival 347.6 to 342.9 ps
    lent clock: useful_skew12496 takes BUFx6f_ASAP7_75t_SL, latest arrival 347.8 to 344.5 ps
    lent clock: useful_skew12497 takes BUFx12f_ASAP7_75t_SL, latest arrival 351.6 to 343.4 ps
    lent clock: useful_skew12499 takes BUFx6f_ASAP7_75t_SL, latest arrival 347.7 to 344.4 ps
    lent clock: useful_skew12501 takes BUFx6f_ASAP7_75t_SL, latest arrival 345.2 to 340.2 ps

The clock report then gave fc_clk 305.0 to 344.7 ps (skew 39.8 ps) and
fc_clk2 327.5 to 343.1 ps. ``fcxw``'s and ``fcxc``'s registers stay under
345 ps, so their layouts do not change: ``fcxc`` built with the new stage
gave the same final DEF (sha256 5d112ea7), and run 51 built both again byte
for byte. The limit holds, but the clock plan's 20 ps of headroom does not:
5.3 ps on fc_clk and 6.9 ps on fc_clk2 (see What was not checked).

Figures against release 1.7
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure (sign-off)
     - fcx 1.7
     - fcx 1.8
     - fcxw 1.7
     - fcxw 1.8
     - fcxc 1.7
     - fcxc 1.8
   * - Setup at SS, base grade
     - +129.8 ps
     - +90.8 ps
     - +94.2 ps
     - +54.7 ps
     - +95.8 ps
     - +109.0 ps
   * - Setup, fast grade
     - +46.8 ps
     - +7.8 ps
     -
     -
     - +12.8 ps
     - +26.0 ps
   * - Hold at FF
     - +3.6 ps
     - +4.7 ps
     - +7.5 ps
     - +7.4 ps
     - +3.9 ps
     - +2.8 ps
   * - Standard-cell area
     - 7,770.8 um2
     - 7,845.0 um2
     - 8,054.3 um2
     - 8,140.7 um2
     - 7,746.9 um2
     - 7,828.6 um2
   * - Standard-cell power, base grade
     - 12.180 mW
     - 12.354 mW
     - 12.264 mW
     - 12.452 mW
     - 12.161 mW
     - 12.229 mW
   * - Placed cells
     - 42,286
     - 42,993
     - 43,643
     - 44,573
     - 41,721
     - 42,907
   * - Frame latency (cycles)
     - 8 (as measured then)
     - 9
     - 8 (as measured then)
     - 9
     - 8 (as measured then)
     - 9

The 1.7 figures are those of the README of release 1.7 (runs 33, 41, 43 and
44). The 1.8 figures of ``fcx`` are those of run 51, and those of ``fcxw``
and ``fcxc`` those of runs 46 and 47, whose layouts runs 48, 50 and 51
built again byte for byte. ``fcxw``'s area is 18.6 um2 under its goal of
8,159.3 um2.

Release run
===========

Run 51 is ``make signoff SIGNOFF_FLAGS=--release`` on commit 68c920b from
a clean clone, beside the locked files, with an empty home folder, in three
lanes of five CPUs, one a level, with nothing else running. It ended
``SIGNOFF PASS`` for ``fcx``, ``fcx-fast``, ``fcxw``, ``fcxc`` and
``fcxc-fast``, each with the lock and record checks, in 86 minutes. The
record check held ``fcx``'s figures to run 49's in ``runs/signoff.csv``.
It built ``fcx``'s layout with release 1.4's pins and the sized buffers of
lent clock time (final DEF sha256 0f3048af, as the working build had made
it), and ``fcxw``'s and ``fcxc``'s byte for byte as runs 48 and 50 had
(d333791e and 5d112ea7).
``eco/fcx-1.8.digests``, ``fcxw-1.8.digests`` and ``fcxc-1.8.digests`` hold
the three as the start of a metal fix and name 68c920b. ``make
metal-eco-start-check`` and ``make metal-eco-start-bad`` were then run for
each level at 4949dc0, each in a lane of five CPUs. Each built its start
from 68c920b in a folder of its own, with the stage's thread count of 4,
and matched its digests (``metal eco start: PASS the start matches
eco/fcx-1.8.digests``, and the same for ``fcxw`` and ``fcxc``), and every
bad start was rejected with its reason.

.. code-block:: text

    [fcx] SIGNOFF PASS fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [fcx] SIGNOFF PASS fcx-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [fcxw] SIGNOFF PASS fcxw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [fcxc] SIGNOFF PASS fcxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [fcxc] SIGNOFF PASS fcxc-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: every level passed its targets
    release: rc=0 in 5160 s

Run 48, the same command on eac8df6, had passed in 106 minutes with a CI
dry run beside it, on the ``fcx`` layout whose pins had moved (final DEF
sha256 baba2d73). Run 50 on 5d7a46d passed the sign-off command on every
configuration in 88 minutes and failed ``fcx``'s clock report alone (see
fcx's clock insertion).

The project's own checks passed at every level: cell report, scan shift
through 8 chains, the four-state reset runs on RTL and netlist, the hold
report by class and place, the clock report and the hand-off views with
their check. ``bench-long`` passed on ``fcx`` and ``fcxw``: every payload
length met 9 cycles (first beats in cycles 8 and 9) with 240 and 480
lengths a port at cycle 9, and the ABORT cases passed over their whole
ranges.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Own check (run 51)
     - fcx
     - fcxw
     - fcxc
   * - SLVT share
     - 5.77%
     - 4.50%
     - 4.57%
   * - fc_clk skew and latest insertion at SS
     - 39.8 and 344.7 ps
     - 38.5 and 327.4 ps
     - 36.6 and 329.4 ps
   * - fc_clk2 skew and latest insertion at SS
     - 15.7 and 343.1 ps
     - 15.0 and 321.7 ps
     - 25.0 and 340.2 ps
   * - Hold buffers, share, on scan hops
     - 1,046, 0.95%, 11
     - 924, 0.80%, 68
     - 1,286, 1.27%, 26

CI
==

A CI dry run of eac8df6, started beside run 48 at a lower priority, failed:
``prove-fcxw-reads`` stopped three of its 50 tasks at their time-out of
1,800 s (``FAIL good ring_frame_5 not proved in 1804 s: ... DONE (TIMEOUT,
rc=8)``), on CPUs that the release run held. A dry run of 393cb2a alone
proved all 50 tasks, but ``prove-egress`` stopped at its time-out of 300 s
(``[egress_equal_prove] DONE (TIMEOUT, rc=8)``). The same induction, run
again beside that dry run with a longer time-out, closed in 314 s
(``DONE (PASS, rc=0)``), so its time-out is now 900 s. A dry run of d55f63b
passed its first lane, with ``prove-egress`` closed, and failed its second
twice. ``fcxw``'s pin check read ``fcx``'s placement while the first lane was
still building it (``pin check: FAIL 385 pins differ``), and the search for
a read two lines ahead in ``prove-fcxw`` stopped at 300 s (``FAIL good
two_ahead did not fail read_two_ahead in 301 s``), where alone it found its
trace in 199 s. ``make test`` now builds ``fcx``'s placement before its
lanes start, and that search has 900 s. The dry run of 6cb40d0 passed in
1,335 s, with ``fcxw``'s pin check reported as a listed miss, because
``fcx``'s pins had moved (see fcx's pins). The dry run of 4949dc0, with
``fcx`` on release 1.4's pins, passed in 1,130 s with nothing else running,
``fcxw``'s pin check included (``[fcxw] pin check: PASS every pin equals
the reference's``).

What was not checked
====================

* The clock plan's headroom. The plan keeps at least 20 ps under the 350 ps
  insertion limit on both functional clocks. On release 1.8, ``fcx`` keeps
  5.3 ps on fc_clk and 6.9 ps on fc_clk2 (run 51) and ``fcxc`` 9.8 ps on
  fc_clk2 (runs 48 and 51). ``fcx``'s tree came out about 35 ps later with
  release 1.4's pins than on run 46's layout, and why the tree builder gave
  it more levels was not found. Building it shallower would need a new
  layout of ``fcx`` and its sign-off, which this release does not hold.
* The sizing of the buffers of lent clock time is judged at SS on the flow's
  own extraction before the routed-design repair routes the changed nets
  again; the clock report on the final layout is what holds the limit. Its
  cell list was chosen from one trial on run 49's layout.

* The four cases sweep k at two ring_clk phases, one a port. Faults 1 and 2
  failed at one or two k values a port on release 1.7, and phases that were
  not tried may have windows of their own.
* The form of fault 3 without a pause cannot be judged from the pins,
  because when the ABORT reaches the frames is not visible there. A frame
  whose first word reaches the pins about a cycle before the sweep reaches
  the slot manager, or later, is discarded with code 3 after ABORTED, which
  the interface guide allows for a frame whose first word arrives while the
  ABORT runs.
* A slot whose header has not arrived holds ABORTED, and every later context
  command, until that header arrives, whatever RX_ID it carries. The
  interface guide says so.
* A kept frame with an empty payload that a sweep or an epoch change
  discards before its end is counted in both DISCARDS and EMPTY. This
  existed before for sweeps after the LOOKUP result and for epoch changes,
  and the mend widens it to sweeps before the result. It is not mended in
  this release, which adds nothing beyond the four faults.
* Mutants that the sign-off command's draw leaves alive: ``scan_mode`` of
  the fc_clk2 clock mux stuck at 0 (all draw), ``read_req`` stuck at 1 in
  the arbiter's pair read load on ``fcx``, the next grant's line compare
  stuck at 1 on ``fcxw``, which its proof answers (``next_hit_line``), and
  ``started_q`` stuck at 0 in the logic of ``silent_q``. ``silent_q`` is read
  only by a failed check, and a frame that has started egress has passed
  its check, so the change shows nowhere (read from the RTL, not proved). No
  test was written for the last, and none for the first two in this
  release.
* SRAM views are typical only, so SRAM timing, power and drop are
  estimates. Power comes from one workload. No density rules, no fault
  count. ``make hold-margins`` was run again on ``fcx``'s layout of run 51
  alone, against run 51's FF extraction: over the 819 functional and 846
  shift endpoints below 20 ps, the flow's extraction sees at most 3.40 and
  3.50 ps more hold slack than sign-off at the 99.9th percentile (median
  +0.79 and +0.87 ps), within the 4 ps that the routed-design margin sets
  aside for it. The margins of ``fcxw`` and ``fcxc`` were not measured
  again.
