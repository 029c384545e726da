# Area and power breakdown

POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_DEF ?= $(CHECK_DEF)
POWER_BUILD ?= $(CHECKS_BUILD)/power
POWER_RUN_NAME ?= $(RUN_NAME)
POWER_CPUS ?= $(CHECK_CPUS)

.PHONY: power-breakdown power-breakdown-bad

define power_breakdown
taskset -c $(POWER_CPUS) python3 $(CHECKS_DIR)/power_breakdown.py --def $(1) --lef $(CHECK_LEFS) --signoff $(2) \
	--config $(SIGNOFF_CONFIG) --rtl rtl --out $(3) --run "$(POWER_RUN_NAME)"
endef

power-breakdown:
	@$(call power_breakdown,$(POWER_DEF),$(POWER_SIGNOFF),$(POWER_BUILD))

# Each bad case is a copy of the sign-off folder's links with one input damaged.
POWER_BAD := $(CHECKS_BUILD)/bad/power

power-breakdown-bad:
	@test -d $(POWER_SIGNOFF) || \
		{ echo "power-breakdown-bad: FAIL, no sign-off folder at $(POWER_SIGNOFF) to damage"; exit 1; }
	@for case in short_line no_clock_group; do \
		echo "power-breakdown-bad: $$case"; \
		python3 tests/cases/power_breakdown_bad/damage.py --case $$case --signoff $(POWER_SIGNOFF) \
			--out $(POWER_BAD)/$$case/signoff || exit 1; \
		if $(call power_breakdown,$(POWER_DEF),$(POWER_BAD)/$$case/signoff,$(POWER_BAD)/$$case) \
				> $(POWER_BAD)/$$case/breakdown.log 2>&1; then \
			cat $(POWER_BAD)/$$case/breakdown.log; echo "power-breakdown-bad: the check passed $$case"; exit 1; fi; \
		grep 'FAIL' $(POWER_BAD)/$$case/breakdown.log; \
		expected=$$(python3 tests/cases/power_breakdown_bad/damage.py --case $$case --expected); \
		grep -q "$$expected" $(POWER_BAD)/$$case/breakdown.log || \
			{ echo "power-breakdown-bad: $$case failed for another reason, not '$$expected'"; exit 1; }; \
		echo "power-breakdown-bad: the check rejected $$case"; \
	done
