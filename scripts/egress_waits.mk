# Egress reader waits by cause

# The workload run on the level's RTL with a counter bound into the egress. The counter stands outside the RTL
# and the locked bench, and writes its counts to a file of its own, so the run's verdict stays the bench's.
WAITS_LEVEL = $(if $(filter fcxw,$(LEVEL)),fcxw,fcx)
WAITS_DESIGN = $(if $(filter fcxw,$(LEVEL)),design-fcxw.json,design.json)
WAITS_BUILD ?= $(BUILD)/bench/waits-$(WAITS_LEVEL)
WAITS_THREADS ?= 4
WAITS_BAD := tests/cases/egress_waits_bad/unknown_refusal.diff

.PHONY: egress-waits egress-waits-bad

egress-waits:
	python3 scripts/egress_waits.py --design $(WAITS_DESIGN) --build $(WAITS_BUILD) --threads $(WAITS_THREADS)

# A reader that refuses for a cause the counter does not know must fail the count.
egress-waits-bad:
	@rm -rf $(WAITS_BUILD)-bad && mkdir -p $(WAITS_BUILD)-bad/rtl
	@cp $$(python3 -c "import json; print(' '.join(json.load(open('$(WAITS_DESIGN)'))['files']))") $(WAITS_BUILD)-bad/rtl/
	@cd $(WAITS_BUILD)-bad/rtl && patch -s -p2 < $(abspath $(WAITS_BAD)) || \
		{ echo "egress-waits-bad: FAIL $(WAITS_BAD) does not apply"; exit 1; }
	@if python3 scripts/egress_waits.py --design $(WAITS_DESIGN) --build $(WAITS_BUILD)-bad/run \
			--threads $(WAITS_THREADS) --rtl $(WAITS_BUILD)-bad/rtl > $(WAITS_BUILD)-bad/run.log 2>&1; then \
		cat $(WAITS_BUILD)-bad/run.log; echo "egress-waits-bad: FAIL the count passed a refusal without a cause"; exit 1; fi
	@grep -q 'waits without a cause' $(WAITS_BUILD)-bad/run.log || \
		{ tail -5 $(WAITS_BUILD)-bad/run.log; echo "egress-waits-bad: FAIL for another reason"; exit 1; }
	@grep 'egress waits' $(WAITS_BUILD)-bad/run.log | tail -2
	@echo "egress-waits-bad: PASS, the count rejected $(WAITS_BAD)"
