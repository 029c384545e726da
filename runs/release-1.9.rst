===========
Release 1.9
===========

Release 1.9 mends one fault that a check of release 1.8 at its pins against
the interface guide found, lays out ``fcx``, ``fcxw`` and ``fcxc`` again
from the mended RTL and signs them off. Nothing else in the function
changes. The design review lists the fault as 1.8-R1. Each of its four forms
got a case in the testbench, written from the interface guide apart from
the mend, and each case failed on release 1.8's RTL before the mend was
merged. The new netlist's clock tree on ``fcx`` passed the 350 ps insertion
limit, and the clock muxes now take their SLVT cell before the trees are
built (see Clock insertion).

Run 52 signed off the three new layouts at every grade with ``--record``,
with the project's own checks. Run 53 on 1acd8f9 decides the release
(see Release run).

The fault on release 1.8
========================

An ABORT's sweep, a header caught after the sweep, or the epoch change of
``fc2_rst_n`` decided a frame's fate before its last word, and the
classification at the last word was then overruled. An empty payload was
counted in both DISCARDS and EMPTY, and a frame with ``rxN_error`` lost its
PORT_ERROR event. The cases and the lines that they printed on release 1.8
(commit 2c9f499's RTL with the new testbench, the same on ``fcx`` and
``fcxw``) are these.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Failing lines on release 1.8
   * - abort_empty_payload
     - ``port 0, fill 1 and empty payload, paused after word 0: FRAMES_0
       +0, DISCARDS_0 +1 and EMPTY +1, expected +0, +0 and +1``, in 18 of
       18 trials (fill 1 to 3, paused after word 0, 1 or 2, both ports)
   * - abort_port_error
     - ``port 0, payload 8 bytes with MAC error, paused after word 2: 0
       PORT_ERROR code 1, 1 ABORTED and 0 other events of rx_id 300,
       expected 1, 1 and 0``, in 8 of 8 trials
   * - fc2_reset_empty_payload
     - ``FRAMES_0 +0, DISCARDS_0 +1 and EMPTY +1, expected +0, +0 and +1``,
       in 6 of 6 trials
   * - fc2_reset_port_error
     - ``0 PORT_ERROR code 1, 0 ABORTED and 0 other events of rx_id 300,
       expected 1, 0 and 0``, in 8 of 8 trials
   * - abort_last_word
     - ``failed at 118 119 119 120 ... 125 on port 0 and 117 118 ... 124 on
       port 1``, every trial whose last word came after the ABORT reached
       the slot
   * - fc2_reset_last_word
     - ``failed at 5 6 7 8 9 10 11 12 on port 0 and 4 5 6 7 8 9 10 11 on
       port 1``, every trial whose last word came after the fall

The first four pause the frame before its last word and send it after the
ABORT or the sweep has ended. The last two send the last word in each
fc_clk cycle of a window around the moment at which the ABORT or the fall
reaches the slot, so that one trial meets it in the cycle of the last word.

Cause and mend
==============

In ``fcx_slot_mgr`` the sweep, ``catch`` (a frame whose header arrives after
the sweep) and ``stale`` (a frame of an earlier epoch) set ``discard_q`` and
``silent_q`` and counted the discard at once, also for a frame that had not
ended. At its end ``fcx_rx_port`` classified the frame: ``END_DROP`` for an
empty payload, which it counted in EMPTY, or ``END_PORTERR``, whose error
operation was gated by ``discard_q``. The slot manager now marks such a frame
(``held_q``) and discards it at its last word only if the port ends it as a
kept frame (``END_QUEUE`` or ``END_ERROR``). Sweeps and epoch changes also
pass over an ended frame that its port dropped or reported (``unkept``), so
a sweep no longer silences a PORT_ERROR that waits for its credit, and an
epoch change no longer counts an ended empty frame whose LOOKUP is pending.
The netlist has 16 registers more (synthesis: 35,838 cells against
35,541).

The exchange model sends a PORT_ERROR for every frame that ends with
``rxN_error`` while ``fc2_up`` is set, and ``make model`` passes with every
broken variant failing as expected. Every proof and its mutants passed on
the mended RTL (``make prove``, ``prove-carries``, ``prove-egress``,
``prove-lookup``, ``prove-slot-free`` and its bad cases, ``prove-fcxw``,
``prove-fcxw-reads`` and its bad cases, ``arbiter-test``). The bench passed
on ``fcx`` and ``fcxw`` with the payload rates unchanged (132.8 and 132.89
Gbit/s), frame latency 9 and R_RDY latency 2.

Mutants
=======

The mend changed the sign-off command's draw. On its first run the control
draw of ``fcx`` left alive, among others, ``~started_q[e]`` stuck at 1 in
``unkept`` (survivor 96), which drops a frame in egress from the ABORT's
members, and ``kept_end`` stuck at 1 in ``~kept_end`` (survivor 93). Case
abort_egress_held holds a frame of the aborted RX_ID in egress on a low
``wc_ready``, in each slot of each port, and requires ABORTED after its last
beat; it fails survivor 96 (``ABORTED came while beat 2 of 2 waited on
wc_*``). The last-word cases and a tighter bench model, which requires a
MAC-error frame's PORT_ERROR whatever an ABORT of the RX_ID in its header
did, leave 93 dead too. fc2_reset_egress_held and
abort_port_error_arriving were added beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutants caught (run 53)
     - fcx
     - fcxw
   * - whole draw
     - 28 of 30 (1 proved equivalent)
     - 29 of 30 (2 proved equivalent)
   * - control draw
     - 19 of 20
     - 20 of 20

``fcxc`` shares ``fcx``'s netlist and draw. Release 1.8 caught 29 of 30 and
18 of 20 on every level, from another draw.
Clock insertion
===============

On the new netlist ``fcx``'s fc_clk tree came out with its latest register at
352.3 ps at SS on the routed layout, over the 350 ps limit, although the
routed-design repair sized the lending buffers (``lent clock:
useful_skew16519 takes BUFx12f_ASAP7_75t_SL, latest arrival 357.9 to 352.1
ps``). The tree builder's own figure was ``Latency 325.2 - 351.3 ps``, with
a mean register arrival of 333.0 ps at SS against 316.3 ps on release 1.8.
The way to the latest register showed where the time went (clock tree
stage, SS):

.. code-block:: text

    u_fc_clk_mux.u_select    AO22x2_ASAP7_75t_R    fanout   1  arrival  75.3   (mux input 28.1)
    clkbuf_0__14262_         BUFx12_ASAP7_75t_SL   fanout   1  arrival 109.7
    clkbuf_2_0_0__14262_     BUFx12_ASAP7_75t_SL   fanout   3  arrival 164.0
    clkbuf_3_2__f__14262_    BUFx12_ASAP7_75t_SL   fanout   3  arrival 208.8
    clkbuf_leaf_2__14262_    BUFx12_ASAP7_75t_SL   fanout  11  arrival 256.6
    clkbuf_5_8__f__14262_    BUFx12_ASAP7_75t_SL   fanout  11  arrival 309.6
    clkbuf_leaf_93__14262_   BUFx12_ASAP7_75t_SL   fanout  46  arrival 354.4

The RVT AO22 of the scan clock mux, which the RTL names, took 47 ps and
handed the root buffer a slow edge. Two trials from the same placement were
judged at the routed-design repair. With the SLVT AO22 alone, fc_clk's tree
ran 282.0 to 304.8 ps (mean 288.7) and the routed latest register 323.2 ps,
setup at the fast grade +68.5 ps, 1,062 hold buffers. With the SLVT AO22 and
a buffer list of ``BUFx12``, ``BUFx16f`` and ``BUFx24`` the tree ran 254.7 to
277.2 ps and the routed latest register 300.7 ps, but setup fell to +55.6 ps
and fc_clk2, balanced to the later ring_clk tree, came to 318.7 ps. The
first is the smaller change and keeps the plan's 20 ps of headroom, so the
clock tree stage now swaps the AO22 of the three clock muxes for the SLVT
cell (``CLOCK_MUX_MASTER``). No lending buffer then passes 345 ps, so the
routed-design repair changes none.

Layout
======

Each level was laid out again from the start with the new netlist and the
clock mux cell. ``fcx`` keeps release 1.4's pins, and ``fcxc`` takes
``fcx``'s netlist by its new sha256 (ed27928b).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - fcx fc_clk
     - fcx fc_clk2
     - fcxc fc_clk
     - fcxc fc_clk2
   * - Placement, fast grade, wires estimated (``make place-gate``)
     - +31.1 ps
     - +82.4 ps
     - +57.7 ps
     - +133.3 ps
   * - Sign-off, fast grade (run 52)
     - +48.3 ps
     - +40.8 ps
     - +11.8 ps
     - +42.5 ps
   * - Sign-off, base grade (run 52)
     - +131.3 ps
     - +206.7 ps
     - +94.7 ps
     - +123.0 ps

Each level's placement gates are its own losses on this layout: 0 and 42
ps on ``fcx`` (fc_clk gained), 46 and 91 ps on ``fcxc``. ``fcxw`` placed at
+86.7 and +196.5 ps and signed off at +88.7 and +210.8 ps, and keeps its
gates of 0. fc_clk2's fast-grade slack on ``fcx`` fell from +125.1 to +40.8
ps (``u_ctx_pipe.u_bank_pipe1.w_addr[7]`` to ``rec_host_addr[40]``), and
fc_clk2 now sets ``fcx``'s worst fast-grade setup.

Figures against release 1.8
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure (sign-off)
     - fcx 1.8
     - fcx 1.9
     - fcxw 1.8
     - fcxw 1.9
     - fcxc 1.8
     - fcxc 1.9
   * - Setup at SS, base grade
     - +90.8 ps
     - +131.3 ps
     - +54.7 ps
     - +88.7 ps
     - +109.0 ps
     - +94.7 ps
   * - Setup, fast grade
     - +7.8 ps
     - +40.8 ps
     - 
     - 
     - +26.0 ps
     - +11.8 ps
   * - Hold at FF
     - +4.7 ps
     - +2.0 ps
     - +7.4 ps
     - +5.4 ps
     - +2.8 ps
     - +4.3 ps
   * - Standard-cell area
     - 7,845.0 um2
     - 7,949.8 um2
     - 8,140.7 um2
     - 8,079.7 um2
     - 7,828.6 um2
     - 7,822.1 um2
   * - Standard-cell power, base grade
     - 12.354 mW
     - 12.507 mW
     - 12.452 mW
     - 12.260 mW
     - 12.229 mW
     - 12.362 mW
   * - Placed cells
     - 42,993
     - 44,410
     - 44,573
     - 43,722
     - 42,907
     - 42,854
   * - fc_clk latest insertion at SS
     - 344.7 ps
     - 323.3 ps
     - 327.4 ps
     - 305.6 ps
     - 329.4 ps
     - 309.1 ps
   * - fc_clk2 latest insertion at SS
     - 343.1 ps
     - 299.5 ps
     - 321.7 ps
     - 267.5 ps
     - 340.2 ps
     - 288.4 ps

The 1.8 figures are those of release 1.8's README (run 51), and the 1.9
figures those of run 53, whose layouts are run 52's byte for byte. ``fcx``'s
standard-cell power is 0.085 mW under its goal of 12.592 mW, and its hold
slack of +2.0 ps is on an input path in shift mode.

Release run
===========

Run 53 is ``make signoff SIGNOFF_FLAGS=--release`` on commit 1acd8f9 from
a clean clone, beside the locked files, with an empty home folder, in three
lanes of five CPUs, one a level. It ended ``SIGNOFF PASS`` for ``fcx``,
``fcx-fast``, ``fcxw``, ``fcxc`` and ``fcxc-fast``, each with the lock and
record checks, in 119 minutes. The record check held every configuration to
run 52's figures in ``runs/signoff.csv``. It built the three final DEFs byte
for byte as run 52 had (sha256 2fc65735, 24789abc and 2f881f28).
``eco/fcx-1.9.digests``, ``fcxw-1.9.digests`` and ``fcxc-1.9.digests`` hold
them as the start of a metal fix and name 1acd8f9. ``make
metal-eco-start-check`` and ``make metal-eco-start-bad`` were then run for
each level at 9944d65 on five CPUs, each building its start from 1acd8f9 in
a folder of its own, and each matched its digests (``metal eco start: PASS
the start matches eco/fcx-1.9.digests``, and the same for ``fcxw`` and
``fcxc``), with every bad start rejected.

.. code-block:: text

    [fcxw] SIGNOFF PASS fcxw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [fcxc] SIGNOFF PASS fcxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [fcx] SIGNOFF PASS fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [fcxc] SIGNOFF PASS fcxc-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [fcx] SIGNOFF PASS fcx-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: every level passed its targets
    release: rc=0 in 7168 s

The sign-off command noted that the bench's runs took 50 s on ``fcx`` and
45 s on ``fcxw`` in all (``over 40 s makes gatesim and mutants slow``), with
the three lanes running side by side. That lengthened the gate-level and
mutant checks, and the run took 33 minutes more than run 51.

The project's own checks passed at every level: cell report, scan shift
through 8 chains, the four-state reset runs on RTL and netlist, the hold
report by class and place, the clock report and the hand-off views with
their check. ``bench-long`` passed on ``fcx`` and ``fcxw``: every payload
length met 9 cycles, with 240 and 480 lengths a port at cycle 9, and the
ABORT, reset and last-word cases passed over their whole ranges.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Own check (run 53)
     - fcx
     - fcxw
     - fcxc
   * - SLVT share
     - 5.42%
     - 4.71%
     - 3.77%
   * - fc_clk skew and latest insertion at SS
     - 49.7 and 323.3 ps
     - 49.3 and 305.6 ps
     - 46.4 and 309.1 ps
   * - fc_clk2 skew and latest insertion at SS
     - 13.5 and 299.5 ps
     - 29.3 and 267.5 ps
     - 24.3 and 288.4 ps
   * - Hold buffers, share, on scan hops
     - 1,062, 0.96%, 25
     - 830, 0.69%, 67
     - 981, 0.88%, 23

CI
==

A CI dry run of 9399a2a (the release's layouts, digests, pictures and
history) from a clean clone with an empty home folder, with nothing else
running, passed in 1,873 s (``ci: rc=0 in 1873 s``, ``test: both lanes
passed``), ``fcxw``'s pin check against ``fcx`` included (``pin check: PASS
every pin equals the reference's``). That is 31 minutes against the aim of
20. The sign-off command's bench took 51 s on ``fcx`` and 53 s on ``fcxw``
there (``over 40 s makes gatesim and mutants slow``), and its mutant check
446 and 456 s, so the cases of this release cost CI most of its extra
time. The parts of ``make test`` that the changes touch had also been run
on their own before the release run: the placement gates of every level with their bad
cases at the new gates (``placed slack: PASS``, ``place-gate-bad: the gate
rejected the stretched path``, and on ``fcxw`` ``place-gate-clock-bad``),
``make model``, every proof with its bad cases, ``arbiter-test``,
``design-check`` and the bench on both levels.

What was not checked
====================

* The last-word windows come from a kept frame's measured last delivered
  offset, not from a signal inside the block, and they rest on the block
  handing out the lowest free slot first. The ABORT cases run at two
  ring_clk phases, one a port.
* Survivors of the sign-off command's draw. On ``fcx`` and ``fcxc``: 13,
  ``rst_q`` stuck at 0 in ``enable | rst_q`` of the header clock gate of
  port 1's slot 1. The header fields behind that gate have no reset and are
  written by every header before a reader takes them, so clocking them in
  reset shows nowhere (read from the RTL, not proved). 14, and 15 on
  ``fcxw``, ``scan_mode`` stuck at 0 at the select inverter of the fc_clk
  mux, which changes the clock only while fc_clk runs in scan mode, and the
  bench stops it there. 94 (control), ``read_req`` stuck at 1 in the term
  that loads a buffer pair's read; why no run tells it apart was not found.
  No test was written for these in this release.
* A slot whose header has not arrived holds ABORTED, and a later ABORT,
  until that header arrives. The interface guide says so.
* The worst hold slack of ``fcx`` is +2.0 ps at FF, on the input path from
  ``rx0_data[20]`` in shift mode, against +4.7 ps on release 1.8. ``make
  hold-margins`` was run on each new layout against run 52's FF extraction
  at the base grade. At the 99.9th percentile of the endpoints below 20
  ps, the flow's extraction sees 4.18 and 4.22 ps more hold slack than
  sign-off on ``fcx`` (func and shift), 4.00 and 4.06 ps on ``fcxw`` and
  3.31 and 3.31 ps on ``fcxc`` (medians +0.80 to +1.10 ps). On ``fcx`` that
  is up to 0.22 ps over the 4 ps that its routed-design hold margin of 6 ps
  sets aside for it, so a path repaired to that margin could sign off at
  about 1.8 ps. ``fcxw``'s margin is 9 ps. Sign-off's hold passes at every
  level, and the margin was not raised in this release.
* CI's time, 1,873 s in the dry run of 9399a2a, is over its aim of 20
  minutes. No run was shortened in this release.
* SRAM views are typical only, so SRAM timing, power and drop are
  estimates. Power comes from one workload. No density rules, no fault
  count.
