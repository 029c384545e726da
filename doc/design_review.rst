=====================
Design review results
=====================

The plan of Okeechobee-FCX was reviewed before design work by working
concrete cases through it, and every fault that could be shown with a failing
case was fixed in the plan. DR-1 to DR-9 are the findings of that review.
DR-10 to DR-14 come from a second reading of the plan, and their fixes are
part of the specification and the interface. DR-15 to DR-18 cover the
change of release 1.2, the CREDIT_OVERRUN bits of SLOTS_FREE: DR-15 is the
case that asked for it, and DR-16 to DR-18 come from a paper review of its
text, made without the RTL or the testbench. 1.3-P1 to 1.3-P5 come from a
paper review of the plan of release 1.3, which recovers area and power in a
respin of the release 1.2 function. 1.3-R1 to 1.3-R3 are findings of a
reading of release 1.3 as released, and 1.4-P1 to 1.4-P5 come from a paper
review of the plan of release 1.4, which adds a fast speed grade on the same
layout. 1.4-R1 to 1.4-R4 are findings of a reading of release 1.4 as
released, and 1.5-P1 to 1.5-P4 come from a paper review of the plan of
release 1.5, which adds the derivative ``fcxw`` with four 256 x 256 frame
buffer SRAMs. 1.5-R1 to 1.5-R4 are findings of a reading of release 1.5 as
released, and 1.6-P1 to 1.6-P4 come from a paper review of the plan of
release 1.6, a respin of ``fcxw`` at ``fcx``'s payload rate with its read
side proved by induction. 1.6-R1 to 1.6-R4 are findings of a reading of
release 1.6 as released, and 1.7-P1 to 1.7-P5 come from a paper review of
the plan of release 1.7, which adds the compact derivative ``fcxc``. 1.7-R1
to 1.7-R5 are findings of a check of release 1.7 at its pins against the
interface guide, mended in release 1.8, and 1.8-R1 is a finding of the same
check of release 1.8, mended in release 1.9. No requirement was eased.

Each finding names the testbench runs and flow stages that cover it. The
testbench runs are those of the testbench guide (workload, latency, errors,
limits, ring, aborts, resets, crossings, review and random), and every
directed case appears in the run's log as ``case DR-1`` to ``case DR-14``
or by its own name. The flow stages
are floorplan, place, route and signoff. The status column gives the result
of ``make bench`` at the RTL freeze and of the whole sign-off runs recorded in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 16 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - Both ports stream full-size frames. An egress reader that steps
       through the banks in line order falls into step with a writing port
       and reads only every other cycle, about 68 Gbit/s against 108.8.
     - high
     - The read sequencer reads up to two lines ahead in banks that are not
       being written, and the prefetch FIFO restores line order.
     - workload (payload rate), review (write phase held on the reader's
       bank), route
     - passes
   * - DR-2
     - A 24-byte payload on port 0 in the even phase. Line 1 still waits for
       its write slot when the egress reads it, so stale data leave with a
       correct address and the exchange completes. A three-beat payload also
       needed 9 cycles, not the 7 that were claimed.
     - high
     - A line is read only after it has left its port's write buffer, and a
       read that finds its line in the pair's write register takes it from
       there. Each port has a three-line write buffer.
     - latency (one to five beats, both phases, data checked), review
     - passes
   * - DR-3
     - The event queue is held full while errored shortest frames arrive.
       Each frame freed its slot at once, so requests grew without bound, and
       a reused slot took the host address of an old pending LOOKUP.
     - high
     - A discarded frame keeps its slot until its LOOKUP result is back and
       its ERROR has entered the context pipeline. The egress starts a frame
       only with an ACCOUNT entry reserved.
     - errors, limits (event queue full with errored and good frames), review
     - passes
   * - DR-4
     - A 2,112-byte data field is 132 lines. Lines 128 to 131 land in the
       next slot, and slot 15 wraps onto slot 0, before the length check at
       the end can act.
     - high
     - The line counter stops at 128, later lines are not written, and the
       frame is discarded as too long.
     - limits (2,049 and 2,112 bytes with the next slot holding a queued
       frame), review
     - passes
   * - DR-5
     - fc2_rst_n falls while a shortest frame's LOOKUP is in flight. The
       frame waits for a result that never comes and the slots fill. Frames
       queued across the reset also keep host addresses from before it.
     - high
     - Each frame carries the fc_clk2 epoch of its LOOKUP. A frame of an
       earlier epoch that has not started egress is discarded and its slot
       freed with an R_RDY.
     - crossings (fc2_rst_n in each cycle of a LOOKUP), resets (frames held
       behind a low wc_ready, then a re-arm), review
     - passes
   * - DR-6
     - A ring access times out while waiting for the fc_clk2 side, and the
       late acknowledge is taken for the next access, so every later READ
       returns the previous result. ring_rst_n alone does the same.
     - high
     - Each handshake carries the far side's synchronized reset status. An
       access ends in error only while the far side is in reset, never on a
       time-out. Context commands are posted and polled.
     - ring, crossings (each reset in every cycle of a ring access), review
     - passes
   * - DR-7
     - Shortest frames on both ports with RX_IDs of one parity need 160% of
       a context bank's SRAM cycles, and two such headers in one fc_clk2
       cycle lost a LOOKUP. A pending write-back also delayed the shortest
       frame's first beat to cycle 10.
     - medium
     - Each port has a LOOKUP queue, and a LOOKUP takes the SRAM port
       before a write-back. The sustained rate of a bank is stated in the
       specification. The queues held eight entries until release 1.3, which
       cuts them to the proven bounds of one and two (1.3-P1).
     - limits (shortest frames, one parity), latency (write-back in the same
       bank), review
     - passes
   * - DR-8
     - The processor pops one event and waits for a ring READ, but an
       ACCOUNT refills the event queue and stalls the pipeline, so the READ
       never runs.
     - medium
     - An operation that raises an event enters the pipeline only with an
       entry reserved, so LOOKUP, ARM, READ and ABORT keep flowing.
     - ring (evt_ready low, READs and ARMs must finish), review
     - passes
   * - DR-9
     - A gated flop gets no clock edge during reset while its functional
       enable is low, so it keeps X at power-up or old state after a reset
       of one domain, such as a stale free-list entry or evt_valid high.
     - medium
     - Each clock gate takes its domain's synchronized reset into its
       enable, and each minimum reset length counts the gate's latch cycle.
     - resets (each reset alone from a random start state), the four-state
       reset simulation, signoff
     - passes
   * - DR-10
     - An ABORT finishes while a frame of the old exchange is in egress or
       its ACCOUNT waits behind a full event queue. The RX_ID is armed again
       at once, and the old ACCOUNT adds its bytes to the new exchange.
     - high
     - ABORT invalidates the context and then sweeps the frames that have
       not started egress. ABORT_DONE follows every ACCOUNT and ERROR of the
       old frames, and only then is the ABORTED event raised. An ACCOUNT for
       an invalid context is dropped and counted. The RX_ID may be armed
       again only after ABORTED.
     - ring (ABORT with frames in flight, then a re-arm), errors, review
     - passes
   * - DR-11
     - A reset is asserted asynchronously, and its synchronizer output, used
       directly as a synchronous reset, changes at any point of the clock
       cycle. Some flops take it at one edge and others at the next, which
       leaves inconsistent state, such as a free list that disagrees with
       the slot count.
     - high
     - Two plain flops follow each reset synchronizer, and only their output
       is used as synchronous reset, clock-gate enable and reset status. The
       minimum reset length of 50 ns counts them.
     - resets (case DR-11, each reset at five offsets in its cycle), signoff
       (slack of the synchronous reset nets)
     - passes
   * - DR-12
     - Two ACCOUNTs to one RX_ID enter the context pipeline in consecutive
       cycles, and a LOOKUP to the same bank follows. The first ACCOUNT waits
       in W behind the LOOKUP, the second leaves D and overwrites it in W,
       and the first count never lands. With two RX_IDs of one bank the first
       context loses its update entirely.
     - high
     - An operation that writes enters the pipeline only when neither D nor
       W holds another write, so it reads the SRAM after the previous write
       has landed, and forwarding serves only operations that read.
     - review (two ACCOUNTs then a LOOKUP, on one RX_ID and on two RX_IDs
       of one bank), the context pipeline model
     - passes
   * - DR-13
     - A frame with a MAC error carries a damaged header. Its RX_ID and
       offset are trusted, and an offset error sets the error flag of a
       healthy exchange, which then discards all its later frames.
     - medium
     - A frame with rxN_error raises a PORT_ERROR event of code 1 and reads
       or writes no context.
     - errors, review
     - passes
   * - DR-14
     - fc2_rst_n falls in the cycle in which the frame at the head of the
       egress queue waits for its LOOKUP result. The result is lost with the
       reset, the head waits for ever, and the queue and then every slot
       fill.
     - high
     - A frame has started egress only when its first beat is loaded into
       the output register, with an ACCOUNT entry reserved in the same cycle.
       A frame that has not started is discarded on the epoch change and its
       slot is freed once. A started frame finishes and its ACCOUNT is dropped.
     - resets (fc2_rst_n in each cycle around the start of egress), review
     - passes

   * - DR-15
     - A link partner overruns its credit on port 0 while port 1 is
       disabled by PORT_ENABLE. Both kinds of dropped frame count only in
       NOT_KEPT, so software cannot tell the faulty link from the disabled
       port. The new status bit must also hold at its edges: a set in the
       last cycle of fc_rst_n, a set and a clear in one cycle, both ports at
       once, a WRITE of 0, and shift mode with the resets after it.
     - medium
     - CREDIT_OVERRUN_p in SLOTS_FREE bit 16 + p, set whatever PORT_ENABLE
       holds, cleared by a WRITE of 1 or fc_rst_n, with a set winning over
       a clear in one cycle, and bit 31 reading 1. Inputs are ignored in
       reset and every slot is free after it, so no frame sets the bit in
       the reset's last cycle. A WRITE of 0 changes nothing. After shift
       mode the resets clear the bit.
     - errors (cases overrun_port0, overrun_port1,
       overrun_both_ports_one_cycle, overrun_write_clear,
       overrun_disabled_port, overrun_set_clear_race, overrun_part_bit),
       resets (overrun_fc_reset, overrun_across_fc_reset,
       overrun_after_shift_mode), make prove, make bench-mutants, signoff
       of the patched layout
     - passes
   * - DR-16
     - A design whose READ acts one cycle after its WRITE and whose clear
       wins over a set shows at the pins exactly what the text's design
       shows, so the cycle rules of the text cannot be checked from the
       pins alone.
     - medium
     - The interface states the pin-level relation (a clearing WRITE clears
       exactly the overruns that a READ sent alike would have returned) and
       leaves the rule that a set wins to the specification. A bounded
       proof on fcx_regs_fc checks that rule, and rejects the mutant in
       which the clear wins.
     - make prove, errors (overrun_set_clear_race)
     - passes
   * - DR-17
     - The metal fix builds the bits from spare flops, which the scan plan
       did not cover. Left out of the chains, they hold unknown values in
       capture and feed two scan cells.
     - low
     - The scan plan and the integration guide list the six flops as
       non-scan and name the two scan cells that the patterns must mask
       when they capture from them.
     - scan shift check on the patched layout
     - passes
   * - DR-18
     - Wording that a register test or a driver would misread: SLOTS_FREE
       given as RW, bit 31 read from an error response, a claim without an
       end on frames after fc_rst_n, an error response after a reset with
       no stated effect, and a partner that sends without credit while
       slots are free, which the bit does not flag.
     - low
     - Each sentence was corrected in the interface, under Registers,
       Credit overrun and Register ring.
     - errors, resets
     - passes

   * - 1.3-P1
     - A bound on a LOOKUP queue proved by a bounded check from reset. After
       every fc2_rst_n the pipeline sweeps 256 fc_clk2 cycles before any
       LOOKUP is queued, so such a check sees only empty queues at any
       depth. The earlier argument covered port 0 alone, port 1 gives way
       to port 0 on a shared bank, and the interface lets a frame start in
       the cycle after the last one ended.
     - high
     - An unbounded proof (PDR) for each port, with both receive ports and
       the context pipeline in it and only the interface's rules on the MAC
       stream assumed, bounds port 0's queue at 1 entry and port 1's at 2.
       The same proofs one entry lower fail, each full queue is reached, and
       the depths are set to the bounds. Port 1 reaches its second entry
       only while an fc2 reset stops the pipeline.
     - prove-lookup (in ``make test``), the testbench, signoff (mutants,
       gatesim)
     - proved, passes in run 24
   * - 1.3-P2
     - A scan restitch after the clock tree that strands the tree stage's
       hold buffers on hops that no longer exist, drags a lockup latch onto
       a leaf (84 ps of shift skew), stops on the tied spare flops, or
       escapes CI, which checked the chains only on the placement database.
     - high
     - The restitch runs in the clock tree stage before any hold repair,
       keeps each domain run's last flop so that the latch stays one level
       up its tree, leaves the spares out, and the chain check with one
       balance rule runs on the clock tree stage's design in CI.
     - check-floorplan-cts and its bad case, scan-shift, hold report
       (scan shift hops), route
     - passes in run 24
   * - 1.3-P3
     - Hold cells judged on Liberty alone. HB1xp67 and HB3xp67 were barred
       for pin access, which Liberty does not show, and hold repair would
       pack them into the SRAM channels and into the ECO stage, where every
       other cell is fixed.
     - medium
     - A routed trial of dense blocks, one SRAM channel and an ECO round
       passed with no router marker, besides the Liberty data at SS, TT and
       FF, and only those two RVT masters are lifted, for hold repair alone.
     - hold-cell-trial and its bad cases, route, signoff (routing, drc)
     - passes in run 24
   * - 1.3-P4
     - Targets that no bar holds at release. Area and power goals in the
       project's own configuration could be dropped or loosened, and the
       hold report failed only above 9%, so 2.5% and 200 scan-hop buffers
       were not enforced.
     - medium
     - The hold report fails above 2.5% and above 200 hold buffers on scan
       shift hops, each seen to fail on a damaged layout, and area and
       power are bounded goals in ``signoff/fcx.toml``.
     - hold-report and hold-report-bad, signoff (goals)
     - passes in run 24
   * - 1.3-P5
     - Hold margins derived nowhere. HOLD_MARGIN (10 ps) and
       ECO_HOLD_MARGIN (5 ps) were bare settings, so the final need could
       be read at 5 ps, which leaves nothing for the gap between the flow's
       and sign-off's extraction or for a later metal fix.
     - medium
     - The specification (section Hold margins) derives each stage's
       margin from the measured error of its view of the wires, the
       extraction gap and a reserve for a metal fix.
     - hold-margins, signoff (slack)
     - passes in run 24
   * - 1.3-R1
     - The worst-path record still described run 7's layout, and no record
       gave the paths of release 1.3, whose worst path the README named.
     - low
     - runs/worst-paths.rst gives the worst setup and hold paths of release
       1.3 at both grades and of release 1.4 at both grades, from the
       sign-off command's own timing of each layout.
     - path-report, slack-causes, signoff (slack)
     - done for runs 26, 27, 32 and 33
   * - 1.3-R2
     - Hold at FF ended at +3.0 ps on release 1.3, with the final 5 ps margin
       spent on an extraction gap of up to 3 ps at SRAM write data inputs
       behind hold cells, whose hold figure comes from a typical-only view.
     - medium
     - The gap was measured again on the first fast-grade layout and had
       grown to 3.85 ps, so the specification (section Hold margins) sets 4
       ps aside for it and the final margin is 6 ps. The SRAM figures stay
       estimates.
     - hold-margins, hold-report, signoff (slack)
     - passes in runs 33 and 34
   * - 1.3-R3
     - fc_clk2's latest register was at 344.2 ps of the 350 allowed, because
       its tree is balanced to fc_clk's in steps of a 30 ps delay buffer.
     - medium
     - The clock plan keeps at least 20 ps of headroom on both clocks at
       both grades, the clock muxes take their SLVT cell before the trees
       are built, useful skew lends at most one 15 ps step, and the clock
       report shows the headroom at every release.
     - clock-report, signoff (clocks)
     - passes in runs 33 and 34, and in run 53 with at least 26.7 ps of
       headroom at every level (``fcx``'s fc_clk at 323.3 ps)
   * - 1.4-P1
     - Port budgets scaled with the period. The first plan gave the block
       484.5 ps inside the west edge and 402.7 ps inside the east edge at
       the fast grade, where 380 and 470 ps of outside wire and logic leave
       449.9 and 359.9 ps.
     - high
     - The external delays stay 380, 470, 750 ps and 4 ns at both grades,
       the specification (section Speed grades) derives the smaller shares,
       and the fast grade's limits differ from the locked ones only in the
       periods and uncertainties of fc_clk and fc_clk2.
     - signoff with ``signoff/fcx-fast.toml`` (sdc, slack), handoff-check at
       both grades
     - passes in runs 33 and 34
   * - 1.4-P2
     - RTL changes to carries that the locked testbench never exercises. The
       workload run lasts 33.4 us, so no counter bit above about 9 toggles,
       and no test sits near a 2^50 address boundary, so a lost or torn
       carry would pass the testbench, coverage and the netlist's
       equivalence with the new RTL.
     - high
     - Each RTL change is proved equal at the pins to release 1.3's RTL by
       an unbounded proof, which fails on a mutant of the change (a lost
       carry, a torn read) and fails when undecided.
     - prove-carries and prove-egress (in ``make test``), the testbench
     - proved, passes in runs 33 and 34
   * - 1.4-P3
     - A placement gate that release 1.3 already meets. Release 1.3's
       +39.2 ps becomes about -44 ps at the fast grade, which a gate at 5%
       of the period accepts. Placement uses ideal clocks, so it shows no
       useful skew, and no gate judged hold at the SRAM inputs while sizing
       and SLVT shorten paths.
     - medium
     - The placed design must keep 60 ps at the fast grade, release 1.3's
       measured loss from placement to sign-off (specification, section
       Placement gate). Clock ideas are judged after the stage that makes
       them, and every trial's hold at FF at the SRAM write data inputs is
       recorded.
     - place-gate and its bad case (in ``make test``), signoff (slack)
     - passes in runs 33 and 34
   * - 1.4-P4
     - Area and power goals that let the speed spend the recovery. The
       goals of 1.3 sat 3% below run 15, so release 1.4 could spend most of
       what release 1.3 recovered and pass.
     - medium
     - The goals are release 1.3's measured 7,751.9 um2 and 11.992 mW plus
       5%, at the base grade's clock and workload.
     - signoff (goals)
     - passes in runs 33 and 34
   * - 1.4-P5
     - A metal fix signed off at one grade only. Both grades ship from one
       mask set, but the ECO stage signed a patch off under the base grade's
       limits alone and started from release 1.3's digests.
     - high
     - Every patch is signed off at both grades with one frozen table that
       the two ECO configurations share, and starts from release 1.4's
       digests. The neutral patch of release 1.4 shows it.
     - make signoff (fcx-eco and fcx-eco-fast), metal-eco-start-check
     - passes in runs 33 and 34

   * - 1.4-R1
     - ``make metal-eco-start-bad`` was written for release 1.1's start and
       reports FAIL on release 1.4's, since three of its expected messages
       name release 1.1's layout. The next metal fix starts from 1.4 or
       from ``fcxw``.
     - medium
     - The check takes the release that it starts from and expects the
       messages of that start's own bad cases.
     - metal-eco-start-bad on release 1.4's start
     - passes on release 1.4's start, built from its commit, and in run 39
   * - 1.4-R2
     - The fast grade's highest passing clock (808.5 ps) came from the
       project's own timing session, not from the sign-off command.
     - low
     - The sign-off command's slack check is run at that period in a
       scratch configuration with its own output folder.
     - signoff (slack) at 808.5 ps
     - passes in run 35 (+1.1 ps at SS)
   * - 1.4-R3
     - Run 32 came out 77 um2 smaller, with 136 fewer hold buffers, than run
       31, and the cause was not analysed.
     - low
     - The derivative's area comparison by unit explains what moves between
       the two runs and between ``fcx`` and ``fcxw``.
     - runs/release-1.5.rst
     - explained in runs/release-1.5.rst (clock tree stage, SRAM write data)
   * - 1.4-R4
     - Hold at FF ends at +3.6 ps at SRAM write data inputs, where the view
       is typical only, and the derivative brings a new SRAM pin geometry.
     - medium
     - The hold margins are measured again on the derivative's layout
       (``make hold-margins``), and its hold gap is derived in the
       specification from that measurement.
     - hold-margins on fcxw, signoff (hold) on fcxw
     - gap of 4.7 ps measured on run 37, margin 9 ps; passes in runs 38 and 39
   * - 1.5-P1
     - An area goal that the first plan's registers miss: a write and a read
       register on every wide bank and three line entries at twice the width
       add 1,792 scan flops, about 653 um2 or 8.4% of release 1.4's area.
     - high
     - Each pair keeps one write, one bypass and one read register at 256
       bits, each port assembles lines in place in two entries, and the
       specification derives the flop count before the first synthesis
       (Derivative fcxw, Flop count).
     - synthesis of fcxw, signoff (goals) on fcxw
     - 12,969 registers as derived; passes in runs 38 and 39
   * - 1.5-P2
     - A define that the locked bench runner never passes, so every bench,
       second-simulator and mutant run of the derivative would have
       simulated release 1.4's eight banks and passed.
     - high
     - The derivative is chosen by the file list of design-fcxw.json, every
       project run of it calls the locked runner with that file, and the
       wide SRAM's model is the project's own, seen to fail the bench when
       its write is broken.
     - bench and mutants on design-fcxw.json, the model's bad case
     - passes (fcxw-function-check in CI, runs 38 and 39)
   * - 1.5-P3
     - Shared files that move ``fcx``'s DEF: an edit of shared RTL or
       floorplan scripts renames a net or reorders a query, and release
       1.4's metal-fix start check stops the first whole sign-off.
     - high
     - Release 1.4's start is built from its own commit, and the checkout's
       ``fcx`` build is compared with release 1.4's digests. A difference
       makes it a respin, proved equal at the pins and signed off again at
       both grades.
     - metal-eco-start-check, the digest comparison in ``make signoff``
     - passes in run 39
   * - 1.5-P4
     - An outline held only by the project's own configuration, which could
       grow after the wide channels were judged.
     - medium
     - The derivative takes ``fcx``'s frozen outline and pin placement, and
       its locked limits hold the same die-area goal.
     - signoff (die area, lock) on fcxw, the pin comparison with ``fcx``
     - passes in runs 38 and 39, check-pins in CI
   * - 1.5-R1
     - The README gives ``fcxw`` 42,321 placed cells and release 1.5's
       record 42,858.
     - low
     - The figure is the sign-off command's ``placed_cells`` of the run's
       report, and the record is corrected.
     - runs/release-1.5.rst
     - 42,321 in the reports of runs 38 and 39; corrected
   * - 1.5-R2
     - The reader's wait counts in the specification and the record came
       from a counter that was not kept, so no run could repeat them.
     - medium
     - ``make egress-waits`` counts the waits by cause on the workload run
       from outside the RTL and the testbench, and fails on a wait without
       a cause (``make egress-waits-bad``).
     - egress-waits on both levels, in CI on fcxw
     - repeats release 1.5's 856 and 1,413; 97 and 280 on twelve entries
   * - 1.5-R3
     - The read side's proof is bounded to 18 cycles, assumes no second
       reset, and accepts a proof mutant on any failed assertion.
     - medium
     - The read side is proved by induction on a harness that pushes
       frames into the egress queue, with resets free, and each mutant
       must fail the property that it names.
     - prove-fcxw, prove-fcxw-reads, prove-fcxw-reads-bad
     - named mutants and free reset in place; every rule of the read side
       is proved by induction for eight slots a port (commit 7456515,
       runs/fcxw-read-induction.rst)
   * - 1.5-R4
     - The unchanged context pipeline lost at least 90 ps on ``fcxw``, and
       the record does not say why.
     - medium
     - The loss is explained by cause on the layout and fixed where it
       arises.
     - slack-causes and the path by stage on release 1.5's layout, run 40
     - repair after the tree read late data at 0.94 of the tables; fixed
       by the tree stage's factor of 1.0 on ``fcxw``
   * - 1.6-P1
     - A placement gate that subtracts slacks of two clocks, so a relayout
       with fc_clk2 placed at +55 ps passes it and fails sign-off.
     - high
     - A gate for each clock, derived within that clock on the 1.6 layout,
       with a bad case that lies between the two gates.
     - place-gate, place-gate-clock-bad (CI on fcxw)
     - both clocks gain on run 40, so both gates are 0 ps; the bad case
       (fc_clk2 at -9.8 ps, fc_clk at +37.3 ps) fails on fc_clk2 alone
   * - 1.6-P2
     - A read two lines ahead that the workload cannot make, so neither a
       bench run of it nor a depth derived from it can exist.
     - high
     - The depth is derived from the one-ahead read and the formatter's lag
       at a frame boundary, and the two-ahead read is decided by a cover
       property and a proof.
     - specification (Prefetch FIFO depth), prove-fcxw (cover
       read_two_ahead), two-ahead-test
     - twelve halves derived and measured; the read two ahead is reached at
       a frame boundary, so it is not excluded, and the directed test
       drives it and checks its data
   * - 1.6-P3
     - A FIFO mutant that no bounded search from reset reaches, accepted on
       any failed assertion.
     - high
     - A harness that pushes frames straight into the egress queue, resets
       left free, and each mutant required to fail its named property.
     - prove-fcxw
     - free_count fails no_load_while_valid at step 35, every mutant its
       own property; the induction proves the three properties, and
       free_count and next_hit_line each leave tasks of it unproved
   * - 1.6-P4
     - A rate goal of 131.5 Gbit/s that lets one beat a frame go.
     - medium
     - The goal is 132.5 Gbit/s on ``bench_payload_gbps`` in
       ``signoff/fcxw.toml``, checked against the specification's
       prediction.
     - signoff (goals) on fcxw
     - 132.89 Gbit/s against 132.8 predicted
   * - 1.6-R1
     - The reader's waits for FIFO room fell from 856 to 97 where the
       specification predicted them to rise, and the cause was not analysed.
     - low
     - The waits were counted by cause at 8, 10, 12 and 16 entries, and the
       specification's argument was corrected: the reader has about 3
       cycles a frame to spare at any depth that feeds the formatter, and at
       eight entries most room waits followed lost reads.
     - egress-waits, specification (Prefetch FIFO depth)
     - 97 room waits at twelve entries, all within 6 cycles of a frame
       boundary (runs/release-1.6.rst)
   * - 1.6-R2
     - The slot managers' rule that a frame starts only in a free slot is
       assumed in both frame buffer harnesses and proved in neither.
     - medium
     - The rule is proved on ``fcx_slot_mgr`` by induction at both levels'
       sizes, with two mutants that fail it by name.
     - prove-slot-free, prove-slot-free-bad (CI)
     - 36 rules a level proved; early_offer and queued_free fail their
       named rules from reset
   * - 1.6-R3
     - The read harness's port model is not shown to allow every behaviour
       of ``fcx_rx_port``.
     - medium
     - Each constraint of the model is proved on the real port in the write
       harness, with a new mutant for each new rule, or listed with its
       reason.
     - prove-fcxw (CI), specification (Port model of the read-side proof)
     - five rules and two ties proved, seven mutants fail them; the next
       head without its valid, tag order and line data are listed
   * - 1.6-R4
     - The README had grown to 18 KB.
     - low
     - The README keeps what the design is, the picture, a table for each
       level, status, testing and building, and the history moved to
       runs/history.rst.
     - README.md
     - under 8 KB
   * - 1.7-P1
     - An outline that the flow's fixed rows and sites never let reach the
       floorplan, and a core check that rejects the slot's 2.034:1 core.
     - high
     - Rows, sites and margin are settings of each level that the flow sets
       only where the level does not. The check holds each die to its own
       outline and the level's chosen rectangle to 2:1.
     - check-floorplan, check-floorplan-outline-bad (CI on fcxc)
     - fcxc's die 259.200 x 129.600 um passes, fcxc built in fcx's outline
       fails on the die; fcx's layout is unchanged
   * - 1.7-P2
     - An area goal of 8,159.3 um2 that puts the layout at 70.1% against
       the flow's ceiling of 70%.
     - high
     - The goal is 8,110 um2, derived from the ceiling in the specification.
     - signoff (goals) on fcxc, cell-report
     - 7,746.9 um2 and 68.86% of the core in run 45
   * - 1.7-P3
     - A placement target of 0.45, equal to the slot's uniform density,
       which spreads band logic into the SRAM channels.
     - high
     - fcxc places at 0.60, derived from the band's area and logic, and
       judged on the density by region.
     - specification (Placement target), density-picture
     - band 0.51 placed, 0.52 final; the channels took more than expected
       (up to 0.62) and still held the SRAM pins' hold buffers, so no
       blockage was set
   * - 1.7-P4
     - Side pins on M6 facing the SRAM row, and fcx's pin plan, which does
       not fit the slot.
     - high
     - A generator spaces fcx's plan again for the slot in fcx's order, with
       every side pin on M4 beside the band and the south groups in the
       gaps. The pin check holds each edge to fcx's order.
     - check-pins, check-pins-bad (CI on fcxc)
     - every edge in fcx's order; two swapped pins and a side pin below the
       band are rejected
   * - 1.7-P5
     - CI already at 1,516 s against its aim of 20 minutes, with fcxc adding
       its own synthesis and flow.
     - medium
     - fcxc takes fcx's netlist after the digest check, and its checks run
       beside the others on CPUs of their own.
     - make test
     - 1,038 s in the dry run of a385085, with CI in two lanes of CPUs
   * - 1.7-R1
     - A sweep that meets a slot in the cycle in which its last beat frees it
       leaves the free slot marked as the ABORT's, so ABORTED never comes
       and every later ABORT stays busy.
     - high
     - The free comes last in the slot's update, so no sweep, epoch change
       or error of that cycle leaves state on a free slot.
     - aborts (abort_sweep_freed_slot, abort_ahead_released)
     - passes in run 46, failed on release 1.7
   * - 1.7-R2
     - A frame caught by a sweep in the cycle after it enters the formatter
       is delivered and also counted as discarded.
     - medium
     - The formatter holds back every frame of a swept RX_ID, as the slot
       manager discards it.
     - aborts (abort_delivered_and_discarded)
     - passes in run 46, failed on release 1.7
   * - 1.7-R3
     - A frame whose LOOKUP result or header is still to come escapes the
       ABORT and raises code 3 after ABORTED.
     - medium
     - The sweep catches every frame of its RX_ID that holds a slot, and
       ABORT_DONE waits for it. A slot without its header waits for it.
     - ring (abort_pending_lookup), make model
     - passes in run 46, failed on release 1.7
   * - 1.7-R4
     - A first beat loaded into the skid register behind a waiting beat
       counts as started, so a sweep or ``fc2_rst_n`` spares it and it is
       delivered with an old context.
     - high
     - A first beat is loaded only into the empty output register, which
       is when the frame starts.
     - ring (abort_skid_start), resets (fc2_reset_skid_start)
     - passes in run 46, failed on release 1.7
   * - 1.7-R5
     - Frames whose last line goes to line 0's bank reach cycle 9, where the
       specification claimed 8 with a cycle to spare.
     - low
     - The specification gives 9 as the worst case, and the lengths run
       measures every payload length.
     - latency, make bench-long
     - 240 lengths a port at cycle 9 in run 46, within the bound
   * - 1.8-R1
     - An ABORT's sweep or the epoch change of ``fc2_rst_n`` discards a
       frame before its last word, so an empty payload is counted in both
       DISCARDS and EMPTY and a frame with ``rxN_error`` loses its
       PORT_ERROR event.
     - medium
     - The slot manager holds such a discard until the frame's last word
       and applies it only to a kept frame, so the classification at the
       last word decides.
     - aborts (abort_empty_payload, abort_port_error, abort_last_word),
       resets (fc2_reset_empty_payload, fc2_reset_port_error,
       fc2_reset_last_word)
     - passes in run 53, failed on release 1.8

Cases that the review did not reach are settled elsewhere. Duplicate frames,
zero-length payloads and fill bytes are specified in the interface, under
Counting and Classification. The return from shift mode is given under Scan
in the interface. Clock insertion, IR drop, the 50,000-cell estimate and the
scan chains are derived in the specification, and hold-buffer area is
measured by the flow from place to signoff.
