===============
Free-slot proof
===============

Both frame buffer harnesses of ``fcxw`` assume that a slot manager offers
only a slot that no frame holds, and until now no proof showed that of
``rtl/fcx_slot_mgr.sv``. ``make prove-slot-free`` now proves it by
k-induction on both real ports and both real slot managers, at the frame
buffer parameters of each level, with every input of the context pipeline
and the egress free and the reset free in every cycle. The design is
unchanged. The harness, its rules and what stays open are described in the
specification, section Derivative fcxw, Free slots.

Cause
=====

The write harness (``formal/fcxw_top.sv``) and the read harness
(``formal/fcxw_read_top.sv``) each keep a held set, a bit a slot that a take
sets and that an end without queue, a done or a drop clears, and assume
that ``slot_next`` is outside it whenever ``slot_free`` is high. Their
proofs are sound only if the slot managers keep that rule, and no proof,
bench check or run record showed it.

Method
======

``formal/slot_free_top.sv`` keeps the same held set, connects each
``fcx_rx_port`` to its ``fcx_slot_mgr`` as ``fcx.sv`` does, and asserts
four rules a port: the offered slot is not held (``offer_not_held``), a held
slot is busy in its manager (``held_busy``), a held slot that has ended is
queued (``held_ended_queued``), and the port's ``end_queue`` matches an
``END_QUEUE`` end (``end_kind_queue``). The first rule alone is not
inductive. On ``fcxw``, with ``held_busy`` or ``held_ended_queued`` removed
the induction was undecided (UNKNOWN, a counterexample to the step at
``offer_not_held`` or ``held_busy``), and the same held on ``fcx``. With
``end_kind_queue`` removed the proof still passed, because the fact follows
from the port's registers one cycle back.

The harness assumes nothing. Done and drop come from free inputs, so the
proof needs no rule about which unit frees a slot. The port's own line
buffer assertions rest on the bank arbiter, which is not in the harness, so
the script removes them. Kept, they failed the induction step on ``fcxw``. The
write task of ``make prove-fcxw`` keeps them on ``fcxw`` and passed in a
check run for this record (``sby -f fcxw.sby write``, 5 s, on CPUs 11 and
12).

Results
=======

``make prove-slot-free`` and ``make prove-slot-free-bad`` on the working
tree of commit 0e04460 with the files of this change, on CPUs 11 and 12
(SymbiYosys 0.68, Yosys 0.69, Yices 2.7.0)::

   prove-slot-free: results
     PASS good fcx proved 36 rules in 5 s
     PASS good fcxw proved 36 rules in 5 s
   prove-slot-free: PASS, neither slot manager offers a held slot, at both levels

The base case ran 12 cycles from reset, and the induction closed in one
step (``Trying induction in step 12.. step 11.. Temporal induction
successful``). The whole target took 4.6 s of wall time and 7.4 s of CPU
time, with both tasks at once.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rule
     - Before
     - After
   * - A frame starts only in a slot that no frame holds
     - assumed in both harnesses, not proved
     - proved on ``fcx_slot_mgr`` at both levels' parameters
   * - Which unit frees a slot, and how often
     - not stated
     - not needed, done and drop are free

``make prove-slot-free-bad`` applies each diff in
``tests/cases/slot_free_bad`` to a copy of the RTL and passed in 10.9 s of
wall time (12.7 s of CPU time)::

   PASS early_offer fcx fails offer_not_held at step 7 in 5 s
   PASS early_offer fcxw fails offer_not_held at step 7 in 5 s
   PASS queued_free fcx fails held_busy at step 8 in 6 s
   PASS queued_free fcxw fails held_busy at step 8 in 6 s

In the ``early_offer`` trace a four-word frame of port 1 ends queued in
slot 0 at step 6, and at step 7 the egress reports slot 8 (port 1, slot 0)
done while the mutant already offers slot 0. In the ``queued_free`` trace
port 0's slot 0 is freed while its frame is queued, and ``held_busy`` and
``offer_not_held`` fail together at step 8.

The runner was also seen to fail on bad runs of its own, in a scratch copy
of the tree: a time-out of 1 s at depth 40 (``DONE (TIMEOUT)``), an induction without
its two helper rules (``DONE (UNKNOWN)``, 4 of 36 rules), and the
``early_offer`` diff judged against ``held_busy``, which it does not fail.
Each ended in a ``FAIL`` line.

What was not checked
====================

- The two frame buffer harnesses still assume the rule. This proof and
  theirs are joined by the held set, written in the same form in all three,
  not by one proof.
- The read harness frees a slot on its port model's ``end_drop``, which is
  not proved equal to the port's ``end_valid`` without ``end_queue``.
- The proof is a safety proof. A slot manager that never frees a slot
  passes it.
- This proof does not cover the port's line buffer assertions, at either
  level.
- The proof is two-state, at RTL, in functional mode (``scan_en`` at 0),
  with data free, and its one-clock model rests on the gate model in
  ``formal/fcxw_cells.v``.
- The targets are not in ``make test``.
