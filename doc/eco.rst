==============================
Okeechobee-FCX metal-only ECO
==============================

The base layers of ``fcx`` hold 32 clusters of spare cells, each cell with
its inputs tied low and its output open (see the specification, section
Spare cells). A metal-only fix connects some of those spares into the logic
and changes nothing but wires and vias. Every cell of the released layout,
fill included, keeps its master, place and orientation, so the masks of
the base layers stay as released.

The metal ECO stage makes such a fix from a patch file on the routed layout
of a release. It routes only the nets that the patch changes and writes the
patched layout into a folder of its own, so that the release's layout is
never touched. This guide is written for you as the engineer who makes the
fix.

Running the stage
=================

The stage needs a start layout, which make always builds from committed
files. By default the start is this checkout's own final layout
(``build/fcx/final/fcx.odb``, release 1.4 at its commit), checked against
``eco/release-1.4.digests``, and the patch is the neutral inverter pair of
release 1.4, so this patches release 1.4 with a change of no function::

   make metal-eco

A fix on an earlier released layout names the release's commit. Release 1.3
is commit d3df483 with ``eco/release-1.3.digests`` and its neutral patch
``eco/neutral_pair_1.3.eco``, and release 1.2 is release 1.1 (commit 1db2396)
with the credit overrun patch. Both have the base grade alone, so their
sign-off leaves out the fast grade's configuration::

   make metal-eco-signoff ECO_RELEASE=d3df483 ECO_PATCH=eco/neutral_pair_1.3.eco ECO_SIGNOFF_FAST_CONFIG=
   make metal-eco ECO_RELEASE=1db2396 ECO_PATCH=eco/credit_overrun.eco ECO_SIGNOFF_CONFIG=signoff/fcx-overrun.toml

Make extracts the release's commit with ``git archive`` into
``build/eco/release-<commit>/``, runs its own flow there with ``make final``
in a clean environment, so that no setting of your checkout leaks into it,
checks the result against the release's digests and patches it. To patch
another release, name its commit, and with an empty ``ECO_RELEASE`` the
start is this checkout's own final layout::

   make metal-eco ECO_RELEASE=<commit> ECO_PATCH=<patch>

The commit must hold the spare stage, which release 1.1 is the first to
have. Note that the stage itself, the patch and the sign-off configuration
come from your checkout, while the start layout comes from the release.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Variable
     - Meaning
     - Default
   * - ``ECO_PATCH``
     - The patch file
     - ``eco/neutral_pair_1.4.eco``
   * - ``ECO_RELEASE``
     - A commit whose flow builds the start layout, or empty for this
       checkout
     - empty
   * - ``ECO_START_DIGESTS``
     - The digest file of the start, or ``none``
     - the file in ``eco/`` that names the release's commit, and
       ``eco/release-1.4.digests`` for this checkout's own layout
   * - ``ECO_SIGNOFF_CONFIG``, ``ECO_SIGNOFF_FAST_CONFIG``
     - The sign-off configurations of the patched layout at the base and
       the fast grade, or an empty fast one for a release of one grade
     - ``signoff/fcx-eco.toml``, ``signoff/fcx-eco-fast.toml``
   * - ``ECO_CPUS``, ``ECO_THREADS``
     - CPUs and threads of the stage, and of the release's flow
     - ``BACKEND_CPUS``, ``BACKEND_THREADS``
   * - ``ECO_OTHER_NETS_MAX``
     - Nets outside the patch that the router may move
     - 0
   * - ``ECO_CLUSTER``, ``ECO_RADIUS``
     - Cluster and radius in um for ``metal-eco-spares``
     - none, 15

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - What it does
   * - ``metal-eco-start``
     - Builds the start layout only
   * - ``metal-eco-check``
     - Reads the patch against the start layout and lists its edits,
       without changing anything
   * - ``metal-eco``
     - Patches, routes and checks the layout, then writes its GDS
   * - ``metal-eco-spares``
     - Lists the free spares of every cluster, and with ``ECO_CLUSTER`` the
       inputs around that cluster with their slack
   * - ``metal-eco-bad``
     - Shows that the patch reader rejects every bad patch in
       ``tests/cases/metal_eco_bad``
   * - ``metal-eco-signoff``
     - Runs the sign-off of the patched layout at both grades
       (``ECO_SIGNOFF_CONFIG`` and ``ECO_SIGNOFF_FAST_CONFIG``) into
       ``build/eco/signoff`` and ``build/eco/signoff-fast``
   * - ``metal-eco-start-check``, ``metal-eco-start-bad``
     - Checks the start against its digests, and shows that the check
       rejects every bad start in ``tests/cases/metal_eco_start_bad``
   * - ``metal-eco-masks``, ``metal-eco-masks-bad``
     - Compares the start's GDS with the patched GDS layer by layer, and
       shows the comparison on its bad cases
   * - ``metal-eco-spares-picture``
     - Draws the spares picture with the spares that the patch takes
   * - ``signoff``
     - Release 1.4 whole: the block's own sign-off at both grades, checks
       and hand-off, then the neutral patch with its sign-off at both
       grades, and the ECO stage's bad cases and mask comparison

The patched layout goes to ``metal_eco/`` beside the start's ``final/``
folder, which is ``build/fcx/metal_eco/`` by default.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``fcx.odb``, ``fcx.def``, ``fcx.v``
     - Patched database, its DEF and its netlist
   * - ``fcx.spef``, ``fcx.gds``
     - Parasitics extracted from the patched wires, and the merged GDS
   * - ``metal_eco.log``
     - The stage's log, with the slack of every scene before and after
   * - ``patch_setup.rpt``, ``patch_hold.rpt``
     - The worst setup path at SS and hold path at FF through each changed
       net
   * - ``drc.rpt``, ``antenna.rpt``, ``electrical.rpt``
     - Router markers, antenna violations and slew, capacitance and fanout
       violators, each empty when there are none

What the stage does
===================

The stage runs in the layout tool on the start database, in this order:

#. It reads the whole patch and checks it against the start layout. A patch
   that fails stops the stage before the first edit, and nothing is written.
#. It times the start with the start's own SPEF, in both modes at every
   corner, and records the place of every cell and every shape of every
   routed net.
#. It opens an incremental routing session and makes the edits. The spares
   that the patch takes, and their tie nets, are kept from repair in the
   release, so that is lifted for the edits and set again after them.
#. Every net that gained or lost a pin loses its whole wire. That includes
   the tie net of each spare taken, because its old wire still reaches the
   pin that is now on another net.
#. It closes the session, which routes those nets globally, and then routes
   them in detail on M2 to M7.
#. It fails if any cell was added, removed, moved, resized or changed its
   status, if the router left a marker, or if more nets outside the patch
   were rerouted than ``ECO_OTHER_NETS_MAX`` allows.
#. It writes the database, DEF and netlist, extracts the new wires and times
   the patched layout again.

The router loads every sound wire of the design and routes only the nets
without one, but it may move other wires to make way. The stage compares
every net's shapes before and after the route, so you see each net that
moved. On the neutral patch the four changed nets were routed in 3 s on
three threads and no other net moved, and a trial with a spare flop on a
ring_clk leaf moved none either. The stage therefore routes in the full
database and needs no separate session in which the other nets are held as
fixed wires. If a larger fix moves other nets, look at them in the
log, and raise ``ECO_OTHER_NETS_MAX`` only if you accept that their masks
change too.

Checking the start
==================

With ``ECO_RELEASE`` the stage patches a layout that make has just rebuilt
from the release's commit. Before the patch is read, the rebuilt
``final/fcx.def`` and ``final/fcx.gds`` are compared with the digests that
were recorded for the release, so that no patch is made on a layout that
differs from the one that was released. If the start has no GDS yet,
make writes it first with ``make gds`` in the release's folder.

The DEF is compared by its sha256, because the flow writes the same DEF on
every rebuild. The GDS writer of release 1.1 stamps the time of writing
into the BGNLIB record and into every BGNSTR record, so two rebuilds of the
same layout differ in those bytes alone. The GDS is therefore compared by
its content sha256, which is taken over the record stream up to ENDLIB
with the twelve date words of each of those records set to zero. The check
reads every record, and it fails on a truncated file, a record of a bad
length or type, or anything but zero padding after ENDLIB.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - File of release 1.1
     - sha256
     - Content sha256
   * - ``fcx.def``, run 9 and run 11
     - ``ecc13936f569...``
     -
   * - ``fcx.gds``, run 9
     - ``88cd7fc988aa...``
     - ``8c92d09b5468...``
   * - ``fcx.gds``, run 11
     - ``a733cabfc794...``
     - ``8c92d09b5468...``
   * - ``fcx.gds``, rebuilt for the ECO
     - ``61ab7bb6857d...``
     - ``8c92d09b5468...``

The flow now writes GDS without dates. The same DEF then gives the same
GDS byte for byte, and its sha256 equals its content sha256 (the release
1.1 DEF written so gives ``8c92d09b5468...`` for both). The content sha256
stays the check, so that starts written either way compare alike.

Make takes the digest file in ``eco/`` whose ``commit`` line names the
release, which is ``eco/release-1.1.digests`` for ``ECO_RELEASE=1db2396``.
You can name another file with ``ECO_START_DIGESTS``. If no file names the
commit, the stage stops before the patch and says so. Give
``ECO_START_DIGESTS=none`` to patch such a start anyway, and the stage will
report that the start was not checked. Without ``ECO_RELEASE`` the start is
your checkout's own layout, which is checked against
``eco/release-1.4.digests`` once that file stands, or against the file you
give. The result goes to ``start_check.log`` in ``metal_eco/``, and the
check runs again only when the start, the digest file or the script
changes.

A digest file holds three lines, each a key and a value, and ``#`` starts a
comment:

.. code-block:: text

   commit 1db23960c516b5b800ce07879de494d4d118818f
   def_sha256 ecc13936f569c57b944d31e007fb2e942baad34222b94da56d31e4ec9babd799
   gds_content_sha256 8c92d09b5468afdd7c60bf8883d4452f76655f02c897c08fb513895a1ad6036c

To record a new release, print both digests of its final layout and write
them with the full commit::

   python3 flow/metal_eco_start.py digest build/fcx/final/fcx.def build/fcx/final/fcx.gds

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - What it does
   * - ``metal-eco-start-check``
     - Builds the start if needed and checks it against its digests
   * - ``metal-eco-start-bad``
     - Shows that the check rejects every bad start in
       ``tests/cases/metal_eco_start_bad`` with the reason that
       ``expected.txt`` gives, and that it passes the real start

The bad DEF and GDS files are copies of the real start, which
``make_cases.py`` writes into ``ECO_START_BAD_OUT`` (``build/eco/start_bad``
by default).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Expected result
   * - ``moved_instance``
     - Rejected, because ``spare_25_0`` is one site to the right in the DEF
   * - ``moved_shape``
     - Rejected, because the last boundary of the GDS is moved by 4 database
       units
   * - ``truncated_gds``
     - Rejected, because the GDS ends inside a record
   * - ``missing_gds``
     - Rejected, because there is no GDS
   * - ``other_layout``
     - Rejected, because the digest file gives the patched layout of the
       neutral patch
   * - ``other_commit``
     - Rejected, because the digest file names the commit of release 1.0
   * - ``no_gds_digest``
     - Rejected, because the digest file has no GDS line
   * - ``redated_gds``
     - Accepted, because only the dates of the GDS differ

Comparing the masks
===================

``make metal-eco-masks`` compares the start's GDS with the patched GDS
layer by layer and writes ``masks.rpt`` in ``metal_eco/``. The top cell
holds the kit's cells and the vias as instances, so the shapes of each layer
are flattened and compared by an XOR in KLayout's hierarchical mode, which
keeps identical cells as cells. Labels are compared as text and place.
Every layer is named from the platform's KLayout files. The DEF layer map
of ``asap7.lyt`` gives the router's names (``M2``, ``V1``, ``M2.PIN``), and
``asap7.lyp`` names the rest (``Active drawing``). A layer that neither
names stops the comparison, as does a file that cannot be read.

The metal and via layers of the layer map, in every datatype, are in the
class ``metal``, and every other layer is in the class ``base``. The
comparison fails if a base layer differs, because a metal-only fix must
leave those masks as released. The sign-off check ``frozen`` compares DEF
files, which hold none of the layers inside the kit's cells.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Column
     - Meaning
   * - ``layer``, ``gds``
     - The layer's name and its GDS layer and datatype
   * - ``class``
     - ``metal`` or ``base``
   * - ``result``
     - ``same`` or ``differs``
   * - ``xor_polygons``, ``xor_area_um2``
     - Polygons and area of the XOR of the two flattened layers
   * - ``texts_differing``
     - Labels found in one file only

On the neutral patch on the layout of run 11, 8 of the 42 layers differ and
no base layer does. Two runs of the comparison on three threads took
139 s and 158 s, in 0.9 GB.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Layer
     - GDS
     - XOR polygons
     - XOR area (um2)
     - Class
   * - M2
     - 20/0
     - 154
     - 0.2590
     - metal
   * - M3
     - 30/0
     - 61
     - 0.6420
     - metal
   * - M4
     - 40/0
     - 32
     - 0.1721
     - metal
   * - M5
     - 50/0
     - 3
     - 0.0576
     - metal
   * - V1
     - 21/0
     - 58
     - 0.0188
     - metal
   * - V2
     - 25/0
     - 31
     - 0.0100
     - metal
   * - V3
     - 35/0
     - 17
     - 0.0073
     - metal
   * - V4
     - 45/0
     - 2
     - 0.0012
     - metal

``make metal-eco-masks-bad`` compares the start's GDS with itself and with
copies that ``tests/cases/mask_compare_bad/make_cases.py`` writes into
``ECO_MASKS_BAD_OUT`` (``build/eco/masks_bad`` by default). It fails unless
each case gives the result that ``expected.txt`` names.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Expected result
   * - ``itself``
     - No layer differs
   * - ``added_metal``
     - M6 alone differs, by a square of 1 um at the centre of the die
   * - ``added_base``
     - Fails, because the same square on the active layer changes a base
       layer
   * - ``unnamed_layer``
     - Fails, because layer 255/0 has no name in the layer map
   * - ``truncated``
     - Fails, because the file cannot be read

Picture of the spares in use
============================

``make metal-eco-spares-picture`` draws the signal wires of the patched
GDS (M2 to M7) with every spare cluster in red, each spare that is already
in use in the start in orange, and each spare that the patch takes in
white, with a legend below the die. A spare is in use once any of its pins
is on a net other than a tie net, which the script reads from the nets of
the start's DEF and the patched DEF. The log lists the spares taken. The
picture goes to ``runs/fcx-spares-1.2.png`` unless you set
``ECO_SPARES_PICTURE``. On the neutral patch it marks ``spare_25_0`` and
``spare_25_1``.

Patch files
===========

A patch is a plain text file in ``eco/``. Each line holds one command, and
``#`` starts a comment that runs to the end of the line. Names are written
exactly as the layout's DEF and netlist give them, so a bracket in an
instance name keeps its backslash
(``u_ring_node.u_fc_link.done_rdata\[15\]$_DFFE_PP_``). A pin is written as
the instance name, a slash and the pin name.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Meaning
   * - ``spare INSTANCE MASTER``
     - Takes a spare cell for the fix. The master is written in full
       (``INVx1_ASAP7_75t_R``) and must be the spare's own.
   * - ``net NAME``
     - Makes a new net. The name takes letters, digits and ``_`` only.
   * - ``cut INSTANCE/PIN``
     - Takes a pin off its net
   * - ``connect INSTANCE/PIN NET``
     - Puts a pin on a net. A spare's input leaves its tie net by this
       command alone.

The edits are made in the order of the lines, and each line is checked on
the connections that the lines before it leave. The neutral patch puts two
spare inverters in front of one input:

.. code-block:: text

   spare spare_25_0 INVx1_ASAP7_75t_R
   spare spare_25_1 INVx1_ASAP7_75t_R
   net eco_pair_inverted
   net eco_pair_restored
   connect spare_25_0/A _17350_
   connect spare_25_0/Y eco_pair_inverted
   connect spare_25_1/A eco_pair_inverted
   connect spare_25_1/Y eco_pair_restored
   cut _41576_/A1
   connect _41576_/A1 eco_pair_restored

Write a comment above each group of lines that says what it does, and at the
head of the file what the fix is for and how its spares and nets were
chosen.

Rules of the reader
-------------------

The reader rejects a patch for any of these faults, and names the file, the
line and the reason:

* an unknown command, or a command with the wrong number of words
* an instance, pin or net that does not exist, or a supply pin or net
* a ``spare`` line that names a cell that is not a spare (``spare_<cluster>_<slot>``),
  a spare of another master, a spare already in use in the start layout, or
  a spare taken on an earlier line
* a ``connect`` on a spare that no ``spare`` line takes, on a pin that is
  still on a net (cut it first), or of an output to a net that already has a
  driver
* a ``cut`` of a pin that is on no net, or of a spare's tied input
* a ``net`` line whose name is already in use

Once every line is read, it also rejects a patch that changes nothing, a cut
input that is not connected again, a taken spare with an input that no
``connect`` line names or an output that drives nothing, a net left with
loads and no driver, and a new net without loads. A spare counts as in use
once any of its pins is on a net other than a tie net. A tie net is the net
of a tie cell (``tie_spare_*``), so the tie cells themselves are not spares.

``make metal-eco-bad`` runs the reader on each bad patch in
``tests/cases/metal_eco_bad`` and fails unless every one is rejected with the
message that ``expected.txt`` gives for it. The patch ``spare_in_use.eco``
comes with ``spare_in_use.tcl``, which puts that spare's input on a net of
the start layout first, as an earlier fix would.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad patch
     - Rejected because
   * - ``not_a_spare.eco``
     - A register of the ring node is taken as a spare
   * - ``wrong_master.eco``
     - ``spare_25_6`` is a NAND2, not an inverter
   * - ``spare_in_use.eco``
     - ``spare_25_2`` is in use in the start layout
   * - ``spare_taken_twice.eco``
     - ``spare_25_0`` is taken on two lines
   * - ``no_such_pin.eco``
     - An inverter has no pin B
   * - ``no_such_net.eco``
     - A net is used without a ``net`` line
   * - ``unknown_command.eco``
     - ``swap`` is no command
   * - ``second_driver.eco``
     - A spare output is put on a net that an input port drives
   * - ``floating_input.eco``
     - A register input is cut and left open

Choosing spares
===============

``make metal-eco-spares`` lists every cluster with its centre and the
spares that are still free in it. Take the spares of the cluster nearest to
the logic that you change, because every spare has a drive of x1 or x2 and a
long wire costs it slew and delay. Every register outside the SRAM channels
lies within 25 um of a cluster's centre. With ``ECO_CLUSTER`` the target
also lists the data inputs of logic cells within ``ECO_RADIUS`` of that
cluster, on nets that a cell within the same radius drives, each with its
worst setup slack at SS and hold slack at FF, best first by the smaller of
the two. Clock, scan and tie pins, SRAM pins and kept nets are left out.

Use a spare of the function that you need where the cluster has one. NAND2
and NOR2 serve for any function that the others lack, and a BUFx2 serves as
a delay where a fix must mend hold, since a metal-only fix can add no cell.
An input that the fix does not need must still be named. Connect it to the
tie net of its cluster (``tie_spare_low_<cluster>_<n>``), which keeps it low
and shows the reader that it was decided.

A fix with a spare flop
=======================

Each cluster holds six SDFHx1 spare flops. Their CLK, D, SE and SI pins are
tied low, they are on no clock tree and no scan chain, and they are not
kept from repair, because the tree builder refuses a kept flop. A fix that
uses one moves its CLK pin from the tie net to the nearest leaf net of the
right clock's tree, that is a net driven by a leaf buffer
(``clkbuf_leaf_*``) of that tree. A leaf net of another clock or a net
higher up the tree would give the flop an arrival that the tree was not
balanced for. Its SE and SI pins are connected to the tie net again, so that
the flop takes D in both modes. The flop has only an inverted output (QN),
which the fix must allow for.

.. code-block:: text

   spare spare_25_31 SDFHx1_ASAP7_75t_R
   connect spare_25_31/CLK LEAF_NET        # nearest leaf of the right clock
   connect spare_25_31/D DATA_NET
   connect spare_25_31/SE tie_spare_low_25_4
   connect spare_25_31/SI tie_spare_low_25_4
   connect spare_25_31/QN NEW_NET

Like every net that the patch changes, the leaf net loses its wire and is
routed again whole, so its other sinks get new wire too. The leaf buffer
then drives one more clock pin, which delays those sinks a little. The clock report counts the flop as one more sink of its
clock, in the insertion and skew of that domain at every corner, and in
shift mode as a sink of scan_clk through that tree's clock mux. The hold
report puts the flop's paths in the register class of their clocks (for
example ``fc_clk_to_fc_clk``), since those classes take every register that
the clock reaches. Its tied SI pin stays out of the class ``scan_shift``,
and in shift mode its D path counts under ``shift_functional``. The flop is
on no scan chain, so scan coverage loses it, and the scan shift check must
leave ``spare_*`` flops out of its chains. Its hold is mended only with
spare cells, and a spare BUFx2 used so keeps its ``spare_`` name, so the
hold report does not count it among the hold buffers.

The sign-off check ``frozen`` counts the added clock pin as a change of the
clock tree. List the flop under ``except`` of the ``[frozen]`` table, with
the reason, rather than dropping ``clock_tree`` from ``keep``.

The credit overrun patch of release 1.2
=======================================

Release 1.2 adds CREDIT_OVERRUN_0 and CREDIT_OVERRUN_1 to SLOTS_FREE and
makes bit 31 read 1 (see the interface, Credit overrun). It is built from
the base layers of release 1.1 by ``eco/credit_overrun.eco``, which takes 30
spares of clusters 3, 24 and 25. The patch file gives each step with its
reason. This section says how the patch was derived.

Deriving the patch
------------------

No tool computes a functional patch here. The patch was derived by hand
from the changed RTL and the start's netlist, and the sign-off command's
equiv check then proves the patched netlist equal to the synthesized netlist
of the changed RTL (see `Sign-off of a patched layout`_).

1. Synthesize the changed RTL and list the registers that are new against
   the start. Besides the two status bits, the changed RTL has bits 17:16 of
   ``u_ring_node.u_fc_link.req_wdata`` and ``acc_wdata``. Synthesis of
   release 1.1 had dropped them, because PORT_ENABLE was the only writable
   register of the fc_clk domain and it takes bits 1:0 alone.
2. Find, in the start's netlist, the nets that the new logic can tap. The
   netlist of the start is ``build/eco/release-<commit>/build/fcx/final/fcx.v``,
   and ``make metal-eco-spares`` lists free spares around a cluster.

   .. list-table::
      :header-rows: 1
      :widths: 30 70

      * - Function
        - Nets of the start
      * - No free slot at a frame's first word
        - The A inputs of the AO32 that forms ``count_not_kept`` of each
          port: ``net2471`` and ``net2472`` (valid start word), ``_37519_``
          and ``_37513_`` (no free slot)
      * - Reset
        - ``net4701``, a buffer of the inverted ``fc_rst_q``
      * - Access and address decode
        - ``_17565_`` (not the access cycle), ``_17593_`` (not address
          0x30, the select of the SLOTS_FREE fields in the read
          multiplexer), ``_12857_`` (QN of ``acc_write``)
      * - Load and hold selects of the handshake registers
        - ``_17551_`` and ``_17560_`` on the ring_clk side, ``_16764_`` and
          ``_16765_`` on the fc_clk side
      * - Write data source
        - ``_20823_`` and ``_20825_``, bits 16 and 17 of the ring node's
          request data
      * - Read data
        - ``_17680_`` and ``_17685_``, the B inputs of the OAI21 gates in
          front of ``ack_rdata[16]`` and ``ack_rdata[17]``, and ``_17755_``,
          the A1 input of the AO32 in front of ``ack_rdata[31]``

3. Build what the start lacks from the spares, in the start's own forms. The
   start builds every register with a load enable as an AO32 with the new
   value on two A inputs and its own value on B1, so the four write-data
   registers are built the same way. The status bit is
   ``next = (start & no_slot & not_reset) | (bit & ~clear & not_reset)`` on
   one AO32, so that a set wins over a clear in the same cycle, as in the RTL.
   Every spare flop has QN only, so the patch uses QN where the logic wants
   the inverse and an inverter elsewhere.
4. Tie every spare input that the function does not use to its tie net by
   name, because the reader wants every input of a taken spare named.
5. Run ``make metal-eco-check`` until the reader accepts the patch, then the
   stage, then the sign-off command's equiv and rtl checks alone with an
   ``--out`` of your own. The first version of the patch took the reset of
   port 1 from ``net4722``, and the router then moved a neighbour net
   (``_17944_``). Port 1 now takes ``net4701`` as port 0 does, and no net
   moves beside the patch.

Clock leaves
------------

Each new register is a spare SDFHx1 whose CLK goes onto the leaf net that
clocks the start's register of the same kind beside it. None of these leaves
has a clock gate, as none of the RTL's registers has one.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Registers
     - Leaf net
     - Why that leaf
   * - ``req_wdata[17:16]`` (cluster 24)
     - ``clknet_leaf_3__14625_``
     - ring_clk leaf of ``req_wdata[0]``, so the new bits load at the same
       edge
   * - ``acc_wdata[17:16]`` (cluster 25)
     - ``clknet_leaf_58__14626_``
     - fc_clk leaf of ``acc_wdata[0]``
   * - CREDIT_OVERRUN_1:0 (cluster 3)
     - ``clknet_leaf_56__14626_``
     - fc_clk leaf of PORT_ENABLE and ``ack_rdata[16]``, the registers that
       the status bits are read and cleared with

Scan
----

The six flops are left out of scan. Their SE and SI stay on their tie nets,
so the chains, their lengths and the scan shift check's expected patterns
are those of release 1.1. The scan shift check lists them as spare flops in
use that are left out of scan. The cost is test coverage. The faults of the
new logic are neither loaded nor unloaded by the chains, and the two scan
cells that capture from the status bits (``ack_rdata[16]`` and
``ack_rdata[17]``) capture an unknown value whenever the access selects
0x30, so the pattern generator must mask them then (see the specification,
Scan plan). Stitching the flops in by metal would need a cut in a chain
near each cluster, a connection to a ``scan_en`` leaf and new expected
patterns, and was not done.

Hold
----

The new paths meet hold at every corner with the start's wires and cells,
and need no buffer. The patch also mends, with four spare BUFx2, the three
synchronizer first stages whose capture hold release 1.2 times again (see
the specification, Scan plan). The hold report counts those spares among the
hold buffers.

Sign-off of a patched layout
============================

Both speed grades ship from one mask set, so every metal fix changes both,
and ``make metal-eco-signoff`` signs the patched layout off at both: with
``ECO_SIGNOFF_CONFIG`` at the base grade and then with
``ECO_SIGNOFF_FAST_CONFIG`` at the fast grade. ``make signoff`` does it for
the neutral patch of release 1.4 after the block's own sign-off, checks and
hand-off, and the commit of release 1.2 did it for the credit overrun patch
at its one grade. ``signoff/fcx-eco.toml`` includes the block's locked
limits and ``signoff/fcx-eco-fast.toml`` the fast grade's limits, each with
its grade's modes, and both include ``signoff/fcx-eco.common.toml``, which
holds the one ``[frozen]`` table, the files of the patched layout and the
metal-only goals, so the two grades judge the same patch against the same
start. Each configuration also shares the block's settings
(``signoff/fcx.common.toml``).
The variable ``layout`` of the configuration names the start's build folder,
and make passes it (``-D layout=...``).

The reference of the equivalence check depends on the fix. A fix that
changes no function, such as the neutral patch (``signoff/fcx-eco.toml``),
is compared with the start's own synthesized netlist. A functional fix is
compared with this checkout's synthesis of the changed RTL
(``build/fcx/synth/fcx.v``), and the rtl check reads the changed RTL, so
release 1.2 (``signoff/fcx-overrun.toml``) is proved equal to both. The
testbench, its new cases included, runs on the patched netlist in gatesim.

The ``[frozen]`` table compares the patched layout with the start's DEF:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Item
     - Kept
     - Reason
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - yes
     - A metal fix changes neither the block's ports nor its abstract.
   * - ``placement``, ``base_layers``
     - yes
     - No cell is added, moved or removed, fill included. This is what makes
       the fix metal-only.
   * - ``logic``
     - neutral patch only
     - An inverter pair is one of the changes that this item allows. A
       functional fix changes the logic, so release 1.2 leaves it out.
   * - ``clock_tree``
     - yes
     - The neutral patch touches no clock net. Release 1.2 lists its six
       spare flops under ``except``, because they join three leaf nets.
   * - ``netlist``
     - no
     - The patch moves pins between nets by design. Kept, it fails on every
       cell whose pins moved (three on the neutral patch).
   * - ``layers``
     - V7 to M9
     - Signals route up to M7, so a patch may change any mask up to V6 and
       M7, while the supply layers M8 and M9 and the cuts below them stay
       as they are. On run 9's layout the neutral patch took one V4 via up
       to M5, which a list from V4 up refused.

Goals of the configuration hold ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` at 0, and ``nets_rerouted`` at the
count of nets that the patch changes (4 for the neutral patch, 66 for
release 1.2). A new patch sets that goal and the ``layers`` list to its own
figures. A functional fix that builds registers in spare flops also lists
them in a ``[[crossing]]`` entry where they hold data that crosses clocks,
because they keep their spare names.

The run records "Release 1.1" and "Release 1.2" give the verdicts, the
figures and what each check compared.
