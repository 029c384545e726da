=======================
Scan shift hold buffers
=======================

The Okeechobee-FCX hold report of release 1.0 counts 2,987 hold buffers
(225.6 um2, 2.63% of the standard-cell area) on scan shift paths, more than
half of all 5,453 and twice the 1,476 at the SRAM pins. This record takes the
layout of run 7 (commit 4d1968c, release 1.0 layout) apart hop by hop to find
what sets that count, and estimates what three changes would save. It is an
analysis only, and no flow setting was changed.

How it was measured
===================

A timing session of its own read the final DEF of run 7 with the flow's
SPEF, the FF cells and ``constraints/shift.sdc`` with propagated clocks, and
a second one read ``constraints/func.sdc``. For each scan endpoint (SI of the
13,338 scan flops, D of the two lockup latches, the eight ``scan_out``
ports) it walks back through buffers to the launching pin and counts the hold
buffers on the way. It then takes the worst hold path of the endpoint and
reads the launch clock's early arrival, the capture clock's late arrival, the
clock reconvergence credit, the library hold time and the slack. The skew of
a hop is the capture arrival less the launch arrival and the credit, which is
what the hop's own delay must cover. The leaf of a flop is the clock net on
its CLK pin. There are 595 leaf nets, 467 of them behind a clock gate, with a
median of 19 flops each. The core of the session is::

    read_def fcx.def
    read_sdc constraints/shift.sdc     ;# after set ::clock_tree_built 1
    read_spef fcx.spef
    find_timing_paths -path_delay min -to $scan_ends -group_path_count 100000 -endpoint_path_count 1
    get_property [get_pins $flop/CLK] arrival_min_rise   ;# and arrival_max_rise

The slack of a hop without its buffers is its slack less the delay from the
launching pin to the endpoint, plus the delay of an unbuffered hop of the
same length. Across the 10,500 unbuffered hops that delay is 0.17 ps (median)
up to 5 um and 0.36 ps from 5 to 10 um. The session finds the same 2,987
buffers as the hold report.

Hold repair numbers its buffers in the order that it inserts them. The clock
tree, global route and ECO stage databases and logs of run 8, whose final DEF
is byte-identical to run 7's, give the number at which each repair started.
That gives the stage and the mode of every buffer.

What sets the count
===================

Every buffered flop-to-flop hop joins two flops on different leaves of one
tree, and no hop within a leaf has a buffer. At zero skew a hop keeps a
median of 27.0 ps of slack (40.8 ps from CLK to QN, less 6.2 ps of SI hold
time and 8 ps of uncertainty) and never less than 10.2 ps. Within a leaf the
skew stays between -2.3 and 3.7 ps. The serpentine of the scan stitch runs
after global placement, before the tree exists, so it ignores the leaves, and
8,738 of the 13,328 hops (66%) change leaf. Their skew at FF has a median of
8.5 ps, a 90th percentile of 16.7 ps and a maximum of 29.0 ps. Of the hops
with more than 12 ps of skew 86% are buffered, and of those under 8 ps less
than 1%.

=================================  ======  =============  ============
Hop, FF, shift mode                Hops    Buffered hops  Hold buffers
=================================  ======  =============  ============
Within one leaf                    4,590   0              0
Across leaves, skew below 8 ps     4,069   30             30
Across leaves, skew 8 to 12 ps     2,139   603            603
Across leaves, skew 12 to 16 ps    1,420   1,153          1,156
Across leaves, skew 16 ps and up   1,110   1,012          1,195
Lockup latch in and out            4       1              1
``scan_in`` to the first flop      8       2              2
Last flop to ``scan_out``          8       0              0
Total                              13,348  2,801          2,987
=================================  ======  =============  ============

The lockup latches do not matter. There are only two, and the one buffer at
a latch (chain 1, from the latch into the fc_clk flop) was put there by the
functional repair, which times that hop as an fc_clk2 to fc_clk path. In
shift mode the latch gives that hop half a cycle.

The margin sets how far the skew may go. Hold repair runs at the clock tree
and global route stages with a 10 ps margin and in the ECO with 5 ps, at
every corner, and FF is the corner that binds. Without their buffers no hop
would be short of 10 ps at SS, and 25 would be at TT. On the final wires, 1,578 of the 2,798 buffered
cross-leaf hops would fall below 10 ps without their buffers, 364 below 5 ps
and only 48 below 0. The other 1,220 hops were buffered on an earlier
stage's estimate. At the global route stage, the hops that got buffers there
had a median of 9.6 ps of slack without buffers (90th percentile 13.4 ps) on
that stage's wires, so half of them were short of the margin by less than
half a picosecond, and some not at all. Each such hop then gets a whole
BUFx2 (14 to 15 ps at FF) or BUFx4 (18 to 19 ps), and buffered hops end with
a median slack of 26.1 ps (at least 17.5 ps). The skew estimates were not at fault, since each hop's
skew on the final wires is within -2.1 and +1.3 ps (10th and 90th
percentiles) of its global route estimate. No repair takes a buffer out
again once later wires show that it is not needed.

Which repair placed them
========================

Functional mode times the SI pins too, because case analysis holds
``scan_en`` at 0 but leaves the SI hold check in place. Below the clock muxes
both modes use the same trees, so every hop has the same skew at FF in both
modes (median 8.5 ps). The functional repair runs first at each stage and so
placed 88% of the buffers:

============  ===========================  ======================
Stage         Functional repair (on hops)  Shift repair (on hops)
============  ===========================  ======================
Clock tree    2,361 (912)                  457 (74)
Global route  1,721 (1,446)                525 (221)
ECO           284 (274)                    105 (60)
Total         4,366 (2,632)                1,087 (355)
============  ===========================  ======================

The first figure is what the layout holds of each repair, and the figure in
parentheses is what of it is on scan hops. Before each shift repair the flow
takes the buffers on scan-input paths out of the SRAM channels (176 over the
three stages, see the record "Scan clock skew and the SRAM channels"), and
mending those paths again would explain about half of the shift repair's
355. Its other 732 buffers are on paths that end elsewhere and were not
analysed here. Taking the
SI pins out of functional timing would hand the same hops to the shift repair
and save nothing by itself.

Likely saving
=============

To estimate what a change would save, a model recomputes each hop's slack
from the flops' clock arrivals, the credit at the deepest common clock pin,
the launching flop's CLK-to-QN delay and the capturing flop's SI hold time.
On run 7 it gives the measured skew of every hop to within 0.01 ps. A hop
short of the margin gets one buffer for every 16.4 ps (the median in place)
of shortfall. On the final wires the model finds 1,596 buffers for the run 7
order at 10 ps, where the flow placed 2,984 on these hops, so the stages
place 1.87 times what the final wires call for. The last column applies that
factor, at 0.0755 um2 per buffer (the mean of the 2,987). The hold cells
change the size of each buffer and not the count of buffered hops.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 13 25

   * - Change
     - Hops across leaves
     - Buffers on the final wires at 10 / 5 / 0 ps margin
     - Likely buffers
     - Saving
   * - None (run 7)
     - 8,738
     - 1,596 / 377 / 48
     - 2,984
     - none
   * - Order by leaf after the tree
     - 590
     - 42 / 7 / 0
     - about 80
     - about 2,900, 219 um2
   * - 5 ps margin on scan hops
     - 8,738
     - 377 at 5 ps
     - about 700
     - about 2,280, 172 um2
   * - HB1xp67 and HB3xp67 for BUFx2 and BUFx4
     - 8,738
     - 1,596 at 10 ps
     - 2,801
     - 186, 56.8 um2

The order by leaf runs the domain's leaves in a serpentine of 20 um bands by
their centres and each leaf's flops in a serpentine of 5 um bands, and cuts
the order into eight chains as now. It needs the chains stitched again after
the clock tree, or stitched within the clusters that the tree builder will
use. The flops then change leaf 590 times, the hops grow from 44,980 to about
52,500 um in all (about 1.5% of the placed wire length), and only 100 hops
keep less than 13 ps of slack against 2,435 now. This is the fix to take.
With the kit's hold cells as well, the 80 or so buffers left would take
about 5 um2, and the hold-buffer share would fall from 4.95% to about 2.5%.

A 5 ps margin still covers the 2 ps by which the skew estimates miss the
final wires, but HOLD_MARGIN serves every path, and the saving above counts
only scan hops. The kit's hold cells HB1xp67 (0.058 um2, 15 to 17 ps at FF)
and HB3xp67 (0.087 um2, 29 to 36 ps) are barred today by the weak-cell
pattern ``*xp*_ASAP7*`` in LAYOUT_DONT_USE. Most hops are short by less than
one buffer's delay, so a hold cell saves only the second buffer of the 186
hops that have two, plus area.

Not checked
===========

* No layout was built with another order, margin or cell. The savings are
  estimates on the final wires of run 7 at FF, and they assume that the
  stage estimates add in the same proportion. A new order also changes the
  load on QN, the legalized placement and the functional repair, which the
  model leaves out.
* The current order was checked at SS and TT on the final wires, and the
  changes were modelled at FF only.
* The sign-off extraction at FF (one file serves all three sign-off corners)
  gives the same picture, with a median cross-leaf skew of 8.6 ps and 1,700
  hops short of 10 ps without buffers, against 1,586 on the flow's SPEF.
* The stage and mode of each buffer rest on the stage databases and logs of
  run 8 and on the repair's insertion order.
* The release 1.0 layout has no spare cells. A rerun on a later layout must
  leave out the spare_* flops, whose SI is tied low.
* A tighter skew target for the clock trees (CTS_MAX_SKEW is 40 ps) would
  also shorten the cross-leaf skew, and was not estimated.
* The session's scripts were not committed. You can rebuild them from the
  commands above.
