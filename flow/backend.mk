# Layout flow, from the clock tree to GDS and sign-off

BACKEND_BUILD ?= $(FLOW_BUILD)
PLACED_DB ?= $(FLOW_BUILD)/detail_place/detail_place.odb
BACKEND_THREADS ?= 4
BACKEND_CPUS ?= 8-11
SIGNOFF_JOBS ?= 8

# other corners
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

# clock tree settings
# Times are in ps, the unit of the kit's Liberty.
CTS_BUFFER := BUFx12_ASAP7_75t_SL
CTS_MAX_SKEW := 40
CTS_DELAY_CELL := BUFx4_ASAP7_75t_R
BALANCED_CLOCKS := fc_clk fc_clk2 ring_clk
SCAN_CLOCK_PORT := scan_clk
SCAN_CLOCK_INVERTER := INVx8_ASAP7_75t_SL
# The clock muxes' AO22 cell, in place of the RVT cell that the RTL names
CLOCK_MUX_MASTER := AO22x2_ASAP7_75t_SL
SRAM_CLOCK_PIN := clk
PORT_BUFFER := BUFx4_ASAP7_75t_R
SETUP_MARGIN := 10
# Useful skew: the worst setup endpoints on the global routes, below this slack at the grade the layout closes at,
# may take their clock one small buffer later, where the paths out of them keep twice the step over the path in
# and their data inputs keep this much hold slack.
USEFUL_SKEW_ENDPOINTS := 40
USEFUL_SKEW_SLACK := 60
USEFUL_SKEW_CELL := BUFx2_ASAP7_75t_SL
USEFUL_SKEW_STEP := 15
USEFUL_SKEW_HOLD := 40
# Hold margins of each stage, derived in the specification (section Hold margins)
CTS_HOLD_MARGIN := 0
ROUTE_HOLD_MARGIN ?= 6

# scan restitch settings
# Heights in um of the serpentine bands in which the chains visit the clock leaves, by their centres, and the
# flops of each leaf.
SCAN_LEAF_BAND := 20.0
SCAN_FLOP_BAND := 5.0

# scan enable and scan mode, which the constraints hold constant in both modes
SCAN_CONTROL_PORTS := scan_en scan_mode

# routing settings
# Global routing sees a quarter less room on every signal layer than there is, as the kit's own flow does.
ROUTE_ADJUSTMENT := 0.25

# extraction
# Resistance of one cut in ohms, the platform's figures, which the technology LEF lacks.
VIA_RESISTANCE := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# repair on the routed design
ECO_SETUP_MARGIN := 15
ECO_HOLD_MARGIN ?= 6
# The latest clock arrival at SS that a register behind a buffer of lent clock time may keep, in ps, 5 ps under
# the clock report's insertion limit, and the sizes that such a buffer may take.
ECO_LENT_CLOCK_MAX := 345
ECO_LENT_CLOCK_CELLS := $(foreach size,2 3 4f 6f 12f,BUFx$(size)_ASAP7_75t_SL)

# fillers and cells without a layout of their own
# The decap cells serve as the large fillers, since the plain ones are one and two sites wide.
FILL_MASTERS := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
FILL_CELLS := $(foreach vt,$(VT_TAGS),$(foreach master,$(FILL_MASTERS),$(master)_ASAP7_75t_$(vt)))
GDS_ALLOW_EMPTY := fakeram_* fakeram7_*

export TYPICAL_LIBS FAST_LIBS CTS_BUFFER CTS_MAX_SKEW CTS_DELAY_CELL BALANCED_CLOCKS SCAN_CLOCK_PORT SCAN_CLOCK_INVERTER CLOCK_MUX_MASTER SRAM_CLOCK_PIN PORT_BUFFER SETUP_MARGIN CTS_HOLD_MARGIN ROUTE_HOLD_MARGIN
export USEFUL_SKEW_ENDPOINTS USEFUL_SKEW_SLACK USEFUL_SKEW_CELL USEFUL_SKEW_STEP USEFUL_SKEW_HOLD
export SCAN_LEAF_BAND SCAN_FLOP_BAND CTS_LATE_DATA_FACTOR
export SCAN_CONTROL_PORTS ROUTE_ADJUSTMENT VIA_RESISTANCE ECO_SETUP_MARGIN ECO_HOLD_MARGIN FILL_CELLS ECO_LENT_CLOCK_MAX ECO_LENT_CLOCK_CELLS

BACKEND_COMMON := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scenes.tcl $(FUNC_SDC) $(SHIFT_SDC)
BACKEND_SETTINGS = $(PLACE_SETTINGS) $(TYPICAL_LIBS) $(FAST_LIBS)

# Run one later stage: $(1) script, $(2) input database, $(3) output folder.
define backend_stage
	@echo "flow: $(1) from $(2)"
	@mkdir -p $(3)
	@start=$$(date +%s); \
	STAGE_IN=$(2) STAGE_OUT=$(3) taskset -c $(BACKEND_CPUS) $(PNR) -exit -no_splash -threads $(BACKEND_THREADS) \
		$(FLOW_DIR)/$(1).tcl > $(3)/$(1).log 2>&1 || { tail -30 $(3)/$(1).log; exit 1; }; \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: cts check-floorplan-cts check-floorplan-cts-bad route final eco gds congestion-picture routed-picture spares-picture signoff-respin

# clock tree
CTS_SETTINGS = $(BACKEND_SETTINGS) $(CTS_BUFFER) $(CTS_MAX_SKEW) $(CTS_DELAY_CELL) $(BALANCED_CLOCKS) $(SCAN_CLOCK_PORT) $(SCAN_CLOCK_INVERTER) $(CLOCK_MUX_MASTER) $(SRAM_CLOCK_PIN) $(PORT_BUFFER) $(SETUP_MARGIN) $(CTS_HOLD_MARGIN) $(HOLD_REPAIR_OPTIONS) $(HOLD_CELLS) \
	$(SCAN_LEAF_BAND) $(SCAN_FLOP_BAND) $(CTS_LATE_DATA_FACTOR)
$(BACKEND_BUILD)/cts/inputs.sha: $(PLACED_DB) FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_restitch.tcl $(BACKEND_COMMON) $(wildcard $(STAGE_HOOKS)/cts*.tcl),$(CTS_SETTINGS))

$(BACKEND_BUILD)/cts/cts.odb: $(BACKEND_BUILD)/cts/inputs.sha
	$(call backend_stage,cts,$(PLACED_DB),$(BACKEND_BUILD)/cts)

cts: $(BACKEND_BUILD)/cts/cts.odb

# The clock tree stage makes the final scan order, so its output gets the floorplan and scan check too.
check-floorplan-cts: $(BACKEND_BUILD)/cts/cts.odb
	@CHECK_DEF=$(BACKEND_BUILD)/cts/cts.def CHECK_STAGE=cts $(PINNED) openroad -exit -no_splash -threads 1 \
		scripts/check_floorplan.tcl > $(BACKEND_BUILD)/cts/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|note|check_floorplan|Error)' $(BACKEND_BUILD)/cts/check_floorplan.log; exit $$status

# Show that the check fails on damaged chains in a copy of the clock tree stage's design.
check-floorplan-cts-bad: $(BACKEND_BUILD)/cts/cts.odb
	@mkdir -p $(FLOW_BUILD)/check_bad
	@GOOD_DEF=$(BACKEND_BUILD)/cts/cts.def BAD_DEF=$(FLOW_BUILD)/check_bad/cts_bad.def $(PINNED) \
		openroad -exit -no_splash -threads 1 tests/cases/check_floorplan_cts_bad.tcl > $(FLOW_BUILD)/check_bad/cts_damage.log 2>&1 \
		|| { tail -5 $(FLOW_BUILD)/check_bad/cts_damage.log; exit 1; }
	@grep -E '^(moved|added|swapped)' $(FLOW_BUILD)/check_bad/cts_damage.log
	@if CHECK_DEF=$(FLOW_BUILD)/check_bad/cts_bad.def CHECK_STAGE=cts $(PINNED) openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl \
			> $(FLOW_BUILD)/check_bad/cts_check.log 2>&1; then \
		echo "check-floorplan-cts-bad: the check passed damaged chains"; exit 1; fi
	@for expected in 'are not balanced' 'scan_lockup_stray in chain 5 stands within one clock tree' "chain 6 ends a run on .*first stage" \
			'changes clock tree .* without a lockup latch'; do \
		grep -qE "$$expected" $(FLOW_BUILD)/check_bad/cts_check.log || { echo "check-floorplan-cts-bad: no failure for '$$expected'"; exit 1; }; \
	done
	@grep '^FAIL' $(FLOW_BUILD)/check_bad/cts_check.log
	@echo "check-floorplan-cts-bad: the check found every damage"

# global routing
ROUTE_SETTINGS = $(CTS_SETTINGS) $(USEFUL_SKEW_ENDPOINTS) $(USEFUL_SKEW_SLACK) $(USEFUL_SKEW_CELL) $(USEFUL_SKEW_STEP) $(USEFUL_SKEW_HOLD) $(ROUTE_HOLD_MARGIN) $(SCAN_CONTROL_PORTS) $(ROUTE_ADJUSTMENT) $(VIA_RESISTANCE)
$(BACKEND_BUILD)/global_route/inputs.sha: $(BACKEND_BUILD)/cts/cts.odb FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/global_route.tcl $(BACKEND_COMMON) $(wildcard $(STAGE_HOOKS)/global_route*.tcl),$(ROUTE_SETTINGS))

$(BACKEND_BUILD)/global_route/global_route.odb: $(BACKEND_BUILD)/global_route/inputs.sha
	$(call backend_stage,global_route,$(BACKEND_BUILD)/cts/cts.odb,$(BACKEND_BUILD)/global_route)

# detailed routing
$(BACKEND_BUILD)/detail_route/inputs.sha: $(BACKEND_BUILD)/global_route/global_route.odb FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/detail_route.tcl $(BACKEND_COMMON) $(wildcard $(STAGE_HOOKS)/detail_route*.tcl),$(ROUTE_SETTINGS))

$(BACKEND_BUILD)/detail_route/detail_route.odb: $(BACKEND_BUILD)/detail_route/inputs.sha
	$(call backend_stage,detail_route,$(BACKEND_BUILD)/global_route/global_route.odb,$(BACKEND_BUILD)/detail_route)

route: $(BACKEND_BUILD)/detail_route/detail_route.odb

# repair on the routed design
ECO_SETTINGS = $(ROUTE_SETTINGS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_LENT_CLOCK_MAX) $(ECO_LENT_CLOCK_CELLS)
$(BACKEND_BUILD)/eco/inputs.sha: $(BACKEND_BUILD)/detail_route/detail_route.odb FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/eco.tcl $(BACKEND_COMMON) $(wildcard $(STAGE_HOOKS)/eco*.tcl),$(ECO_SETTINGS))

$(BACKEND_BUILD)/eco/eco.odb: $(BACKEND_BUILD)/eco/inputs.sha
	$(call backend_stage,eco,$(BACKEND_BUILD)/detail_route/detail_route.odb,$(BACKEND_BUILD)/eco)

eco: $(BACKEND_BUILD)/eco/eco.odb

# fillers and the final database and DEF
$(BACKEND_BUILD)/final/inputs.sha: $(BACKEND_BUILD)/eco/eco.odb FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/finish.tcl $(BACKEND_COMMON) $(wildcard $(STAGE_HOOKS)/finish*.tcl),$(FILL_CELLS) $(VIA_RESISTANCE))

$(BACKEND_BUILD)/final/$(DESIGN_TOP).def: $(BACKEND_BUILD)/final/inputs.sha
	$(call backend_stage,finish,$(BACKEND_BUILD)/eco/eco.odb,$(BACKEND_BUILD)/final)

final: $(BACKEND_BUILD)/final/$(DESIGN_TOP).def

# GDS
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BACKEND_BUILD)/final/$(DESIGN_TOP).gds: $(BACKEND_BUILD)/final/$(DESIGN_TOP).def $(FLOW_DIR)/gds.py
	@echo "flow: GDS from $<"
	@taskset -c $(BACKEND_CPUS) python3 $(FLOW_DIR)/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) --gds $(CELL_GDS) \
		--allow-empty $(GDS_ALLOW_EMPTY) --out $@ > $(BACKEND_BUILD)/final/gds.log 2>&1 \
		|| { tail -20 $(BACKEND_BUILD)/final/gds.log; exit 1; }
	@tail -1 $(BACKEND_BUILD)/final/gds.log

gds: $(BACKEND_BUILD)/final/$(DESIGN_TOP).gds

# congestion map of the global routes
# OpenROAD routes the DEF again with the flow's layers and adjustment, because the global routes stay in the
# layout tool's session, and writes the usage of each routing cell. The map shows it with the SRAMs outlined,
# and its log sums it up for the channel of each SRAM pair.
$(BACKEND_BUILD)/global_route/congestion.csv: $(BACKEND_BUILD)/global_route/global_route.odb $(FLOW_DIR)/congestion_table.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$(BACKEND_BUILD)/global_route/global_route.def CONGESTION_TABLE=$@.part \
		taskset -c $(BACKEND_CPUS) openroad -gui -no_splash -threads $(BACKEND_THREADS) $(FLOW_DIR)/congestion_table.tcl \
		> $(BACKEND_BUILD)/global_route/congestion_table.log 2>&1 || { tail -5 $(BACKEND_BUILD)/global_route/congestion_table.log; exit 1; }
	@test -s $@.part || { tail -5 $(BACKEND_BUILD)/global_route/congestion_table.log; echo "congestion: no table written"; exit 1; }
	@mv $@.part $@

$(BACKEND_BUILD)/global_route/congestion.png: $(BACKEND_BUILD)/global_route/congestion.csv $(FLOW_DIR)/congestion_map.py
	@taskset -c $(BACKEND_CPUS) python3 $(FLOW_DIR)/congestion_map.py --table $< --def $(BACKEND_BUILD)/global_route/global_route.def \
		--lef $(foreach macro,$(SRAM_MASTERS),$(KIT_LEF)/$(macro).lef) --out $@ \
		> $(BACKEND_BUILD)/global_route/congestion_map.log 2>&1; status=$$?; cat $(BACKEND_BUILD)/global_route/congestion_map.log; exit $$status

congestion-picture: $(BACKEND_BUILD)/global_route/congestion.png

# picture of the routed design
$(BACKEND_BUILD)/final/routed.png: $(BACKEND_BUILD)/final/$(DESIGN_TOP).def $(FLOW_DIR)/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$< PICTURE=$@ PICTURE_WIDTH=800 taskset -c $(BACKEND_CPUS) \
		openroad -exit -no_splash -threads 2 $(FLOW_DIR)/routed_picture.tcl > $(BACKEND_BUILD)/final/picture.log 2>&1

routed-picture: $(BACKEND_BUILD)/final/routed.png

# picture of the spare-cell clusters over the signal wires
$(BACKEND_BUILD)/final/spares.png: $(BACKEND_BUILD)/final/$(DESIGN_TOP).gds $(FLOW_DIR)/spares_picture.py
	taskset -c $(BACKEND_CPUS) python3 $(FLOW_DIR)/spares_picture.py --gds $< --def $(BACKEND_BUILD)/final/$(DESIGN_TOP).def \
		--out $@ --width 1000 > $(BACKEND_BUILD)/final/spares_picture.log 2>&1 || { cat $(BACKEND_BUILD)/final/spares_picture.log; exit 1; }
	@tail -1 $(BACKEND_BUILD)/final/spares_picture.log

spares-picture: $(BACKEND_BUILD)/final/spares.png

# A respin: this checkout's own layout with new base layers, its whole sign-off at each grade of the level, one
# after the other, then the project's own checks and the hand-off views. These run whatever the verdicts, and
# the target fails if any of them failed.
SIGNOFF_FLAGS ?=
signoff-respin: $(BACKEND_BUILD)/final/$(DESIGN_TOP).gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	if [ -n "$(SIGNOFF_FAST_CONFIG)" ]; then \
		signoff run $(SIGNOFF_FAST_CONFIG) --out $(SIGNOFF_FAST_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	fi; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
