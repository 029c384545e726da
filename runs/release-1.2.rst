===========
Release 1.2
===========

Release 1.2 adds CREDIT_OVERRUN_0 and CREDIT_OVERRUN_1 to SLOTS_FREE, with
bit 31 reading 1 (see the interface, Credit overrun), as a functional
metal-only fix on the base layers of release 1.1. It is the first RTL change
since the freeze. Its layout is release 1.1's, rebuilt from commit 1db2396
and checked against that release's digests, with the patch
``eco/credit_overrun.eco`` applied by the metal ECO stage. The release also
times capture hold on the synchronizer first stages again, and the same
patch mends the three that then missed on the 1.1 base. Run 13 recorded the
figures, and run 14, from a clean checkout, decides the release.

The change
==========

NOT_KEPT_p counted the frames that break the credit rule together with the
frames that PORT_ENABLE drops, so software could not tell a link partner
that overruns its credit from a disabled port. ``fcx_rx_port`` now passes
its term for a first word with no free slot to ``fcx_regs_fc``, which holds
one bit a port, cleared by a WRITE of 1 to 0x0030 or by ``fc_rst_n``, with a
set winning over a clear in the same cycle.

The testbench cases came first, written from the interface text. On the RTL
of release 1.1 (``BENCH_RTL`` on a copy of it) the errors run gave 28
mismatches and the resets run 38, every ``case overrun_*`` among them. The
first lines::

   [1063.2 ns] case overrun_part_bit: SLOTS_FREE reads 0x80000808 after power-up
   MISMATCH 1323.2 ns: register 0030 reads 00000808, expected 80000808 (mask ffffffff)
   MISMATCH 19753.2 ns: register 0030 reads 00000000, expected 80030000 (mask ffffffff)
   [20193.2 ns] case overrun_write_clear: each CREDIT_OVERRUN bit cleared alone by its WRITE, both by 0x00030000, and WRITEs that change nothing
   MISMATCH 20633.2 ns: register 0030 reads 00000000, expected 80030000 (mask ffffffff)

With the changed RTL every run passes. ``make bench-mutants`` catches all
nine mutants of the new logic (set term, clear term, priority of set over
clear, bit positions, bit 31, reset), the clear-wins mutant only by the
sweep of case ``overrun_set_clear_race``, whose READ and WRITE boundaries
both fall at offset 107. ``make prove`` proves the bits on ``fcx_regs_fc``
within its bound and rejects the clear-wins mutant. In run 13 coverage stayed
at 99.9% of lines and 99.7% of branches, and the sign-off command's own
mutant draw caught 29 of 30 and 19 of 20, as in release 1.1.

A review of the interface text on paper, made without the RTL or the
testbench, found that the pins show the same-cycle rule only as a relation
between a READ and a WRITE, and six points of wording. The interface was
corrected, and the design review results hold them as DR-15 to DR-18.

The patch
=========

The patch takes 30 spares of three clusters. The ECO guide gives its
derivation, the nets that it taps and the clock leaves of the new flops.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Cluster
     - Spares
     - Function
   * - 24
     - 2 SDFHx1, 2 INVx1, 2 AO32x1, 1 BUFx2
     - ``req_wdata[17:16]`` of the fc_clk handshake on the ring_clk side,
       and one capture hold buffer
   * - 25
     - 2 SDFHx1, 2 INVx1, 2 AO32x1, 3 BUFx2
     - ``acc_wdata[17:16]`` on the fc_clk side, and three capture hold
       buffers
   * - 3
     - 2 SDFHx1, 2 AO32x1, 3 NOR2x1, 1 OAI22x1, 2 OR2x2, 2 OA332x1,
       1 INVx1, 1 AO21x1
     - CREDIT_OVERRUN_1:0, the 0x0030 decode, the clears and the read data
       of bits 16, 17 and 31

The stage rerouted 66 nets and no other: the 30 new nets, the 20 nets of
the start that the patch taps or cuts, three clock leaf nets and 13 tie
nets. A first version took port 1's reset from ``net4722``, and the router
then moved one neighbour net (``_17944_``), which the stage refused. Both
ports now take ``net4701``.

The GDS of release 1.1 and the patched GDS differ on 12 of 42 layers, all
of them metal and cut masks (``make metal-eco-masks``, run 13). No base
layer differs, and neither do M8, M9 or their cuts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - XOR polygons
     - XOR um\ :sup:`2`
     - Layer
     - XOR polygons
   * - M2
     - 1,179
     - 2.263
     - V1
     - 345
   * - M3
     - 1,148
     - 3.927
     - V2
     - 402
   * - M4
     - 625
     - 5.613
     - V3
     - 287
   * - M5
     - 271
     - 6.665
     - V4
     - 112
   * - M6
     - 86
     - 6.737
     - V5
     - 44
   * - M7
     - 24
     - 3.514
     - V6
     - 16

Each of the 12 changed masks is a cost of the fix. M7 and V6 change
because the clock leaf nets and the longer new nets use them, so a fix
confined to fewer masks would have had to forbid those layers to the
router.

.. image:: fcx-spares-1.2.png
   :width: 720
   :alt: Spare clusters of release 1.1, with clusters 3, 24 and 25 marked where the patch takes spares

What each check compared
========================

* equiv proved the patched netlist equal to this checkout's synthesis of the
  changed RTL (13,350 registers in the synthesized netlist, 6 more than in
  release 1.1), with ``scan_en`` at 0, and rtl proved it equal to the changed
  RTL. The six spare flops matched the RTL's registers under their spare
  names.
* frozen compared the patched layout with the rebuilt start: ports,
  placement, base layers, pins, pin order, outline and the clock tree held,
  the clock tree but for the six spare flops listed under ``except``, and
  V7, M8, V8 and M9 unchanged. cells_added, cells_removed, cells_moved and
  cells_resized were 0, and nets_rerouted was 66.
* crossings took the two ring_clk write data flops as held data of the
  fc_clk handshake, from their own ``[[crossing]]`` entry.
* gatesim ran every run of the testbench, the new cases included, on the
  synthesized and the patched netlists.
* The own checks ran on the patched layout. The scan shift check traced all
  8 chains as in release 1.1 and listed the six spare flops as left out of
  scan. The clock report found 10,263 fc_clk sinks (4 more) and 296 ring_clk
  sinks (2 more). The hold report counted the four spare buffers. The cell
  report and both four-state reset runs passed.
* ``make handoff`` wrote every view of the patched layout, and its check
  passed.

Figures against release 1.1
===========================

Release 1.1's figures are those of runs 9 and 11 on the same base layers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2 (run 13)
   * - Setup at SS (func)
     - +52.1 ps
     - +52.1 ps, the same path
   * - Hold at FF (func / shift)
     - +11.6 / +12.2 ps
     - +11.6 / +9.5 ps
   * - Worst hold through a patched net (flow extraction)
     -
     - +43.1 ps at FF, setup +253.6 ps at SS
   * - Skew at SS: fc_clk / ring_clk / scan_clk
     - 30.4 / 2.4 / 65.2 ps
     - 30.4 / 3.1 / 65.2 ps
   * - Hold buffers
     - 5,502, 434.05 um\ :sup:`2`, 4.976%
     - 5,506 with 4 spares, 434.34 um\ :sup:`2`, 4.979%
   * - Spares in use
     - 0
     - 30 of 1,184
   * - Nets rerouted
     -
     - 66
   * - Signal wire
     - 537,472 um
     - 537,934 um (the stage counted 467.8 um added)
   * - Static IR drop (VSS)
     - 1.95%
     - 1.95% (13.7 mV) at 66.7 mW
   * - Placed cells, cell area
     - 49,394, 8,509.7 um\ :sup:`2`
     - the same

The shift-mode hold at FF fell to +9.5 ps because capture into the first
stages is timed again. Its worst path runs from ``fc_rst_q`` to the first
stage of ``u_fc_link.u_sync_ack_rst``, which had +10.7 ps on the 1.1 base
and needs no buffer. The ring_clk skew grew by 0.7 ps where two flops joined
one of its leaves.

Runs
====

Run 13 was ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout
at commit 819fa8d, with document changes not yet committed. It ended
``SIGNOFF PASS fcx-overrun: 29 passed``, and the own checks, the hand-off
and the ECO stage's bad cases and mask comparison passed, in 26 minutes. Its
figures are in ``runs/signoff.csv``.

Run 14 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of commit 9b3b32d with an empty home folder. It rebuilt release 1.1's layout,
which the start check found equal to the digests, and a patched DEF and GDS
byte-identical to run 13's. It ended::

   SIGNOFF PASS fcx-overrun: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check passed against run 13's figures, and the own checks,
``make handoff`` with its check, the patch reader's nine bad patches, the
start check's seven bad starts and the mask comparison's bad cases passed,
in 34 minutes. ``runs/hold-report.rst`` is the hold report that it
generated.

A respin
========

Run 15 built this RTL's own layout with new base layers (``make
signoff-respin SIGNOFF_FLAGS=--record``, working checkout at commit 5523001)
and ended ``SIGNOFF PASS fcx: 28 passed``, with setup +55.7 ps at SS, hold
+12.1 ps, 49,230 placed cells and 5,132 hold buffers (4.67%). The own checks
and the hand-off check passed. The flow's hold repair mends the capture hold
of the first stages there. The respin is not a release, because it would
need every mask.

Left unchecked
==============

* The kit's density rules were not run.
* The SRAM has a typical view only, so every figure on a path through an
  SRAM pin, the SRAM power and the IR drop are estimates.
* The IR drop rests on a bump model of 16 um pads fed at five points each.
* The six spare flops are not scanned, so the faults of the new logic are
  not covered by the scan patterns, and no fault count was run for them.
* The access-cycle rule is checked at the pins only as the relation between
  a READ and a WRITE, and the sweep covers port 0 only.
