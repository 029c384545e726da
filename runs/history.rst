=======
History
=======

This record holds the release history, the test command in full and the
make targets, which the README leaves out. Each release has its own record
in this folder, and the run table (``README.rst``) names the run behind
every figure.

Release 1.8
===========

Release 1.8 is commit 68c920b and holds the three levels laid out again from
RTL that mends four faults of ABORT and of the start of egress, ``fcx`` with
release 1.4's pins. Run 51, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout, ended ``SIGNOFF PASS`` for ``fcx``, ``fcx-fast``, ``fcxw``,
``fcxc`` and ``fcxc-fast`` (``release-1.8.rst``), and
``eco/fcx-1.8.digests``, ``fcxw-1.8.digests`` and ``fcxc-1.8.digests`` hold
its layouts as the start of a metal fix. Its RTL has the fault of the
classification across an ABORT or ``fc2_rst_n`` that release 1.9 mends
(``release-1.9.rst``), and its ``fcx`` kept 5.3 ps of the clock plan's 20 ps
of headroom under the insertion limit.

Release 1.7
===========

Release 1.7 is commit 2bbc6f7 and holds three levels. ``fcx`` is release
1.4 byte for byte with its neutral metal patch, ``fcxw`` is release 1.6 byte
for byte, and ``fcxc`` is ``fcx``'s netlist of release 1.4 in the slot of
259.200 x 129.600 um. Run 45, ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout, ended ``SIGNOFF PASS`` for ``fcx``, ``fcx-fast``,
``fcx-eco``, ``fcx-eco-fast``, ``fcxw``, ``fcxc`` and ``fcxc-fast``
(``release-1.7.rst``). Its RTL has the four faults of ABORT and of the start
of egress that release 1.8 mends (``release-1.8.rst``).

Release 1.6
===========

Release 1.6 is commit b0873d1 and holds two levels built from one
repository.

``fcx`` is release 1.4, unchanged. Its synthesized netlist, DEF and GDS are
byte for byte those of release 1.4 (commit ad0027c,
``eco/release-1.4.digests``), and ``make signoff`` checks that first, so
release 1.4 is signed off again as it stands. It is signed off at the base
grade against the locked limits (``signoff/fcx.toml``,
``signoff/fcx.limits.toml``) and at the fast grade against the project's
own limits (``signoff/fcx-fast.toml``, ``signoff/fcx-fast.limits.toml``,
which are the locked ones with only the periods and setup uncertainties of
fc_clk and fc_clk2 changed). Its neutral metal patch is signed off at both
grades (``release-1.4.rst``).

``fcxw`` is the derivative, at the base grade only. It is signed off against
its own locked limits (``signoff/fcxw.toml``, ``signoff/fcxw.limits.toml``,
which give each 256x256 SRAM 5.0 mW in the drop analysis and hold ``fcx``'s
die area), and from release 1.6 on it is held to ``fcx``'s payload rate
(132.5 Gbit/s). It is chosen by its design file list (``design-fcxw.json``),
keeps the top module ``fcx`` and passes the locked testbench unchanged
(specification, section Derivative fcxw, and ``release-1.6.rst``).

Run 42, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
b0873d1 with an empty home folder (123 minutes), rebuilt ``fcx``'s DEF and
GDS byte for byte as release 1.4's and ``fcxw``'s as run 40's. It ended
``SIGNOFF PASS`` for every configuration: ``fcx`` and ``fcx-fast`` (29
checks each), the neutral patch on release 1.4's layout built from its own
commit, ``fcx-eco`` and ``fcx-eco-fast`` (30 each), and ``fcxw`` (29), each
with its record check, and every own check, both hand-off checks and the ECO
stage's checks passed. The digests of ``fcxw``'s final DEF and GDS are in
``eco/fcxw-1.6.digests``, and a metal fix of ``fcxw`` starts from them.

Later commits add the directed test of the read two lines ahead and rules of
the read harness, fix the metal-fix start's build of a release whose own
settings name another start, start the derivative's proofs with the other
checks in CI, prove the derivative's read side by induction (from commit
7456515, ``fcxw-read-induction.rst``), and change documents and run records.
The design and its layouts are those of release 1.6.

Changes from release 1.5
------------------------

- ``fcxw``'s payload rate. ``make egress-waits`` counts the egress reader's
  waits by cause on the workload run from outside the RTL and the
  testbench. It put release 1.5's lost rate on 1,413 bank waits that a read
  one line ahead could not cover, because eight halves of FIFO left three
  free in steady flow. The specification derived twelve halves (five held in
  flight, four for a read ahead, three of the formatter's lag at a frame
  boundary) and predicted ``fcx``'s 132.8 Gbit/s before the RTL changed.
  ``FIFO_ENTRIES`` is 12 in ``fcxw``'s configuration and 8 in ``fcx``'s, and
  ``fcxw`` now moves 132.89 Gbit/s with 13,495 registers, as derived.
- The read side of ``fcxw`` has a harness of its own that pushes frames into
  the egress queue, with the reset free (``make prove-fcxw``), and each
  proof mutant must fail the property that it names, among them a FIFO free
  count off by one and the change that the sign-off command's mutant draw
  leaves alive. At the release its three properties were searched to 12
  cycles from any reset and their induction was open. From commit 7456515
  on, ``make prove-fcxw-reads`` proves them by induction with every rule of
  the harness, for eight slots a port and a free reset.
- The read two lines ahead was decided, not assumed. A cover search reaches
  it at a frame boundary, so it is not excluded from coverage, and ``make
  two-ahead-test`` drives that case and checks every half that the formatter
  takes.
- The context pipeline's path that bounded release 1.5 (+39.2 ps) lost its
  time at the clock tree stage, whose repair read late data 6% faster than
  sign-off and swapped the path's fast cells for slow ones. ``fcxw``'s tree
  stage now reads late data at the tables' own delays
  (``CTS_LATE_DATA_FACTOR``), and the path signs off at +627.0 ps.
- Each clock has its own placement gate, timed on the placement's wire
  estimate. On ``fcxw`` both clocks gain from placement to sign-off, so both
  gates are 0 ps, and a bad case fails fc_clk2 alone.

Closed and open at release 1.6
------------------------------

Closed: every check of the sign-off command for both levels, in both modes
and every corner, with the area, power and rate goals, ``fcx`` at both
grades and its neutral patch at both grades, and the project's own checks on
both levels (hold report by path class and by place, clock report, cell
report, scan shift through all 8 chains, four-state reset runs) with their
hand-off views and checks. The bench passed on both levels with coverage and
the sign-off command's mutants (``fcxw``: 99.4% of lines, 99.3% of branches,
29 of 30 and 19 of 20 caught, the one control survivor answered by the proof
mutant ``next_hit_line``). Every proof, the read side's induction included,
the placement gates and the protocol models are closed as well.

Open: nothing in signoff/pending, and no test of the project fails. The read
side's induction, which release 1.6 left open, closes from commit 7456515 on
(``fcxw-read-induction.rst``), and CI runs it.

What was not checked at release 1.6
-----------------------------------

The kit's density rules were not run. The SRAMs have typical views only, so
every figure on a path through an SRAM pin, the SRAM power and the IR drop
are estimates, and the IR drop rests on a bump model of 16 um pads fed at
five points each. Power rests on one workload. The derivative's proofs leave
the data free. The write side's proof holds every rule that the read side's
port model assumes on the ingress port itself, except the free-slot rule,
which rests on the slot managers' own proof (``make prove-slot-free``).
Three points of the model are not proved: the next head without its valid
and the order of the buffer's tags rest on a reading of the RTL, and the
line data on a one-off query that found them outside every rule
(``port-model.rst``). The egress proof of
release 1.4 covers equal power-up values and a reset in the first cycle,
and the proofs are two-state. No fault count was run. No metal patch of
``fcxw`` was made. ``fcxw``'s placement gates rest on one layout, on which
both clocks gained from placement to sign-off. The Liberty views model
functional mode only, and shift mode at the top level must be timed flat
(integration guide).

Building each release
=====================

Make ``build/`` a link to an empty folder first.

- Release 1.7: check out commit 2bbc6f7 and run ``make signoff`` there. It
  compares ``fcx``'s layout with ``eco/release-1.4.digests``, signs off
  release 1.4's neutral patch (``eco/neutral_pair_1.4.eco``,
  ``signoff/fcx-eco.toml``, ``signoff/fcx-eco-fast.toml``) and builds
  ``fcxw`` and ``fcxc``, whose digests are in ``eco/fcxw-1.6.digests`` and
  ``eco/fcxc-1.7.digests``.
- Release 1.6: ``make signoff`` in its checkout (``SIGNOFF_FLAGS=--release``
  for the release bars) builds and signs off both levels, and ``make signoff
  LEVEL=fcx`` or ``LEVEL=fcxw`` one. For ``fcx`` it compares the layout with
  ``eco/release-1.4.digests``, signs it off with ``signoff/fcx.toml`` and
  ``signoff/fcx-fast.toml``, runs the own checks and ``make handoff``, then
  builds release 1.4's layout from commit ad0027c, applies
  ``eco/neutral_pair_1.4.eco``, signs the patched layout off with
  ``signoff/fcx-eco.toml`` and ``signoff/fcx-eco-fast.toml``, and runs the
  ECO stage's checks. For ``fcxw`` it builds the layout in build/fcxw, signs
  it off with ``signoff/fcxw.toml``, runs the own checks and ``make handoff
  LEVEL=fcxw``. The digests of ``fcxw``'s final DEF and GDS are in
  ``eco/fcxw-1.6.digests``, from which a metal fix of ``fcxw`` starts.
- Release 1.5: check out commit dbe4522 and run ``make signoff`` there.
  ``fcxw``'s digests of that release are in ``eco/fcxw-1.5.digests``
  (``release-1.5.rst``).
- Release 1.4: check out commit ad0027c and run ``make signoff`` there. Its
  digests are in ``eco/release-1.4.digests``.
- Release 1.3: check out commit d3df483 and run ``make signoff`` there. Its
  digests are in ``eco/release-1.3.digests`` (``release-1.3.rst``).
- Release 1.2: check out commit 9b3b32d and run ``make signoff`` there. It
  extracts commit 1db2396, builds release 1.1's layout, checks it against
  ``eco/release-1.1.digests`` and applies ``eco/credit_overrun.eco``
  (``release-1.2.rst``).
- Release 1.1 or 1.0: check out commit 1db2396 or ff47144 and run ``make
  signoff`` there. Release 1.0 has no spare cells.

The test command
================

``make test`` runs, for ``fcx``, the sign-off command's lock, design, bench,
coverage and mutant checks, the proofs of the credit overrun bits, of the
counters and the egress page-number successor against release 1.3 and of the
LOOKUP queue bounds, then the layout flow at the fast grade through detailed
placement with its equivalence proof, the early sign-off of the constraints,
the floorplan check and the placement gate with their bad cases, and the
clock tree stage with the chain check on the final scan order. It runs the
bank arbiter test at both levels. For ``fcxw`` it runs the same sign-off
checks on ``design-fcxw.json``, the flow checks at the base grade with the
pin check, the derivative's mutants and bad SRAM model through the bench,
the egress wait count with its bad case, the line stop test, the directed
test of the read two lines ahead and the frame buffer proofs with the read
side's induction (``make prove-fcxw-reads``).

It took 1,516 s in a CI dry run of commit db89eaa alone with an empty home
folder, about the 25 minutes aimed at, of which the induction took 1,633 s
of solver time on its four CPUs beside the other checks. A dry run of
11cd95b before it passed with the induction's results removed by the
bench's own proof, which empties ``build/formal``. Commit db89eaa moved the
derivative's proofs to ``build/proofs`` and made the induction fail when any
result is missing.

Make targets
============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make bench``, ``make bench-sim``
     - every testbench run in Verilator, and in the four-state simulator
   * - ``make bench-long``, ``make bench-long-fcxw``
     - the long runs outside sign-off: every payload length's first-beat
       latency, and the ABORT cases over their whole ranges, on ``fcx`` or
       ``fcxw`` (``latency-lengths-bad`` is its check's bad case)
   * - ``make model``
     - the Murphi models of the exchange protocol and the context pipeline
       (needs Debian's rumur)
   * - ``make place``, ``make gds``
     - synthesis through detailed placement, and on to GDS
   * - ``make place LEVEL=fcxw``, ``make signoff LEVEL=fcxw``
     - the same for the derivative ``fcxw``, whose frame buffer is four
       fakeram7_256x256, in build/fcxw at the base grade. Every layout,
       check and hand-off target takes ``LEVEL``, and the settings of each
       level are in ``flow/fcx.mk`` and ``flow/fcxw.mk``
   * - ``make check-pins``, ``make check-pins-bad``
     - the placed pins against ``fcx``'s, and the check on a copy with one
       pin moved and one on another layer
   * - ``make pin-plan``
     - the plan of ``fcx``'s pins, ``flow/fcx_pins.txt``, written from
       ``fcx``'s floorplan. ``fcxw`` and, from release 1.8, ``fcx`` place
       their pins from it
   * - ``make place LEVEL=fcxc``, ``make signoff LEVEL=fcxc``
     - the same for the compact derivative ``fcxc``, ``fcx``'s netlist in
       the slot of 259.2 x 129.6 um, at both grades (``flow/fcxc.mk``)
   * - ``make pin-plan LEVEL=fcxc``, ``make check-pins LEVEL=fcxc``
     - ``fcxc``'s plan, ``flow/fcxc_pins.txt``, spaced again from
       ``fcx``'s in its order, and the check that holds the placed pins to
       it and each edge to ``fcx``'s order, with two bad cases
   * - ``make bump-array``
     - the level's bump sources for the drop analysis, from the M9 straps of
       its own grid (``signoff/fcx.bumps.toml``, ``signoff/fcxc.bumps.toml``)
   * - ``make density-picture``, ``make check-floorplan-outline-bad``
     - the placed design's cell density by bin and by region, and the bad
       case that builds ``fcxc`` in ``fcx``'s outline
   * - ``make prove-slot-free``, ``make prove-slot-free-bad``, ``make
       fcxc-checks``
     - the slot managers' free-slot proof at both levels' sizes with its
       mutants, and ``fcxc``'s flow checks as CI runs them
   * - ``make congestion-picture``
     - the congestion map of the global routes and the usage of each routing
       cell
   * - ``make signoff``
     - release 1.7, every level in two lanes, ``fcx`` beside ``fcxw`` and
       then ``fcxc``, the last with its sign-off at both grades, own checks
       and hand-off. Release 1.6 built both levels. For ``fcx``: the layout to GDS against
       release 1.4's digests, the whole sign-off at both grades, the own
       checks, the hand-off views, and the neutral metal patch on release
       1.4's layout with its sign-off at both grades and the ECO stage's
       checks. For ``fcxw``: its layout, sign-off, own checks and hand-off
   * - ``make signoff-respin``
     - the layout to GDS, the whole sign-off at both grades, the own checks
       and the hand-off views
   * - ``make bench-fcxw``, ``make bench-fcxw-sim``, ``make
       bench-mutants-fcxw``, ``make fcxw-function-check``
     - the locked testbench on ``design-fcxw.json`` in Verilator and in the
       simulator, the derivative's mutants, and the mutants with the bad
       SRAM model and the line stop test in one pass
   * - ``make prove-fcxw``, ``make arbiter-test``, ``make line-stop-test``
     - the derivative's frame buffer proofs and their mutants, the bank
       arbiter's unit test at both levels and the ingress port's 64-line
       stop
   * - ``make layout-release-check``
     - ``fcx``'s layout against release 1.4's digests
   * - ``make place-gate``, ``make place-gate-bad``, ``make
       place-gate-clock-bad``
     - the placed design's setup slack of each clock on the placement's wire
       estimate against its own gate (60 ps on ``fcx`` at the fast grade, 0
       ps on ``fcxw``), the gate on a stretched fc_clk path, and on an
       fc_clk2 path slowed under its gate
   * - ``make two-ahead-test``, ``make prove-fcxw-reads``, ``make
       prove-fcxw-reads-bad``
     - the directed test of ``fcxw``'s read two lines ahead, which checks
       every half taken and every write cache beat, with its four bad cases,
       the read side's proof by induction, and two proof mutants that must
       each leave a task of that proof unproved
   * - ``make egress-waits``, ``make egress-waits-bad``
     - the egress reader's waits by cause on the workload run of the level's
       RTL, and the count's rejection of a reader with a refusal that has no
       cause
   * - ``make prove-carries``, ``make prove-egress``
     - the unbounded proofs of the counters and of the egress against
       release 1.3's RTL, and their mutants
   * - ``make prove``
     - the bounded proof of the credit overrun bits, and its rejection of a
       mutant
   * - ``make prove-lookup``
     - the unbounded proofs of the LOOKUP queue bounds, the same bounds less
       one, the full queues, and the queue against a FIFO
   * - ``make power-breakdown``, ``make hold-margins``, ``make
       hold-cell-trial``
     - the area and power breakdown of a sign-off run, the error of each
       stage's view of the wires against sign-off's extraction, and the
       routed trial of the hold cells
   * - ``make handoff``
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both grades'
       constraints for both modes at each corner and the hold report in
       build/fcx/handoff, with ``make handoff-check``
   * - ``make checks``
     - the project's own checks on the final layout
   * - ``make hold-report``, ``make path-report``, ``make slack-causes``
     - the hold report by path class and place, the five worst setup and
       hold paths, and a sign-off run's failing setup endpoints by cause and
       unit (setup at ``FLOW_GRADE``, ``fast`` unless given)
   * - ``make spares-picture``
     - the final layout's signal wires with the spare clusters marked
   * - ``make metal-eco``, ``make metal-eco-bad``, ``make
       metal-eco-signoff``
     - the metal-only ECO stage on a patch (``ECO_PATCH``, ``ECO_RELEASE``,
       by default the neutral patch on release 1.4's layout built from its
       commit), its patch reader on every bad patch, and the sign-off of the
       patched layout with the base layers frozen
   * - ``make metal-eco-start-bad``, ``make metal-eco-masks``, ``make
       metal-eco-masks-bad``
     - the start check on its bad starts, and the layer by layer comparison
       of the start's and the patched GDS with its bad cases
