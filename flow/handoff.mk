# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and the constraints of both modes

HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_CPUS ?= 0-3
FINAL_DIR := $(FLOW_BUILD)/final

.PHONY: handoff

# Write the functional constraints without their driving cells, then each corner's view in a session of its own.
handoff: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(HANDOFF_DIR)
	@grep -v '^set_driving_cell' $(FUNC_SDC) > $(HANDOFF_DIR)/views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
		case $$corner in ss) libs="$(SLOW_LIBS)";; tt) libs="$(TYPICAL_LIBS)";; ff) libs="$(FAST_LIBS)";; esac; \
		echo "handoff: $$corner view"; \
		HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_DB=$(FINAL_DIR)/$(DESIGN_TOP).odb \
		HANDOFF_SPEF=$(FINAL_DIR)/$(DESIGN_TOP).spef HANDOFF_SDC=$(HANDOFF_DIR)/views.sdc \
		taskset -c $(HANDOFF_CPUS) $(PNR) -exit -no_splash -threads 4 $(FLOW_DIR)/handoff.tcl \
			> $(HANDOFF_DIR)/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	done
	@cp $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/$(DESIGN_TOP).spef $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
