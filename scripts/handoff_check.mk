# Handed-over constraints against the project's own

HANDOFF_CHECK_CORNERS := SS FF
HANDOFF_CHECK_GRADES = $(HANDOFF_GRADES)
# the grade whose functional constraints the bad case damages
HANDOFF_BAD_GRADE = $(lastword $(HANDOFF_CHECK_GRADES))
HANDOFF_CHECK_LIMIT := 1
# the sign-off installation, which the handed-over constraints must not need
SIGNOFF_DIR := /opt/signoff

.PHONY: handoff-check handoff-check-bad

# Time the routed design in both modes at SS and FF, once with the project's constraints and once with the
# handed-over files in a session that can't reach the sign-off installation: $(1) folder of the handed-over
# files, $(2) folder of the logs, $(3) table.
define handoff_check
CHECK_SDC_DIR=$(1) CHECK_OUT=$(2) CHECK_TABLE=$(3) CHECK_CORNERS="$(HANDOFF_CHECK_CORNERS)" CHECK_GRADES="$(HANDOFF_CHECK_GRADES)" \
	CHECK_LIMIT=$(HANDOFF_CHECK_LIMIT) SIGNOFF_DIR=$(SIGNOFF_DIR) DESIGN_TOP=$(DESIGN_TOP) \
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEFS="$(CELL_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) CHECK_DB=$(FINAL_DIR)/$(DESIGN_TOP).odb \
	CHECK_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef PNR_SESSION="$(HANDOFF_RUN)" scripts/handoff_check.sh
endef

handoff-check:
	@$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_WORK)/check,$(HANDOFF_DIR)/$(DESIGN_TOP)_sdc_check.csv)

# Damage copies of the handed-over files in two ways: drop the setup uncertainty of fc_clk, and add a line
# that sources the sign-off installation's sdc.tcl.
HANDOFF_BAD_CASES := tests/cases/handoff_check_bad
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-check-bad:
	@for grade in $(HANDOFF_CHECK_GRADES); do for mode in func shift; do for corner in ss ff; do \
		test -r $(HANDOFF_DIR)/$(DESIGN_TOP)_$${grade}_$${mode}_$$corner.sdc || { echo "handoff-check-bad: FAIL, no $(HANDOFF_DIR)/$(DESIGN_TOP)_$${grade}_$${mode}_$$corner.sdc to damage"; exit 1; }; \
	done; done; done
	@mkdir -p $(HANDOFF_BAD)/uncertainty $(HANDOFF_BAD)/source
	@cp $(HANDOFF_DIR)/$(DESIGN_TOP)_*.sdc $(HANDOFF_BAD)/uncertainty/
	@sed -f $(HANDOFF_BAD_CASES)/drop_uncertainty.sed $(HANDOFF_DIR)/$(DESIGN_TOP)_$(HANDOFF_BAD_GRADE)_func_ss.sdc \
		> $(HANDOFF_BAD)/uncertainty/$(DESIGN_TOP)_$(HANDOFF_BAD_GRADE)_func_ss.sdc
	@if cmp -s $(HANDOFF_DIR)/$(DESIGN_TOP)_$(HANDOFF_BAD_GRADE)_func_ss.sdc $(HANDOFF_BAD)/uncertainty/$(DESIGN_TOP)_$(HANDOFF_BAD_GRADE)_func_ss.sdc; then \
		echo "handoff-check-bad: FAIL, the damage changed nothing"; exit 1; fi
	@echo "handoff-check-bad: functional constraints without the setup uncertainty of fc_clk"
	@if $(call handoff_check,$(HANDOFF_BAD)/uncertainty,$(HANDOFF_BAD)/uncertainty,$(HANDOFF_BAD)/uncertainty/check.csv) \
		> $(HANDOFF_BAD)/uncertainty.log 2>&1; then \
		cat $(HANDOFF_BAD)/uncertainty.log; echo "handoff-check-bad: the check passed without the uncertainty"; exit 1; fi
	@grep -E '^handoff check: FAIL' $(HANDOFF_BAD)/uncertainty.log
	@grep -q '^handoff check: FAIL $(HANDOFF_BAD_GRADE) func SS: the slack differs by' $(HANDOFF_BAD)/uncertainty.log || \
		{ echo "handoff-check-bad: no slack difference reported for func at SS"; exit 1; }
	@cp $(HANDOFF_DIR)/$(DESIGN_TOP)_*.sdc $(HANDOFF_BAD)/source/
	@cat $(HANDOFF_BAD_CASES)/source_line.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_base_shift_ss.sdc > $(HANDOFF_BAD)/source/$(DESIGN_TOP)_base_shift_ss.sdc
	@echo "handoff-check-bad: shift constraints that source the sign-off installation"
	@if $(call handoff_check,$(HANDOFF_BAD)/source,$(HANDOFF_BAD)/source,$(HANDOFF_BAD)/source/check.csv) \
		> $(HANDOFF_BAD)/source.log 2>&1; then \
		cat $(HANDOFF_BAD)/source.log; echo "handoff-check-bad: the check passed a file that sources the sign-off installation"; exit 1; fi
	@grep -E '^handoff check: FAIL' $(HANDOFF_BAD)/source.log
	@grep -q "_base_shift_ss.sdc reads another file" $(HANDOFF_BAD)/source.log || \
		{ echo "handoff-check-bad: no failure for the source line"; exit 1; }
	@echo "handoff-check-bad: the check rejected both damaged sets"
