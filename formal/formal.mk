# LOOKUP queue proofs

# Unbounded proofs that neither LOOKUP queue of fcx_ctx_pipe holds more than its depth, the same proofs one entry
# lower, which must fail, and the points at which each queue is full. Then fcx_ctx_queue against a plain FIFO at the
# depths in use, and the same FIFO proof on a queue mutant, which must fail. Each task stops at its time-out, and a
# result other than the one in formal/lookup_expected.txt fails the target.
LOOKUP_BUILD := $(BUILD)/formal/lookup
LOOKUP_MUTANT := tests/cases/lookup_queue_mutants/last_index.diff
LOOKUP_JOBS ?= 2

.PHONY: prove-lookup
prove-lookup:
	@rm -rf $(LOOKUP_BUILD) && mkdir -p $(LOOKUP_BUILD)/good/formal $(LOOKUP_BUILD)/mutant/formal
	@for case in good mutant; do \
		cp -r rtl $(LOOKUP_BUILD)/$$case/; cp formal/* $(LOOKUP_BUILD)/$$case/formal/; \
	done
	@patch -s -d $(LOOKUP_BUILD)/mutant -p1 < $(LOOKUP_MUTANT) || { echo "prove-lookup: FAIL $(LOOKUP_MUTANT) does not apply"; exit 1; }
	@echo "prove-lookup: LOOKUP queue bounds, the bounds less one and the full queues"
	@cd $(LOOKUP_BUILD)/good/formal && TMPDIR=/tmp sby -j $(LOOKUP_JOBS) -f lookup_queue.sby > lookup_queue.log 2>&1; \
		grep -E 'DONE' lookup_queue.log
	@echo "prove-lookup: fcx_ctx_queue against a FIFO at depths 1 to 3"
	@cd $(LOOKUP_BUILD)/good/formal && TMPDIR=/tmp sby -j $(LOOKUP_JOBS) -f queue.sby > queue.log 2>&1; \
		grep -E 'DONE' queue.log
	@echo "prove-lookup: results against formal/lookup_expected.txt"
	@cd $(LOOKUP_BUILD)/good/formal && sh lookup_status.sh lookup_expected.txt || \
		{ echo "prove-lookup: FAIL, see $(LOOKUP_BUILD)/good/formal"; exit 1; }
	@echo "prove-lookup: the FIFO proof on $(LOOKUP_MUTANT)"
	@cd $(LOOKUP_BUILD)/mutant/formal && TMPDIR=/tmp sby -j $(LOOKUP_JOBS) -f queue.sby prove_depth1 prove_depth2 prove_depth3 \
		> queue.log 2>&1; grep -q 'DONE (FAIL' queue.log || \
		{ grep -E 'DONE|ERROR' queue.log; echo "prove-lookup: FAIL, the mutant was not rejected"; exit 1; }
	@grep -E 'DONE \(FAIL' $(LOOKUP_BUILD)/mutant/formal/queue.log
	@echo "prove-lookup: PASS, both bounds proved and tight, both queues reach them, the FIFO holds and the mutant fails"

# Frame counter proofs

# Unbounded proof by induction that fcx_regs_fc shows at its pins what release 1.3's shows, in every cycle from its
# first reset on. Then the pin comparison alone, to 24 cycles, on each mutant in tests/cases/carry_mutants, which
# must end in a counterexample. Release 1.3's module comes from a fixture, so that a checkout without history can
# run the target.
CARRIES_BUILD := $(BUILD)/formal/carries
CARRIES_FIXTURE := tests/fixtures/fcx_regs_fc_1.3.sv
CARRIES_CASES := tests/cases/carry_mutants
CARRIES_MUTANTS := lost_carry torn_read late_flag
CARRIES_JOBS ?= 2

.PHONY: prove-carries
prove-carries:
	@rm -rf $(CARRIES_BUILD) && mkdir -p $(CARRIES_BUILD)/formal
	@cp -r rtl $(CARRIES_BUILD)/ && cp formal/carries.sby formal/carries_top.sv $(CARRIES_BUILD)/formal/
	@tail -n +2 $(CARRIES_FIXTURE) | sed 's/^module fcx_regs_fc (/module fcx_regs_fc_1v3 (/' \
		> $(CARRIES_BUILD)/formal/fcx_regs_fc_1v3.sv
	@for mutant in $(CARRIES_MUTANTS); do \
		mkdir -p $(CARRIES_BUILD)/$$mutant && cp -r rtl $(CARRIES_BUILD)/$$mutant/ && \
		patch -s -d $(CARRIES_BUILD)/$$mutant -p1 < $(CARRIES_CASES)/$$mutant.diff || \
		{ echo "prove-carries: FAIL $(CARRIES_CASES)/$$mutant.diff does not apply"; exit 1; }; \
	done
	@echo "prove-carries: fcx_regs_fc against release 1.3, and the mutants $(CARRIES_MUTANTS)"
	@cd $(CARRIES_BUILD)/formal && TMPDIR=/tmp sby -j $(CARRIES_JOBS) -f carries.sby equal $(CARRIES_MUTANTS) \
		> carries.log 2>&1; grep -E 'DONE|ERROR' carries.log || true
	@grep -q 'DONE (PASS' $(CARRIES_BUILD)/formal/carries_equal/logfile.txt || \
		{ echo "prove-carries: FAIL, the proof did not pass, see $(CARRIES_BUILD)/formal/carries_equal"; exit 1; }
	@for mutant in $(CARRIES_MUTANTS); do \
		task=$(CARRIES_BUILD)/formal/carries_$$mutant; \
		if grep -q 'DONE (FAIL' $$task/logfile.txt && test -f $$task/engine_0/trace.vcd; then \
			grep -m 1 'failed assertion' $$task/logfile.txt | sed -E 's/.*failed assertion carries_top\.([a-z_]*) .* step /  '$$mutant' fails \1 at step /'; \
		else \
			echo "prove-carries: FAIL, $$mutant has no counterexample, see $$task"; exit 1; \
		fi; \
	done
	@echo "prove-carries: PASS, the proof holds and every mutant differs at a pin"

# Egress equivalence proof

# An unbounded proof by induction that fcx_egress matches release 1.3 at every pin and shared register in every
# cycle, from equal power-up values and a reset in the first cycle. Release 1.3 takes the later rules for an ABORT
# and for the start of egress from a patch on a copy of its fixture, so the proof compares the page number carry
# alone. The mutants run beside it on the same miter, and each must fail with a counterexample. An undecided or
# missing result fails the target.
EGRESS_BUILD := $(BUILD)/formal/egress
EGRESS_RELEASE := d3df483
EGRESS_FIXTURE := tests/fixtures/fcx_egress_1.3.sv
EGRESS_FIXTURE_PATCH := tests/cases/egress_1.3_abort_start.diff
EGRESS_MUTANTS := lost_carry torn_read early_read line_skip
EGRESS_MUTANT_DIR := tests/cases/egress_successor_mutants

.PHONY: prove-egress
prove-egress:
	@rm -rf $(EGRESS_BUILD) && mkdir -p $(EGRESS_BUILD)
	@for case in good $(EGRESS_MUTANTS); do \
		mkdir -p $(EGRESS_BUILD)/$$case/formal; cp -r rtl $(EGRESS_BUILD)/$$case/; \
		cp formal/* $(EGRESS_BUILD)/$$case/formal/; cp $(EGRESS_FIXTURE) $(EGRESS_BUILD)/$$case/formal/fcx_egress_r13.sv; \
		patch -s $(EGRESS_BUILD)/$$case/formal/fcx_egress_r13.sv < $(EGRESS_FIXTURE_PATCH) || \
			{ echo "prove-egress: FAIL $(EGRESS_FIXTURE_PATCH) does not apply"; exit 1; }; \
	done
	@for case in $(EGRESS_MUTANTS); do \
		patch -s -d $(EGRESS_BUILD)/$$case -p1 < $(EGRESS_MUTANT_DIR)/$$case.diff || \
			{ echo "prove-egress: FAIL $(EGRESS_MUTANT_DIR)/$$case.diff does not apply"; exit 1; }; \
	done
	@if git cat-file -e $(EGRESS_RELEASE)^{commit} 2>/dev/null; then \
		git show $(EGRESS_RELEASE):rtl/fcx_egress.sv | sed -e 1d -e 's/^module fcx_egress (/module fcx_egress_r13 (/' | \
			diff -q - <(sed 1d $(EGRESS_FIXTURE)) > /dev/null || \
			{ echo "prove-egress: FAIL $(EGRESS_FIXTURE) differs from release 1.3"; exit 1; }; \
		echo "prove-egress: $(EGRESS_FIXTURE) matches release 1.3"; \
	else \
		echo "prove-egress: no history in this checkout, $(EGRESS_FIXTURE) taken as release 1.3"; \
	fi
	@echo "prove-egress: fcx_egress against release 1.3 by induction, in the background"
	@cd $(EGRESS_BUILD)/good/formal && TMPDIR=/tmp sby -f egress_equal.sby prove > prove.log 2>&1 & \
	for case in $(EGRESS_MUTANTS); do \
		echo "prove-egress: the miter on $(EGRESS_MUTANT_DIR)/$$case.diff"; \
		( cd $(EGRESS_BUILD)/$$case/formal && TMPDIR=/tmp sby -f egress_equal.sby find > find.log 2>&1 ); \
		grep -E 'failed assertion' $(EGRESS_BUILD)/$$case/formal/find.log; \
	done; \
	wait
	@grep -E 'DONE' $(EGRESS_BUILD)/good/formal/prove.log; grep -q 'DONE (PASS' $(EGRESS_BUILD)/good/formal/prove.log || \
		{ echo "prove-egress: FAIL, the proof did not pass, see $(EGRESS_BUILD)/good/formal"; exit 1; }
	@for case in $(EGRESS_MUTANTS); do \
		grep -q 'DONE (FAIL' $(EGRESS_BUILD)/$$case/formal/find.log && \
			grep -q 'counterexample trace' $(EGRESS_BUILD)/$$case/formal/find.log || \
			{ grep -E 'DONE|ERROR' $(EGRESS_BUILD)/$$case/formal/find.log; \
			echo "prove-egress: FAIL, $$case.diff was not rejected with a counterexample"; exit 1; }; \
	done
	@echo "prove-egress: PASS, every pin matches release 1.3 in every cycle and every mutant fails"

# Frame buffer proofs of fcxw

# The write side runs on fcxw's RTL with two ports, the arbiter and both pairs and is proved unbounded by induction,
# together with the rules of the ports that the read harness takes as its model. A cover task reaches a queued frame
# at every length mod 32 with every fill. The read side runs on the egress with the arbiter, both pairs and a model
# of the ports' line buffers, with a free reset: no line is read before its write, exactly the frame's halves are
# loaded and consumed, and no FIFO entry is loaded while valid. prove-fcxw searches them to 24 steps (12 cycles) from
# any reset, and prove-fcxw-reads proves them with every rule of the read harness by induction. A bounded search on
# the write harness with the egress must reach a read of the window's third line. Each mutant in
# tests/cases/fcxw_proof_mutants must fail the property that expected.txt names, in a bounded search of its harness
# that keeps that property alone. Up to four tasks run at once, and an undecided or missing result fails the target.
# The fcxw proofs run beside the bench's own proof, which empties $(BUILD)/formal, so they build elsewhere.
FCXW_BUILD := $(BUILD)/proofs/fcxw
FCXW_CASES := tests/cases/fcxw_proof_mutants
FCXW_CPUS ?= 11-14
FCXW_JOBS ?= 4

.PHONY: prove-fcxw prove-fcxw-reads prove-fcxw-reads-bad
prove-fcxw:
	@rm -rf $(FCXW_BUILD) && mkdir -p $(FCXW_BUILD)/good
	@cp -r rtl $(FCXW_BUILD)/good/
	@grep -v '^#' $(FCXW_CASES)/expected.txt | while read -r mutant task property; do \
		mkdir -p $(FCXW_BUILD)/$$mutant && cp -r rtl $(FCXW_BUILD)/$$mutant/; \
		patch -s -d $(FCXW_BUILD)/$$mutant -p1 < $(FCXW_CASES)/$$mutant.diff || \
			{ echo "prove-fcxw: FAIL $(FCXW_CASES)/$$mutant.diff does not apply"; exit 1; }; \
	done
	@{ echo "good write pass"; echo "good reads_bmc pass"; echo "good reach pass"; \
		echo "good two_ahead fail read_two_ahead"; \
		grep -v '^#' $(FCXW_CASES)/expected.txt | awk '{ print $$1, $$2, "fail", $$3 }'; } > $(FCXW_BUILD)/jobs.txt
	@echo "prove-fcxw: $$(wc -l < $(FCXW_BUILD)/jobs.txt) tasks, $(FCXW_JOBS) at once on CPUs $(FCXW_CPUS)"
	@taskset -c $(FCXW_CPUS) xargs -P $(FCXW_JOBS) -L 1 bash formal/fcxw_run.sh $(FCXW_BUILD) < $(FCXW_BUILD)/jobs.txt
	@while read -r case task expect property; do \
		cat $(FCXW_BUILD)/$$case/$$task/result 2>/dev/null || echo "FAIL $$case $$task left no result"; \
	done < $(FCXW_BUILD)/jobs.txt > $(FCXW_BUILD)/results.txt
	@echo "prove-fcxw: results"; sed 's/^/  /' $(FCXW_BUILD)/results.txt
	@test -s $(FCXW_BUILD)/results.txt && ! grep -q '^FAIL' $(FCXW_BUILD)/results.txt || \
		{ echo "prove-fcxw: FAIL, see $(FCXW_BUILD)"; exit 1; }
	@echo "prove-fcxw: PASS, the write side holds by induction, the read side to 24 steps from any reset, every tail and fill is reached, the window's third line is read and every mutant fails its property"

# the read side's induction
# Each task of formal/fcxw_reads.sby proves one group of the read harness's rules for a cycle from every rule in the
# cycles before, and the groups must cover every rule once. The bad cases are proof mutants, each of which must leave
# a task unproved at a named rule.
FCXW_READ_BAD ?= free_count next_hit_line

prove-fcxw-reads:
	@bash formal/fcxw_reads.sh $(FCXW_BUILD)-reads good $(FCXW_CPUS) $(FCXW_JOBS) || \
		{ echo "prove-fcxw-reads: FAIL, see $(FCXW_BUILD)-reads"; exit 1; }
	@echo "prove-fcxw-reads: PASS, every rule of the read side holds by induction"

prove-fcxw-reads-bad:
	@for mutant in $(FCXW_READ_BAD); do \
		bash formal/fcxw_reads.sh $(FCXW_BUILD)-reads-bad $$mutant $(FCXW_CPUS) $(FCXW_JOBS) $(FCXW_CASES)/$$mutant.diff; \
		grep -qE '^FAIL .* not proved .*DONE \((FAIL|UNKNOWN).* [a-z_]+' $(FCXW_BUILD)-reads-bad/$$mutant/results.txt || \
			{ echo "prove-fcxw-reads-bad: FAIL, $$mutant left no task unproved at a named rule"; exit 1; }; \
	done
	@echo "prove-fcxw-reads-bad: PASS, every mutant leaves a task unproved at a named rule"

# Free-slot rule of the slot managers

# An unbounded proof by induction that neither slot manager offers a slot that a frame still holds, by the rule that
# both fcxw frame buffer harnesses assume, with the frame buffer parameters of each level (tasks fcx and fcxw). Each
# slot manager mutant in tests/cases/slot_free_bad must fail the rule that expected.txt names in a trace from reset,
# at both levels. An undecided, timed-out or missing result fails the target.
SLOT_FREE_BUILD := $(BUILD)/proofs/slot_free
SLOT_FREE_CASES := tests/cases/slot_free_bad
SLOT_FREE_CPUS ?= 11-12
SLOT_FREE_JOBS ?= 2

.PHONY: prove-slot-free prove-slot-free-bad
prove-slot-free:
	@rm -rf $(SLOT_FREE_BUILD)/good && mkdir -p $(SLOT_FREE_BUILD)/good
	@printf 'good fcx\ngood fcxw\n' > $(SLOT_FREE_BUILD)/good/jobs.txt
	@echo "prove-slot-free: tasks fcx and fcxw, $(SLOT_FREE_JOBS) at once on CPUs $(SLOT_FREE_CPUS)"
	@taskset -c $(SLOT_FREE_CPUS) xargs -P $(SLOT_FREE_JOBS) -L 1 bash formal/slot_free_run.sh $(SLOT_FREE_BUILD) \
		< $(SLOT_FREE_BUILD)/good/jobs.txt
	@while read -r case task; do \
		cat $(SLOT_FREE_BUILD)/$$case/$$task/result 2>/dev/null || echo "FAIL $$case $$task left no result"; \
	done < $(SLOT_FREE_BUILD)/good/jobs.txt > $(SLOT_FREE_BUILD)/good/results.txt
	@echo "prove-slot-free: results"; sed 's/^/  /' $(SLOT_FREE_BUILD)/good/results.txt
	@test $$(grep -c '^PASS' $(SLOT_FREE_BUILD)/good/results.txt) -eq 2 || \
		{ echo "prove-slot-free: FAIL, see $(SLOT_FREE_BUILD)/good"; exit 1; }
	@echo "prove-slot-free: PASS, neither slot manager offers a held slot, at both levels"

prove-slot-free-bad:
	@rm -rf $(SLOT_FREE_BUILD)/bad && mkdir -p $(SLOT_FREE_BUILD)/bad
	@grep -v '^#' $(SLOT_FREE_CASES)/expected.txt | while read -r mutant property; do \
		for task in fcx fcxw; do echo "$$mutant $$task $(SLOT_FREE_CASES)/$$mutant.diff $$property"; done; \
	done > $(SLOT_FREE_BUILD)/bad/jobs.txt
	@echo "prove-slot-free-bad: $$(wc -l < $(SLOT_FREE_BUILD)/bad/jobs.txt) runs, $(SLOT_FREE_JOBS) at once on CPUs $(SLOT_FREE_CPUS)"
	@taskset -c $(SLOT_FREE_CPUS) xargs -P $(SLOT_FREE_JOBS) -L 1 bash formal/slot_free_run.sh $(SLOT_FREE_BUILD)/bad \
		< $(SLOT_FREE_BUILD)/bad/jobs.txt
	@while read -r mutant task diff property; do \
		cat $(SLOT_FREE_BUILD)/bad/$$mutant/$$task/result 2>/dev/null || echo "FAIL $$mutant $$task left no result"; \
	done < $(SLOT_FREE_BUILD)/bad/jobs.txt > $(SLOT_FREE_BUILD)/bad/results.txt
	@echo "prove-slot-free-bad: results"; sed 's/^/  /' $(SLOT_FREE_BUILD)/bad/results.txt
	@test -s $(SLOT_FREE_BUILD)/bad/results.txt && ! grep -q '^FAIL' $(SLOT_FREE_BUILD)/bad/results.txt || \
		{ echo "prove-slot-free-bad: FAIL, see $(SLOT_FREE_BUILD)/bad"; exit 1; }
	@echo "prove-slot-free-bad: PASS, every mutant fails its named rule from reset at both levels"
