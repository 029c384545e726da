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
