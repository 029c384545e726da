==============================
Sign-off from a clean checkout
==============================

Runs 5 and 6 are ``make signoff`` in a fresh clone with an empty build
folder, after the RTL freeze at b59039a (event queue at 32 entries). Run 5
(commit 2b9b45c, ``SIGNOFF_FLAGS=--record``) built every stage from
synthesis to GDS in 5 minutes, ran the whole sign-off in 19 minutes, then the
project's own checks and the hand-off views. Run 6 (commit 0b6ae6e) reused
run 5's stages, since none of their inputs had changed, and ran the same
three steps again.

Run 5 passed 28 checks and failed one::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fcx:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared

The row had stood for the missing ``runs/signoff.csv``. Once the recorded
figures were committed and the row removed, run 6 ended::

    PASS  ir           2 of 2 items passed, 778 s
    PASS  mutants      2 of 2 items passed, 1089 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Compared with run 4 (event queue at 16):

========================================  ============  ============
Figure                                    Run 4         Run 6
========================================  ============  ============
Placed cells                              not noted     48,535
Standard-cell area (um2)                  7,922         8,378
Setup at SS (ps)                          +74.2         +33.9
Hold at FF (ps)                           +11.6         +10.0
Static drop, worst rail                   2.19%         1.95%
Hold buffers, share of cell area          5.2%          5.21%
========================================  ============  ============

The project's own checks on run 6's layout, from ``make checks``:

- hold report: worst hold at FF 38.7 ps (fc_clk to fc_clk2), 33.9 ps
  (fc_clk2 to fc_clk), 17.9 ps (SRAM pins), 27.5 ps (ring synchronizers),
  11.9 ps (scan shift); 5,671 hold buffers, 5.21% of standard-cell area
- clock report at SS: fc_clk 274.4 to 310.0 ps (skew 35.5), fc_clk2 293.6 to
  316.2 ps (22.6), ring_clk 10.1 ps of skew; scan_clk in shift 330.1 to
  411.2 ps, 81.1 ps across its three trees, at most 35.5 ps within one
- cell report: utilization 56.1%, SLVT 1.69% of cells
- scan shift: all 8 chains on the final netlist; four-state reset run: no
  unknown control output

Left open or unchecked: the scan clock's skew across its trees (in
signoff/pending), mutant 105, a count of shift hold buffers in the SRAM
channels, the kit's density rules, and every figure on a path through an
SRAM, which rests on its typical-only view.
