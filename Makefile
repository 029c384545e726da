# Okeechobee-FCX

SHELL := /bin/bash
.DEFAULT_GOAL := help
export BUILD := build

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include scripts/bench_level.mk
-include scripts/arbiter_test.mk
-include scripts/egress_waits.mk
-include model/model.mk
-include flow/backend.mk
-include flow/handoff.mk
-include scripts/handoff_check.mk
-include scripts/checks.mk
-include scripts/power.mk
-include scripts/hold_cell_trial/trial.mk
-include flow/metal_eco.mk
-include formal/formal.mk

.PHONY: help test lock design-check signoff signoff-level ci

help:
	@echo "make test      bench with coverage and mutants, early sign-off of the constraints and the placed design (what CI runs)"
	@echo "make bench     every testbench run in the simulator"
	@echo "make model     Murphi models of the exchange protocol and the context pipeline"
	@echo "make place     synthesis through detailed placement"
	@echo "make signoff   both levels: fcx's layout to GDS against release 1.4, its sign-off at both grades, checks, hand-off and neutral metal patch, then fcxw's layout, sign-off, checks and hand-off"
	@echo "make signoff-respin  the layout to GDS, then its sign-off, checks and hand-off alone"
	@echo "LEVEL=fcxw     the layout targets for the derivative fcxw in build/fcxw; make signoff LEVEL=fcxw runs its layout, sign-off, checks and hand-off"

# check the locked limits, the bench, its coverage and its mutants through the sign-off command
design-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

# The derivative's frame buffer proofs and the read side's induction take four CPUs for about 15 minutes, so they
# run beside the other checks from the start.
test:
	@mkdir -p $(BUILD)
	@{ status=0; $(MAKE) --no-print-directory prove-fcxw || status=1; \
		$(MAKE) --no-print-directory prove-fcxw-reads || status=1; exit $$status; } > $(BUILD)/prove-fcxw.log 2>&1 & proof=$$!; \
	status=0; \
	$(MAKE) --no-print-directory design-check prove prove-carries prove-egress prove-lookup flow-ci arbiter-test || status=1; \
	$(MAKE) --no-print-directory fcxw-checks || status=1; \
	wait $$proof || status=1; \
	cat $(BUILD)/prove-fcxw.log; \
	exit $$status

# the derivative's checks in CI
.PHONY: test-fcxw fcxw-checks
test-fcxw:
	@mkdir -p $(BUILD)
	@{ status=0; $(MAKE) --no-print-directory prove-fcxw || status=1; \
		$(MAKE) --no-print-directory prove-fcxw-reads || status=1; exit $$status; } > $(BUILD)/prove-fcxw.log 2>&1 & proof=$$!; \
	status=0; \
	$(MAKE) --no-print-directory fcxw-checks || status=1; \
	wait $$proof || status=1; \
	cat $(BUILD)/prove-fcxw.log; \
	exit $$status

# The wait count and its bad case build apart, so they run side by side.
fcxw-checks:
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=fcxw design-check flow-ci || status=1; \
	$(MAKE) --no-print-directory fcxw-function-check || status=1; \
	$(MAKE) --no-print-directory LEVEL=fcxw egress-waits > $(BUILD)/egress-waits.log 2>&1 & waits=$$!; \
	$(MAKE) --no-print-directory LEVEL=fcxw egress-waits-bad || status=1; \
	wait $$waits || status=1; \
	cat $(BUILD)/egress-waits.log; \
	exit $$status

# every level, or the one that LEVEL names
ifneq ($(filter command line environment,$(origin LEVEL)),)
signoff: signoff-level
else
signoff:
	@status=0; \
	for level in $(LEVELS); do \
		echo "signoff: level $$level"; \
		$(MAKE) --no-print-directory signoff-level LEVEL=$$level || status=1; \
	done; \
	exit $$status
endif
