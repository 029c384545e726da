# Bank arbiter unit test

# A pair read load without a read request makes the pair of the last read read the same word again, which no
# pin shows. The unit test checks the arbiter alone with each level's frame buffer sizes, on the RTL, which must
# pass, and on each mutant, which it must reject.
ARBITER_BUILD = $(BUILD)/arbiter
ARBITER_LEVELS ?= fcx fcxw
ARBITER_MUTANTS ?= $(sort $(wildcard tests/cases/arbiter_mutants/*.diff))
ARBITER_TB := tests/fcx_buf_arbiter/arbiter_tb.sv
ARBITER_PACKAGE_fcx := rtl/fcx_cfg_pkg.sv
ARBITER_PACKAGE_fcxw := rtl/fcxw/fcx_cfg_pkg.sv

# The simulator must finish and the log must end in the expected verdict, so a run that stops early never
# counts as a rejected mutant.
define arbiter_run
$(SIM_RUN) $(1)/$(ARBITER_PACKAGE_$(2)) $(1)/rtl/fcx_buf_arbiter.sv $(ARBITER_TB) --top arbiter_tb > $(3) 2>&1 || \
	{ echo "arbiter-test: FAIL, the simulator stopped, see $(3)"; exit 1; }; \
grep -E '^(arbiter of|write sweep|read sweep|random traffic|pair read loads|MISMATCH|ARBITER)' $(3); \
grep -qx 'ARBITER $(4)' $(3)
endef

.PHONY: arbiter-test $(ARBITER_LEVELS:%=arbiter-test-%)

arbiter-test: $(ARBITER_LEVELS:%=arbiter-test-%)
	@echo "arbiter-test: PASS at $(ARBITER_LEVELS)"

$(ARBITER_LEVELS:%=arbiter-test-%): arbiter-test-%:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	@test -n "$(ARBITER_PACKAGE_$*)" || { echo "arbiter-test: no frame buffer sizes for level $*"; exit 1; }
	@test -n "$(ARBITER_MUTANTS)" || { echo "arbiter-test: no mutants in tests/cases/arbiter_mutants"; exit 1; }
	@rm -rf $(ARBITER_BUILD)/$* && mkdir -p $(ARBITER_BUILD)/$*

	@# run the RTL
	@echo "arbiter-test: $* on the RTL"
	@$(call arbiter_run,.,$*,$(ARBITER_BUILD)/$*/rtl.log,PASS) || \
		{ echo "arbiter-test: FAIL, $* on the RTL, see $(ARBITER_BUILD)/$*/rtl.log"; exit 1; }

	@# run each mutant on its own copy of rtl/
	@for diff in $(ARBITER_MUTANTS); do \
		copy=$(ARBITER_BUILD)/$*/$$(basename $$diff .diff); \
		mkdir -p $$copy && cp -r rtl $$copy/; \
		patch -s -p1 -d $$copy < $$diff || { echo "arbiter-test: FAIL, $$diff does not apply"; exit 1; }; \
		echo "arbiter-test: $* on $$diff"; \
		$(call arbiter_run,$$copy,$*,$$copy.log,FAIL) || \
			{ echo "arbiter-test: FAIL, $$diff was not rejected at $*, see $$copy.log"; exit 1; }; \
	done
	@echo "arbiter-test: PASS at $*, the RTL passes and $(words $(ARBITER_MUTANTS)) mutants are rejected"
