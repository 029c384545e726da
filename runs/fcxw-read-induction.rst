========================
fcxw read-side induction
========================

Release 1.6 left the induction of the derivative's read side open: ``make
prove-fcxw-reads`` was undecided at its time-out, and the read side rested
on a search of 12 cycles from any reset. From commit 7456515 on, ``make
prove-fcxw-reads`` proves every rule of the read harness by induction, with
eight slots a port and the reset free in every cycle: no line is read before
its write (``read_after_write``), exactly a frame's halves are loaded and
consumed (``halves_exact``), and no FIFO entry is loaded while valid
(``no_load_while_valid``), together with the rules that make them
inductive, 256 assertions in all. The design is unchanged. ``make test``
runs the induction in CI, after the other frame buffer proofs on the same
four CPUs.

Cause
=====

The old induction held all rules in one query over two steps a cycle, and
its rules named FIFO entries by sums of the read pointer modulo 12. On that
harness, with the pairs' rules added, one cycle of induction ran the full
1,800 s without an answer, and the same query with the notes kept by
position after the read pointer did so too. ABC's bit-level induction on
the first of them was undecided after 600 s.

Queries that keep one group of rules as assertions answer in seconds, and
they showed that the rules were not inductive. Three gaps were found, each
by a counterexample to the induction step:

- The pairs' bypass and collision rules were only the RTL's clocked
  assertions, which an induction step does not hold in its first step. A
  pair's read register could then name a bypass read that its write
  register did not hold. They are now rules of the harness in every cycle
  (``pair_bypass``, ``pair_collision``).
- The formatter's frame was not tied to the sequencer having taken it, so a
  state let both start the same frame in one cycle, and the popped frame
  left the window. ``formatter_frame`` now holds that the sequencer has
  loaded the formatter's frame.
- ``window_lines`` added the window's first line and the lines left in 8
  bits, so a count of 248 lines left wrapped onto the frame's 34 lines, and
  a read past the frame's last half looked legal. The sum is now taken in
  9 bits.

Method
======

The harness notes each reserved half by its position after the read
pointer, and the notes move down a position at each consume. A note keeps
its frame's queue entry, slot, half, half count and whether it is the last
half, so the rule that chains one position to the next needs no look-up by
slot. The entries' valid and load flags are turned into flags by position
through the egress's one-hot read pointer.

``formal/gates_to_enables.py`` turns each flop behind a clock gate into an
enable flop of the main clock whose enable is the gate's. The gate model in
``formal/fcxw_cells.v`` latches its enable while the clock is low and passes
the next edge when that enable is high, which is an enable flop, and the
model then needs one step a cycle. The script fails when it finds no gate,
when a flop behind a gate is not a plain flop, or when the other flops use
more than one clock.

``formal/split_induction.py`` keeps one group of rules as assertions and
turns every other rule into an assumption about the cycle before, through a
flop of its own. Each task proves its group in the reset state (the base
case) and in every cycle that follows two cycles in which its group held and
every other rule held in the cycles before (the induction step). When every
task passes, no rule can be the first to fail, so all rules hold in every
cycle. The RTL's clocked assertions are dropped from the other tasks'
assumptions and proved by a task of their own. ``make prove-fcxw-reads``
fails when a task is undecided or fails, or when the groups do not cover
every rule exactly once.

Results
=======

``make prove-fcxw-reads`` on the working tree of commit 7456515 (comments
differ), eleven tasks at once on CPUs 0 to 10:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Tasks
     - Count
     - Seconds each
   * - ``read_after_write``, ``halves_exact``, ``no_load_while_valid``
     - 3
     - 10, 29, 10
   * - RTL, port, watch, queue, slot, window, ring, pipeline and pair rules
     - 11
     - 7 to 100
   * - ring rules of each position: chain, frame, slot
     - 36
     - 8 to 105
   * - all
     - 50
     - 1,828 s in all, 236 s on eleven CPUs

The groups covered the 256 rules once each. ``make prove-fcxw`` on the same
tree passed as before: the write side by induction, the read side to 24
steps from any reset in 218 s, the covers, and each of the nine mutants
failing its named property (``free_count`` fails ``no_load_while_valid`` at
step 35, ``next_hit_line`` fails ``read_after_write`` at step 13).

``make prove-fcxw-reads-bad`` runs two proof mutants through the induction
and requires a task that fails at a named rule. It passed:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Mutant
     - Tasks not proved
     - First rules named
   * - ``free_count``
     - 13 of 50
     - ``ring_free``, and ``ring_first`` or ``ring_next`` at every position,
       each with a trace from reset
   * - ``next_hit_line``
     - 2 of 50
     - ``watch_request`` and ``request_bypass``, the rules that tie a read
       request to its line's write, each in an induction step

In CI
=====

A CI dry run of commit 11cd95b passed with the induction unproved: the
bench's own proof empties ``build/formal`` when it starts, which it did
while the induction ran beside it, and the target printed a pass with its
results gone. Commit db89eaa builds the derivative's proofs in
``build/proofs`` and passes the induction only when every task and the
cover of the rules report a pass. A run whose folder was removed after 25 s
then failed. The CI dry run of db89eaa from a clean clone with an empty
home folder passed in 1,516 s, and its induction proved all 50 tasks and
covered the 256 rules in 1,633 s of solver time on four CPUs, the longest
task 97 s.

What was not checked
====================

- The proofs leave data words free, so they cover control, not data.
- The read harness's port model is written after ``fcx_rx_port`` from the
  write side's rules. ``port-model.rst`` records the proof of those rules
  on the real port, rule by rule in the write harness, and its limits. The
  slot managers' rule that a frame starts only in a free slot is assumed in
  the harness, and ``make prove-slot-free`` proves it on the real ports and
  slot managers by induction (``slot-free-proof.rst``). The two proofs are
  joined by the held set, written in the same form in the read harness and
  in that proof's own, not by one proof.
- The one-clock model rests on the gate model in ``formal/fcxw_cells.v``,
  not on the library's clock gate cell, as the other fcxw proofs do.
- The split rests on the construction in ``formal/split_induction.py``,
  which the bad cases exercise but which is not itself proved.
