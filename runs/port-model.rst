==========================================
fcxw read-side port model against the port
==========================================

The read side's induction (``fcxw-read-induction.rst``) drives the egress
from a model of the ports' line buffers in ``formal/fcxw_read_top.sv`` and
assumes the model's rules. The model was written from the write side's
rules, and no proof showed that ``fcx_rx_port`` keeps within it, so wherever
the model constrained more than the port, the read proof held for the model
alone. The write harness now runs the same model beside each real port and
proves every rule of the model on the port, except the ones listed at the
end. The RTL and the read harness are unchanged.

Cause
=====

The model's rules were read from ``formal/fcxw_read_top.sv``: the
assumptions on ``start``, ``push``, ``end_queue`` and ``end_drop``, and the
model's own logic (the frame flag ``active_q``, the slot and line counters,
the two-entry shift buffer, the tags, the head, the next head, ``end_slot``
and ``head_data``). The write harness proved most of the matching facts
against its reference (``lines_in_order``, ``first_line_alone``,
``queued_after_lines``, ``halves_right`` and the port's own ``no_overflow``),
but not these:

- that a port starts a frame only once its previous frame has ended,
- that a push comes only inside a started frame and never with its end,
- that an end comes only after a start, and ``end_queue`` only with
  ``end_valid``,
- that the port's ring buffer, read from its read pointer, holds the
  model's shift buffer, and that the port's head and next head are the
  model's.

Fix
===

The model's state now runs in ``formal/fcxw_top.sv`` beside each port. It
takes the port's slot takes as its starts, with ``slot_next`` as the slot,
and the port's pushes, frame ends and the arbiter's pops. Five rules restate
the read harness's assumptions on the model's own state (``port_starts``,
``port_pushes``, ``port_ends``, ``port_queues``, ``port_buffer``), and two
ties hold the model's frame to the reference (``model_frame``,
``model_open``). Without the ties the task ``write`` fails its induction
step at ``port_starts``, because a frame outlasts the induction depth:

::

   engine_0.induction: ##   0:00:03  Temporal induction failed!
   engine_0.induction: ##   0:00:03  Assert failed in fcxw_top: g_ref[1].port_starts
   DONE (UNKNOWN, rc=4)

With them it passes. The rules run in the bounded mutant searches as the
other rules do. The ties are left out of those searches (``RULES_ONLY``), so
a new task ``tie_find`` in ``formal/fcxw.sby`` searches with them kept. Seven
new diffs of ``fcx_rx_port`` in ``tests/cases/fcxw_proof_mutants`` each fail
one new property, and the specification (section Port model of the
read-side proof) gives the table of rules and proofs.

Results
=======

``make prove-fcxw FCXW_CPUS=13-14 FCXW_JOBS=2`` on the working tree after
the change, and the same command on an export of commit 0e04460 before it
(with ``ECO_RELEASE=`` given empty, because the export has no history for
the Makefile to read):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Task
     - Before
     - After
   * - ``write``, induction
     - pass, 4 s
     - pass, 6 s
   * - ``reads_bmc``, 24 steps
     - pass, 179 s
     - pass, 175 s
   * - ``reach``, covers
     - pass, 59 s
     - pass, 59 s
   * - ``two_ahead``
     - fails ``read_two_ahead`` at step 49, 139 s
     - the same, 103 s
   * - Mutants
     - 9, each failing its property
     - 16, each failing its property
   * - Whole target, two jobs on CPUs 13 and 14
     - PASS, 3 min 39 s
     - PASS, 3 min 19 s

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - New diff
     - Task
     - Property
     - Fails at step
   * - ``disabled_end``
     - ``write_find``
     - ``port_starts``
     - 5
   * - ``unowned_push``
     - ``write_find``
     - ``port_pushes``
     - 9
   * - ``unowned_end``
     - ``write_find``
     - ``port_ends``
     - 5
   * - ``queue_held``
     - ``write_find``
     - ``port_queues``
     - 1
   * - ``next_line_new``
     - ``write_find``
     - ``port_buffer``
     - 11
   * - ``error_no_end``
     - ``tie_find``
     - ``model_open``
     - 5
   * - ``take_every_word``
     - ``tie_find``
     - ``model_frame``
     - 7

The model holds ``head_data`` at 0. A one-off query checked that no
assertion or assumption of the read harness depends on the line data. A
copy of ``formal/fcxw_read_top.sv`` drove ``head_data`` from a free input
(``free_data``), and Yosys read it as the task ``reads_bmc`` does, then ran
``prep``, ``flatten``, ``memory_map`` and ``opt_clean`` and selected the
input cone of all 268 ``$check`` cells (``select -set cone t:$check %ci*``).
Its intersection with ``free_data``, ``bus_data`` and ``pair_write_data`` is
empty, and with ``end_lines``, ``end_len`` and ``wc_ready``, taken as
controls, one wire each. The query is not kept in the project and no target
repeats it.

What was not checked
====================

- ``make prove-fcxw-reads`` was not run again. It reads
  ``formal/fcxw_reads.sby``, ``formal/fcxw_cells.v``,
  ``formal/fcxw_read_top.sv`` and the two scripts, none of which changed.
- The slot managers' free-slot rule is not part of this proof. ``make
  prove-slot-free`` covers it on ``fcx_slot_mgr`` and was not run here. That
  the model frees a slot no later than ``fcx_slot_mgr`` does (``free_now``
  needs the frame ended and, for a queued frame, the egress's done or drop)
  was read from the RTL.
- The next head without its valid, the order of the tags and the line data
  are left out of the model on a reading of ``fcx_buf_arbiter`` and
  ``fcx_egress`` (the next head is used only with ``grant_next_valid`` or
  ``grant_valid``, and the tags are searched as a set), and on the cone
  query above.
- Both harnesses assume the MAC stream rules and ``scan_en`` at 0.
- ``make test`` was not run.
