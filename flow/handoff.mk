# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF, both modes' constraints and the hold report

HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_CPUS ?= 0-3
HANDOFF_THREADS ?= 4
HANDOFF_RUN = taskset -c $(HANDOFF_CPUS) $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS)
FINAL_DIR := $(FLOW_BUILD)/final

# One session of flow/handoff.tcl on the routed design: $(1) corner, $(2) its Liberty files, $(3) constraints,
# $(4) log, $(5) further settings.
define handoff_session
HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(2)" \
	HANDOFF_DB=$(FINAL_DIR)/$(DESIGN_TOP).odb HANDOFF_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef HANDOFF_SDC=$(3) $(5) \
	$(HANDOFF_RUN) $(FLOW_DIR)/handoff.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

.PHONY: handoff

# The constraints of each speed grade and mode are written by the timer from the routed design at each corner,
# where the sign-off installation's sdc.tcl has put every port delay on the clock pin of the register nearest
# that corner's mean clock arrival. That register is not the same at every corner, so each corner gets its own
# files (fcx_base_func_ss.sdc, fcx_fast_shift_ff.sdc and so on), which source nothing. The project's files in
# constraints/ need the sign-off installation, so they are kept out of this folder. The Liberty views model
# functional mode alone, each from its corner's functional file of the base grade without its driving cells.
# Their arcs and checks do not depend on the grade, which changes only periods, uncertainties and the bounds on
# the asynchronous paths. handoff-check then times the
# routed design with both sets of files, and the hold report of the routed layout is copied in last. The
# target fails if either check failed, after handing over what they wrote. work/ holds the logs and
# intermediate files and is not handed over.
handoff: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@test -n "$(HANDOFF_DIR)" && rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
		case $$corner in ss) libs="$(SLOW_LIBS)";; tt) libs="$(TYPICAL_LIBS)";; ff) libs="$(FAST_LIBS)";; esac; \
		for grade in $(HANDOFF_GRADES); do for mode in $(HANDOFF_MODES); do \
			echo "handoff: $$mode constraints of the $$grade grade at $$corner"; \
			sdc=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi); \
			$(call handoff_session,$$corner,$$libs,$$sdc,$(HANDOFF_WORK)/$${grade}_$${mode}_$${corner}_sdc.log,HANDOFF_MODE=$$mode FCX_GRADE=$$grade); \
			{ echo "# $(DESIGN_TOP), $$mode mode at the $$grade speed grade, written by the timer from the routed design at $$corner"; \
			  echo "# Each port delay counts from the clock pin of the register nearest the mean clock arrival at $$corner."; \
			  cat $(HANDOFF_WORK)/$(DESIGN_TOP)_$${grade}_$${mode}_$$corner.written.sdc; } > $(HANDOFF_DIR)/$(DESIGN_TOP)_$${grade}_$${mode}_$$corner.sdc; \
		done; done; \
		grep -v '^set_driving_cell' $(HANDOFF_DIR)/$(DESIGN_TOP)_base_func_$$corner.sdc > $(HANDOFF_WORK)/views_$$corner.sdc; \
		echo "handoff: $$corner view"; \
		$(call handoff_session,$$corner,$$libs,$(HANDOFF_WORK)/views_$$corner.sdc,$(HANDOFF_WORK)/$$corner.log); \
	done
	@cp $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/$(DESIGN_TOP).spef $(HANDOFF_DIR)/
	@# The clock tree stage makes the final scan order and lists it, one flop or lockup latch a line.
	@test -r $(FINAL_DIR)/../cts/chains.txt || { echo "handoff: FAIL, no chain listing at $(FINAL_DIR)/../cts/chains.txt"; exit 1; }
	@cp $(FINAL_DIR)/../cts/chains.txt $(HANDOFF_DIR)/$(DESIGN_TOP)_scan_chains.txt
	@failed=; \
	$(MAKE) --no-print-directory handoff-check || failed="$$failed handoff-check"; \
	$(MAKE) --no-print-directory hold-report CHECK_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def || failed="$$failed hold-report"; \
	for file in hold.csv hold_report.rst; do \
		test -r $(CHECKS_BUILD)/hold/$$file || { echo "handoff: FAIL, no $(CHECKS_BUILD)/hold/$$file to hand over"; exit 1; }; \
		cp $(CHECKS_BUILD)/hold/$$file $(HANDOFF_DIR)/; \
	done; \
	ls -l $(HANDOFF_DIR); \
	if [ -n "$$failed" ]; then echo "handoff: FAIL in$$failed"; exit 1; fi
