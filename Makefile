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
	@echo "make signoff   every level in a lane of its own: layout to GDS, sign-off at each grade, checks and hand-off"
	@echo "make signoff-respin  the layout to GDS, then its sign-off, checks and hand-off alone"
	@echo "LEVEL=fcxw     the layout targets for the derivative fcxw in build/fcxw; make signoff LEVEL=fcxw runs its layout, sign-off, checks and hand-off"
	@echo "LEVEL=fcxc     the same for the compact derivative fcxc in build/fcxc, at both grades"

# check the locked limits, the bench, its coverage and its mutants through the sign-off command
design-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

# CI runs in two lanes once fcx's placement is built, whose netlist fcxc takes and whose pins fcxw's pin check
# reads, so that no lane builds fcx beside another. The first, on CPUs 0-7, holds
# fcx's bench checks, proofs and flow through the clock tree with its checks, and beside them on three of its
# CPUs fcxc's flow checks. The second, on CPUs 8-14, runs fcxw's frame buffer proofs and the read side's
# induction on four CPUs beside fcxw's own checks. Each lane's lines carry its name.
TEST_FIRST_LANE := FLOW_CPUS=0-7 BACKEND_CPUS=4-7 CHECK_CPUS=6-7 SLOT_FREE_CPUS=6-7
TEST_SECOND_LANE := FLOW_CPUS=8-14 BACKEND_CPUS=11-14 CHECK_CPUS=13-14
test:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/test-lane-*.status $(BUILD)/test-fcxc.status
	@$(MAKE) --no-print-directory LEVEL=fcx place
	@first() { \
		status=0; \
		{ $(MAKE) --no-print-directory fcxc-checks FCXC_CHECK_CPUS=5-7; echo $$? > $(BUILD)/test-fcxc.status; } 2>&1 | \
			sed -u 's/^/[fcxc] /' & compact=$$!; \
		taskset -c 0-7 $(MAKE) --no-print-directory design-check prove prove-carries prove-egress prove-lookup \
			prove-slot-free prove-slot-free-bad flow-ci arbiter-test latency-lengths-bad $(TEST_FIRST_LANE) 2>&1 | sed -u 's/^/[fcx] /'; \
		[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
		wait $$compact; \
		[ "$$(cat $(BUILD)/test-fcxc.status 2>/dev/null)" = 0 ] || { echo "test: fcxc's checks failed"; status=1; }; \
		echo $$status > $(BUILD)/test-lane-first.status; \
	}; \
	second() { \
		status=0; \
		{ proof=0; $(MAKE) --no-print-directory prove-fcxw || proof=1; \
			$(MAKE) --no-print-directory prove-fcxw-reads || proof=1; exit $$proof; } > $(BUILD)/prove-fcxw.log 2>&1 & proof=$$!; \
		taskset -c 8-14 $(MAKE) --no-print-directory fcxw-checks $(TEST_SECOND_LANE) || status=1; \
		wait $$proof || status=1; \
		cat $(BUILD)/prove-fcxw.log; \
		echo $$status > $(BUILD)/test-lane-second.status; \
	}; \
	second 2>&1 | sed -u 's/^/[fcxw] /' & \
	first; \
	wait; \
	for lane in first second; do \
		[ "$$(cat $(BUILD)/test-lane-$$lane.status 2>/dev/null)" = 0 ] || { echo "test: the $$lane lane failed"; exit 1; }; \
	done; \
	echo "test: both lanes passed"

# the compact derivative's floorplan, pin and flow checks in CI
FCXC_CHECK_CPUS ?= 8-10
.PHONY: fcxc-checks
fcxc-checks:
	@$(MAKE) --no-print-directory LEVEL=fcxc FLOW_CPUS=$(FCXC_CHECK_CPUS) BACKEND_CPUS=$(FCXC_CHECK_CPUS) flow-ci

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
# Each level runs in a lane of five CPUs of its own, side by side, with its log prefixed with its name. fcx's
# synthesis comes first, because fcxc takes its netlist.
SIGNOFF_LEVELS := fcx fcxw fcxc
SIGNOFF_LANE_fcx := 0-4
SIGNOFF_LANE_fcxw := 5-9
SIGNOFF_LANE_fcxc := 10-14
# The thread counts of the flow stay as they are, so that the layouts repeat exactly.
signoff_lane_cpus = FLOW_CPUS=$(1) BACKEND_CPUS=$(1) CHECK_CPUS=$(1) HANDOFF_CPUS=$(1) SIGNOFF_JOBS=5
ifneq ($(filter command line environment,$(origin LEVEL)),)
signoff: signoff-level
else
signoff:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory LEVEL=fcx synth
	@rm -f $(BUILD)/signoff-lane-*.status; \
	$(foreach level,$(SIGNOFF_LEVELS),{ taskset -c $(SIGNOFF_LANE_$(level)) $(MAKE) --no-print-directory signoff-level \
		LEVEL=$(level) $(call signoff_lane_cpus,$(SIGNOFF_LANE_$(level))); \
		echo $$? > $(BUILD)/signoff-lane-$(level).status; } 2>&1 | sed -u 's/^/[$(level)] /' & ) \
	wait; \
	for level in $(SIGNOFF_LEVELS); do \
		[ "$$(cat $(BUILD)/signoff-lane-$$level.status 2>/dev/null)" = 0 ] || { echo "signoff: $$level failed"; exit 1; }; \
	done; \
	echo "signoff: every level passed its targets"
endif
