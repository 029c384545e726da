# Layout flow, from synthesis through detailed placement

FLOW_DIR := flow
BUILD ?= build
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
DESIGN_TOP := fcx
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
PINNED = taskset -c $(FLOW_CPUS)

# level
# fcx and its derivatives fcxw and fcxc share the top module, pins, clocks and constraints. Each level has its
# own design file list, SRAMs, outline, grade and sign-off configuration in flow/LEVEL.mk, and builds in its own
# folder.
LEVEL ?= fcx
LEVELS := fcx fcxw fcxc
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is none of $(LEVELS))
endif
include $(FLOW_DIR)/$(LEVEL).mk
FLOW_BUILD ?= $(BUILD)/$(LEVEL)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
VT_TAGS := L R SL
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,$(SRAM_MASTERS),$(KIT_LIB)/$(macro).lib)
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(SRAM_MASTERS),$(KIT_LEF)/$(macro).lef)

# synthesis settings
# The kit's weak cells stay barred as in its own flow. Flops without a scan twin, scan flops, latches and
# clock gates are barred too, so that every flop can be swapped for a scan flop after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*
SYNTH_RESETS := fc_rst_n fc2_rst_n ring_rst_n

# equivalence settings
# Each reset passes two synchronizer flops and two plain flops before it clears the registers, and a gated
# register needs one more edge for its clock gate; eight cycles cover that.
EQUIV_RESET_CYCLES := 8

# floorplan settings
# The outline frozen at the RTL freeze: 526 rows of 5,260 sites, a core of 284.040 x 142.020 um, whose core is
# 2:1. A level with an outline of its own sets these first, and names the rectangle that its slot makes 2:1.
CORE_UTILIZATION ?= 0.53
CORE_ROWS ?= 526
CORE_SITES ?= 5260
CORE_MARGIN ?= 2.16
OUTLINE_SHAPE ?= core
MACRO_HALO_X := 1.08
MACRO_HALO_Y := 2.16
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
CONTEXT_BANKS := *u_ctx_bank*
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7

# scan settings
SCAN_CHAINS := 8
SCAN_BAND := 10.0
# Chains run from the ring domain to fc_clk, so that every scan output comes from a register of fc_clk,
# against which the functional constraints time it.
SCAN_DOMAINS := ring_clk fc_clk2 fc_clk
LOCKUP_CELL := DLLx1_ASAP7_75t_R

# placement settings
# The logic fills about a third of the room beside the SRAMs; a low target spreads it over the north band
# and leaves room for the clock tree, repair and hold buffers.
PLACE_DENSITY ?= 0.45
PLACED_UTILIZATION_MAX := 0.70
# Setup repair keeps 40 ps (about 4% of fc_clk) in hand for the skew of the clock tree still to come.
PLACE_SETUP_MARGIN ?= 40
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL*
# The kit's RVT hold cells are let through for hold repair alone, after a routed trial packed and routed them
# cleanly in an SRAM channel and in the ECO stage (runs/hold-cells.rst). Elsewhere placement's port buffers
# and repairs would take them for ordinary buffers.
HOLD_CELLS := HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
CLOCK_MUX_CELLS := *_clk_mux.u_select*

# spare cell settings
# One cluster of each mix per grid cell of about the pitch over the north band and the gaps between SRAM
# pairs. The mix takes the netlist's commonest functions in the drives it uses most, the hold buffer and the
# design's scan flop, and comes to about 2% of the standard-cell area over all clusters.
# Each master is followed by its count in one cluster.
SPARE_VT := _ASAP7_75t_R
SPARE_CELLS := INVx1$(SPARE_VT) 6 NAND2x1$(SPARE_VT) 3 NOR2x1$(SPARE_VT) 3 AND2x2$(SPARE_VT) 2 OR2x2$(SPARE_VT) 2 \
	AO32x1$(SPARE_VT) 3 OA332x1$(SPARE_VT) 2 AO332x1$(SPARE_VT) 1 AO21x1$(SPARE_VT) 2 OAI22x1$(SPARE_VT) 2 \
	AND3x1$(SPARE_VT) 1 XOR2x2$(SPARE_VT) 1 BUFx2$(SPARE_VT) 3 SDFHx1$(SPARE_VT) 6
SPARE_TIE_CELL := TIELOx1_ASAP7_75t_R
SPARE_TIE_FANOUT := 24
SPARE_PITCH := 30
SPARE_ROWS := 4
SPARE_REACH := 25

export PLATFORM_DIR DESIGN_TOP FUNC_SDC SHIFT_SDC FLOW_DIR STAGE_HOOKS
export FCX_GRADE = $(FLOW_GRADE)
export CORE_UTILIZATION CORE_ROWS CORE_SITES CORE_MARGIN OUTLINE_SHAPE SRAM_MASTERS SRAM_PAIRS SRAM_CHANNEL PIN_PLAN MACRO_HALO_X MACRO_HALO_Y TAP_CELL TAP_DISTANCE CONTEXT_BANKS
export SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS SCAN_BAND SCAN_DOMAINS LOCKUP_CELL PLACE_DENSITY PLACE_SETUP_MARGIN LAYOUT_DONT_USE HOLD_CELLS PLACED_UTILIZATION_MAX CLOCK_MUX_CELLS
export LAYOUT_LIBS = $(SLOW_LIBS)
export CELL_LEFS
export SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_FANOUT SPARE_PITCH SPARE_ROWS SPARE_REACH

# Hash a stage's input files and settings, and touch the hash file only when they change, so that a stage is
# redone when the content of its inputs changes and not when only their dates do.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

# Run one layout stage: $(1) stage name, $(2) input database or netlist.
define layout_stage
	@echo "flow: $(1) from $(2)"
	@mkdir -p $(FLOW_BUILD)/$(1)
	@start=$$(date +%s); \
	STAGE_IN=$(2) STAGE_OUT=$(FLOW_BUILD)/$(1) $(PINNED) $(PNR_RUN) $(FLOW_DIR)/$(1).tcl \
		> $(FLOW_BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: place-gate place-gate-bad place-gate-clock-bad synth floorplan place early check-floorplan check-floorplan-bad equiv flow-ci picture flow-check flow-check-bad FORCE
.PHONY: pin-plan check-pins check-pins-bad check-floorplan-outline-bad
FORCE:

# synthesis
ifeq ($(SYNTH_FROM),)
SYNTH_SETTINGS = $(FLOW_GRADE) $(SYNTH_DONT_USE) $(SYNTH_RESETS) $(SYNTH_EFFORT) $(SLOW_LIBS)
$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call hash_inputs,$(RTL_FILES) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl,$(SYNTH_SETTINGS))

$(FLOW_BUILD)/synth/$(DESIGN_TOP).v: $(FLOW_BUILD)/synth/inputs.sha
	@echo "flow: synthesis of $(words $(RTL_FILES)) files"
	@start=$$(date +%s); \
	SYNTH_OUT=$(FLOW_BUILD)/synth SYNTH_TOP=$(DESIGN_TOP) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS="$(SYNTH_RESETS)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC="$(FUNC_SDC)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(PINNED) $(SYNTH_RUN) > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/synth/synth.log; exit 1; }; \
	echo "flow: synthesis done in $$(( $$(date +%s) - start )) s"
	@grep -E '^(cells|registers|area|worst slack)' $(FLOW_BUILD)/synth/synth.log
endif

# A level that takes another level's netlist checks that level's synthesis against the netlist's digest, builds
# it where it is missing or differs, and copies the synthesis folder, so that the floorplan starts from the same
# file byte for byte. A netlist with the digest is the one wanted, so a level whose synthesis is already built
# is not made again, and two levels' checks can run side by side.
ifneq ($(SYNTH_FROM),)
$(FLOW_BUILD)/synth/$(DESIGN_TOP).v: FORCE
	@from=$(BUILD)/$(SYNTH_FROM)/synth; \
	if [ "$$(sha256sum $$from/$(DESIGN_TOP).v 2>/dev/null | cut -d' ' -f1)" != "$(SYNTH_SHA256)" ]; then \
		$(MAKE) --no-print-directory LEVEL=$(SYNTH_FROM) FLOW_BUILD=$(BUILD)/$(SYNTH_FROM) synth; fi
	@from=$(BUILD)/$(SYNTH_FROM)/synth; \
	digest=$$(sha256sum < $$from/$(DESIGN_TOP).v | cut -d' ' -f1); \
	if [ "$$digest" != "$(SYNTH_SHA256)" ]; then \
		echo "flow: FAIL $$from/$(DESIGN_TOP).v has sha256 $$digest, not $(SYNTH_SHA256)"; exit 1; fi; \
	echo "flow: $(SYNTH_FROM)'s netlist has sha256 $(SYNTH_SHA256)"; \
	if ! cmp -s $$from/$(DESIGN_TOP).v $@; then \
		rm -rf $(@D); mkdir -p $(dir $(@D)); cp -r $$from $(@D); echo "flow: took $(SYNTH_FROM)'s synthesis into $(@D)"; fi
endif

synth: $(FLOW_BUILD)/synth/$(DESIGN_TOP).v

# floorplan, scan flops and power grid
LAYOUT_COMMON := $(FLOW_DIR)/common.tcl $(FUNC_SDC)
FLOORPLAN_SETTINGS = $(FLOW_GRADE) $(CORE_UTILIZATION) $(CORE_ROWS) $(CORE_SITES) $(CORE_MARGIN) $(SRAM_CHANNEL) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(TAP_CELL) $(TAP_DISTANCE) $(CONTEXT_BANKS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(CELL_LEFS) $(SLOW_LIBS)
$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/synth/$(DESIGN_TOP).v FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/floorplan.tcl $(LAYOUT_COMMON) $(PIN_PLAN),$(FLOORPLAN_SETTINGS) $(SRAM_PAIRS))

$(FLOW_BUILD)/floorplan/floorplan.odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call layout_stage,floorplan,$(FLOW_BUILD)/synth/$(DESIGN_TOP).v)

$(FLOW_BUILD)/scan_swap/inputs.sha: $(FLOW_BUILD)/floorplan/floorplan.odb FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/scan_swap.tcl $(LAYOUT_COMMON),$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/scan_swap/scan_swap.odb: $(FLOW_BUILD)/scan_swap/inputs.sha
	$(call layout_stage,scan_swap,$(FLOW_BUILD)/floorplan/floorplan.odb)

$(FLOW_BUILD)/pdn/inputs.sha: $(FLOW_BUILD)/scan_swap/scan_swap.odb FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/pdn.tcl $(LAYOUT_COMMON),$(FLOORPLAN_SETTINGS) $(SRAM_MASTERS))

$(FLOW_BUILD)/pdn/pdn.odb: $(FLOW_BUILD)/pdn/inputs.sha
	$(call layout_stage,pdn,$(FLOW_BUILD)/scan_swap/scan_swap.odb)

floorplan: $(FLOW_BUILD)/pdn/pdn.odb

# bump array
# The drop analysis feeds the grid from bumps on the M9 straps of the level's own grid. The level sets where
# the array starts and its top row, and the generated file joins its sign-off configurations.
.PHONY: bump-array
bump-array: $(FLOW_BUILD)/pdn/pdn.odb
	@test -n "$(BUMP_FILE)" || { echo "bump-array: LEVEL=$(LEVEL) sets no BUMP_FILE"; exit 1; }
	python3 scripts/bump_array.py --def $(FLOW_BUILD)/pdn/pdn.def --level $(LEVEL) \
		$(foreach net,VDD VSS,--origin $(net) $(BUMP_ORIGIN_$(net))) --column-pitch $(BUMP_COLUMN_PITCH) \
		--row-pitch $(BUMP_ROW_PITCH) --top-row $(BUMP_TOP_ROW) --out $(BUMP_FILE)

# placement
PLACE_SETTINGS = $(FLOORPLAN_SETTINGS) $(PLACE_DENSITY) $(PLACE_SETUP_MARGIN) $(LAYOUT_DONT_USE) $(CLOCK_MUX_CELLS) $(SCAN_CHAINS) $(SCAN_BAND) $(SCAN_DOMAINS) $(LOCKUP_CELL)
$(FLOW_BUILD)/global_place/inputs.sha: $(FLOW_BUILD)/pdn/pdn.odb FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/global_place.tcl $(LAYOUT_COMMON) $(wildcard $(STAGE_HOOKS)/global_place*.tcl),$(PLACE_SETTINGS))

$(FLOW_BUILD)/global_place/global_place.odb: $(FLOW_BUILD)/global_place/inputs.sha
	$(call layout_stage,global_place,$(FLOW_BUILD)/pdn/pdn.odb)

$(FLOW_BUILD)/scan_stitch/inputs.sha: $(FLOW_BUILD)/global_place/global_place.odb FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/scan_stitch.tcl $(LAYOUT_COMMON),$(PLACE_SETTINGS))

$(FLOW_BUILD)/scan_stitch/scan_stitch.odb: $(FLOW_BUILD)/scan_stitch/inputs.sha
	$(call layout_stage,scan_stitch,$(FLOW_BUILD)/global_place/global_place.odb)

SPARE_SETTINGS = $(PLACE_SETTINGS) $(SPARE_CELLS) $(SPARE_TIE_CELL) $(SPARE_TIE_FANOUT) $(SPARE_PITCH) $(SPARE_ROWS) $(SPARE_REACH)
$(FLOW_BUILD)/spares/inputs.sha: $(FLOW_BUILD)/scan_stitch/scan_stitch.odb FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/spares.tcl $(LAYOUT_COMMON),$(SPARE_SETTINGS))

$(FLOW_BUILD)/spares/spares.odb: $(FLOW_BUILD)/spares/inputs.sha
	$(call layout_stage,spares,$(FLOW_BUILD)/scan_stitch/scan_stitch.odb)

$(FLOW_BUILD)/detail_place/inputs.sha: $(FLOW_BUILD)/spares/spares.odb FORCE
	$(call hash_inputs,$< $(FLOW_DIR)/detail_place.tcl $(LAYOUT_COMMON) $(wildcard $(STAGE_HOOKS)/detail_place*.tcl),$(PLACE_SETTINGS))

$(FLOW_BUILD)/detail_place/detail_place.odb: $(FLOW_BUILD)/detail_place/inputs.sha
	$(call layout_stage,detail_place,$(FLOW_BUILD)/spares/spares.odb)

place: $(FLOW_BUILD)/detail_place/detail_place.odb

# picture of the placed design
$(FLOW_BUILD)/detail_place/placed.png: $(FLOW_BUILD)/detail_place/detail_place.odb
	QT_QPA_PLATFORM=offscreen DEF_IN=$(FLOW_BUILD)/detail_place/detail_place.def PICTURE=$@ \
		$(PINNED) openroad -exit -no_splash -threads 2 $(FLOW_DIR)/picture.tcl > $(FLOW_BUILD)/detail_place/picture.log 2>&1

picture: $(FLOW_BUILD)/detail_place/placed.png

# density map of the placed design, by bins of ten rows and by region
DENSITY_BIN := 2.7
.PHONY: density-picture
$(FLOW_BUILD)/detail_place/density.csv: $(FLOW_BUILD)/detail_place/detail_place.odb $(FLOW_DIR)/density_table.tcl
	@STAGE_IN=$< DENSITY_TABLE=$@ DENSITY_BIN=$(DENSITY_BIN) $(PINNED) $(PNR) -exit -no_splash -threads 1 \
		$(FLOW_DIR)/density_table.tcl > $(FLOW_BUILD)/detail_place/density.log 2>&1 || { tail -5 $(FLOW_BUILD)/detail_place/density.log; exit 1; }
	@grep '^density' $(FLOW_BUILD)/detail_place/density.log

$(FLOW_BUILD)/detail_place/density.png: $(FLOW_BUILD)/detail_place/density.csv $(FLOW_DIR)/congestion_map.py
	@$(PINNED) python3 $(FLOW_DIR)/congestion_map.py --table $< --def $(FLOW_BUILD)/detail_place/detail_place.def \
		--lef $(foreach macro,$(SRAM_MASTERS),$(KIT_LEF)/$(macro).lef) --label "density map" --out $@

density-picture: $(FLOW_BUILD)/detail_place/density.png

# pin plan
# The plan is written from fcx's floorplan. It was written at release 1.4, and fcx and fcxw keep it; fcx's
# floorplan, which now takes it, writes it again unchanged.
ifneq ($(PIN_CHECK),order)
PIN_PLAN_FILE := $(FLOW_DIR)/fcx_pins.txt
pin-plan:
	@$(MAKE) --no-print-directory LEVEL=fcx floorplan
	python3 scripts/pin_plan.py write --def $(BUILD)/fcx/floorplan/floorplan.def \
		--source "fcx's floorplan, $(BUILD)/fcx/floorplan/floorplan.def" --out $(PIN_PLAN_FILE)
endif

# checks
early: $(FLOW_BUILD)/detail_place/detail_place.odb
	$(PINNED) signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/detail_place/detail_place.def --out $(FLOW_BUILD)/early -j $(FLOW_THREADS)

check-floorplan: $(FLOW_BUILD)/detail_place/detail_place.odb
	@CHECK_DEF=$(FLOW_BUILD)/detail_place/detail_place.def $(PINNED) openroad -exit -no_splash -threads 1 \
		scripts/check_floorplan.tcl > $(FLOW_BUILD)/detail_place/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|check_floorplan|Error)' $(FLOW_BUILD)/detail_place/check_floorplan.log; exit $$status

equiv: $(FLOW_BUILD)/detail_place/detail_place.odb
	@EQUIV_TOP=$(DESIGN_TOP) EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_RTL="$(RTL_FILES)" EQUIV_STAGES=$(FLOW_BUILD)/synth/stages \
	EQUIV_RESETS="$(SYNTH_RESETS)" EQUIV_RESET_CYCLES=$(EQUIV_RESET_CYCLES) EQUIV_THREADS=$(FLOW_THREADS) $(PINNED) $(EQUIV_RUN) $(FLOW_BUILD)/detail_place/detail_place.v $(FLOW_BUILD)/equiv

# Hold the placed design's setup slack at the grade the layout closes at, with ideal clocks, to a gate for each
# functional clock, which the specification derives from that clock's loss between placement and sign-off.
PLACE_SLACK_GATE_FC_CLK ?= 60
PLACE_SLACK_GATE_FC_CLK2 ?= 60
PLACE_GATE_DB ?= $(FLOW_BUILD)/detail_place/detail_place.odb
PLACE_GATE_OUT ?= $(FLOW_BUILD)/place_gate
place-gate:
	@mkdir -p $(PLACE_GATE_OUT)
	@STAGE_IN=$(PLACE_GATE_DB) CHECK_OUT=$(PLACE_GATE_OUT) PLACE_SLACK_GATE_FC_CLK=$(PLACE_SLACK_GATE_FC_CLK) \
		PLACE_SLACK_GATE_FC_CLK2=$(PLACE_SLACK_GATE_FC_CLK2) $(PINNED) $(PNR_RUN) \
		scripts/placed_slack.tcl > $(PLACE_GATE_OUT)/place_gate.log 2>&1; \
	status=$$?; grep -E '^placed slack' $(PLACE_GATE_OUT)/place_gate.log || tail -5 $(PLACE_GATE_OUT)/place_gate.log; exit $$status

# Show that the gate fails on a placed design whose worst register path is stretched across the core.
place-gate-bad: $(FLOW_BUILD)/detail_place/detail_place.odb
	@mkdir -p $(FLOW_BUILD)/check_bad
	@GOOD_DB=$< BAD_DB=$(FLOW_BUILD)/check_bad/place_gate_bad.odb $(PINNED) $(PNR_RUN) tests/cases/place_gate_bad.tcl \
		> $(FLOW_BUILD)/check_bad/place_gate_damage.log 2>&1 || { tail -5 $(FLOW_BUILD)/check_bad/place_gate_damage.log; exit 1; }
	@grep '^moved' $(FLOW_BUILD)/check_bad/place_gate_damage.log
	@if $(MAKE) --no-print-directory place-gate PLACE_GATE_DB=$(FLOW_BUILD)/check_bad/place_gate_bad.odb \
			PLACE_GATE_OUT=$(FLOW_BUILD)/check_bad/place_gate; then \
		echo "place-gate-bad: the gate passed a stretched path"; exit 1; fi
	@grep -q 'placed slack: FAIL fc_clk worst slack' $(FLOW_BUILD)/check_bad/place_gate/place_gate.log || \
		{ echo "place-gate-bad: no fc_clk failure reported"; exit 1; }
	@echo "place-gate-bad: the gate rejected the stretched path"

# Show that fc_clk2 is held to its own gate: cells of its worst path are slowed until that clock's worst slack lies
# a few ps under its gate while fc_clk keeps its own, and the gate must fail on fc_clk2 alone. A
# swap can pull fc_clk down too where the two clocks share cells, so the case tries several depths and keeps the
# first at which the gate fails on fc_clk2 and passes fc_clk. CI runs it on the level that sets PLACE_GATE_CLOCK_BAD.
PLACE_GATE_BAD_DEPTHS := 12 16 8 14 10
place-gate-clock-bad: $(FLOW_BUILD)/detail_place/detail_place.odb
	@mkdir -p $(FLOW_BUILD)/check_bad
	@bad=$(FLOW_BUILD)/check_bad; log=$$bad/place_gate_clock/place_gate.log; \
	for depth in $(PLACE_GATE_BAD_DEPTHS); do \
		GOOD_DB=$< BAD_DB=$$bad/place_gate_clock_bad.odb PLACE_SLACK_GATE_FC_CLK2=$(PLACE_SLACK_GATE_FC_CLK2) BAD_DEPTH=$$depth \
			$(PINNED) $(PNR_RUN) tests/cases/place_gate_clock_bad.tcl > $$bad/place_gate_clock_damage.log 2>&1 \
			|| { tail -5 $$bad/place_gate_clock_damage.log; exit 1; }; \
		grep -E '^(start|swapped|slowed)' $$bad/place_gate_clock_damage.log; \
		$(MAKE) --no-print-directory place-gate PLACE_GATE_DB=$$bad/place_gate_clock_bad.odb PLACE_GATE_OUT=$$bad/place_gate_clock; \
		if grep -q 'placed slack: FAIL fc_clk2 worst slack' $$log && ! grep -q 'placed slack: FAIL fc_clk worst slack' $$log; then \
			break; fi; \
		echo "place-gate-clock-bad: $$depth ps under fc_clk2's gate does not fail fc_clk2 alone"; \
	done; \
	grep -q 'placed slack: FAIL fc_clk2 worst slack' $$log || { echo "place-gate-clock-bad: no fc_clk2 failure reported"; exit 1; }; \
	if grep -q 'placed slack: FAIL fc_clk worst slack' $$log; then \
		echo "place-gate-clock-bad: fc_clk failed at every depth, so no case isolates fc_clk2's gate"; exit 1; fi
	@echo "place-gate-clock-bad: the gate rejected fc_clk2 below its own gate"

# Check the stage reports that CI holds the flow to.
flow-check: $(FLOW_BUILD)/detail_place/detail_place.odb
	@CHECK_DEF=$(FLOW_BUILD)/detail_place/detail_place.def $(PINNED) openroad -exit -no_splash -threads 1 \
		$(FLOW_DIR)/flow_check.tcl > $(FLOW_BUILD)/detail_place/flow_check.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|flow check|Error)' $(FLOW_BUILD)/detail_place/flow_check.log; \
	if grep -E 'STA-[0-9]+\].*(not found|matches nothing)' $(FLOW_BUILD)/detail_place/flow_check.log; then \
		echo "flow check: a constraint matches nothing"; exit 1; fi; \
	exit $$status

ifeq ($(PIN_CHECK),order)
# Hold the placed pins to the level's own plan, and each edge to the order and layers of the plan that it was
# spaced from.
PIN_CHECK_DEF ?= $(FLOW_BUILD)/detail_place/detail_place.def
PIN_CHECK_LOG ?= $(FLOW_BUILD)/detail_place/check_pins.log
PIN_SRAM_LEFS := $(foreach macro,$(SRAM_MASTERS),$(KIT_LEF)/$(macro).lef)
check-pins: $(FLOW_BUILD)/detail_place/detail_place.odb
	@python3 scripts/pin_plan.py order --def $(PIN_CHECK_DEF) --plan $(PIN_PLAN) --reference-plan $(PIN_PLAN_FROM) \
		--lef $(PIN_SRAM_LEFS) --halo-y $(MACRO_HALO_Y) > $(PIN_CHECK_LOG) 2>&1; \
	status=$$?; grep -E 'PASS|FAIL|order' $(PIN_CHECK_LOG) | tail -6; exit $$status

# Show that the pin check fails on a copy of the placed design with two west pins swapped, and on one with an
# east pin lowered beside the SRAM row.
check-pins-bad: $(FLOW_BUILD)/detail_place/detail_place.odb
	@mkdir -p $(FLOW_BUILD)/check_bad
	@python3 tests/cases/pin_order_bad/damage.py --good $(FLOW_BUILD)/detail_place/detail_place.def \
		--reference-plan $(PIN_PLAN_FROM) --swapped $(FLOW_BUILD)/check_bad/pins_swapped.def \
		--lowered $(FLOW_BUILD)/check_bad/pins_lowered.def
	@for case in swapped:'west edge order differs' lowered:'faces the SRAM row'; do \
		name=$${case%%:*}; expected=$${case#*:}; log=$(FLOW_BUILD)/check_bad/check_pins_$$name.log; \
		if $(MAKE) --no-print-directory check-pins PIN_CHECK_DEF=$(FLOW_BUILD)/check_bad/pins_$$name.def \
				PIN_CHECK_LOG=$$log > /dev/null 2>&1; then \
			echo "check-pins-bad: the check passed the $$name pins"; exit 1; fi; \
		grep -q "$$expected" $$log || { echo "check-pins-bad: no failure for '$$expected'"; exit 1; }; \
		grep 'FAIL' $$log | head -3; \
	done
	@echo "check-pins-bad: the check found every damage"

# Space the plan's pins again for the level's own floorplan, built once without a plan.
PIN_PLAN_BUILD := $(BUILD)/$(LEVEL)-pin-plan
pin-plan:
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) PIN_PLAN= FLOW_BUILD=$(PIN_PLAN_BUILD) $(PIN_PLAN_BUILD)/floorplan/floorplan.odb
	python3 scripts/pin_plan.py respace --plan $(PIN_PLAN_FROM) --def $(PIN_PLAN_BUILD)/floorplan/floorplan.def \
		--lef $(PIN_SRAM_LEFS) --level $(LEVEL) --source "$(LEVEL)'s floorplan without a plan" \
		--halo-x $(MACRO_HALO_X) --halo-y $(MACRO_HALO_Y) --out $(PIN_PLAN)
else
# Hold the placed pins to fcx's, which is built first where it is missing.
PIN_REFERENCE_DEF ?= $(BUILD)/fcx/detail_place/detail_place.def
PIN_CHECK_DEF ?= $(FLOW_BUILD)/detail_place/detail_place.def
PIN_CHECK_LOG ?= $(FLOW_BUILD)/detail_place/check_pins.log
check-pins: $(FLOW_BUILD)/detail_place/detail_place.odb
	@test -r $(PIN_REFERENCE_DEF) || $(MAKE) --no-print-directory LEVEL=fcx place
	@python3 scripts/pin_plan.py check --def $(PIN_CHECK_DEF) --reference $(PIN_REFERENCE_DEF) > $(PIN_CHECK_LOG) 2>&1; \
	status=$$?; grep -E 'PASS|FAIL' $(PIN_CHECK_LOG) | tail -4; exit $$status

# Show that the pin check fails on a copy of the placed design with a pin moved and one on another layer. The
# copy is compared with the level's own placement, so that the two damaged pins are all that differ.
check-pins-bad: $(FLOW_BUILD)/detail_place/detail_place.odb
	@mkdir -p $(FLOW_BUILD)/check_bad
	@python3 tests/cases/pin_check_bad/damage.py --good $(FLOW_BUILD)/detail_place/detail_place.def \
		--bad $(FLOW_BUILD)/check_bad/pins_bad.def
	@if $(MAKE) --no-print-directory check-pins PIN_CHECK_DEF=$(FLOW_BUILD)/check_bad/pins_bad.def \
			PIN_REFERENCE_DEF=$(FLOW_BUILD)/detail_place/detail_place.def \
			PIN_CHECK_LOG=$(FLOW_BUILD)/check_bad/check_pins.log > /dev/null 2>&1; then \
		echo "check-pins-bad: the check passed damaged pins"; exit 1; fi
	@for expected in 'FAIL rx0_valid is at M4' 'FAIL evt_valid is at M7' 'FAIL 2 pins differ'; do \
		grep -q "$$expected" $(FLOW_BUILD)/check_bad/check_pins.log || { echo "check-pins-bad: no failure for '$$expected'"; exit 1; }; \
	done
	@grep 'FAIL' $(FLOW_BUILD)/check_bad/check_pins.log
	@echo "check-pins-bad: the check found every damage"

endif

flow-ci: flow-check
	$(MAKE) --no-print-directory flow-check-bad
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory check-floorplan-cts
	$(MAKE) --no-print-directory check-floorplan-cts-bad
	$(MAKE) --no-print-directory place-gate
	$(MAKE) --no-print-directory place-gate-bad
	$(if $(PLACE_GATE_CLOCK_BAD),$(MAKE) --no-print-directory place-gate-clock-bad)
	$(if $(OUTLINE_BAD_ROWS),$(MAKE) --no-print-directory check-floorplan-outline-bad)
	@$(MAKE) --no-print-directory check-pins || { grep -q '^check-pins-$(LEVEL) ' signoff/pending && \
		echo "check-pins: FAIL, a listed miss (check-pins-$(LEVEL) in signoff/pending)"; }
	$(MAKE) --no-print-directory check-pins-bad

# Show that the floorplan check fails on a damaged copy of the placed design.
check-floorplan-bad: $(FLOW_BUILD)/detail_place/detail_place.odb
	@mkdir -p $(FLOW_BUILD)/check_bad
	@GOOD_DEF=$(FLOW_BUILD)/detail_place/detail_place.def BAD_DEF=$(FLOW_BUILD)/check_bad/bad.def \
		$(PINNED) openroad -exit -no_splash -threads 1 tests/cases/check_floorplan_bad.tcl > $(FLOW_BUILD)/check_bad/damage.log 2>&1
	@if CHECK_DEF=$(FLOW_BUILD)/check_bad/bad.def $(PINNED) openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl \
			> $(FLOW_BUILD)/check_bad/check.log 2>&1; then \
		echo "check-floorplan-bad: the check passed a damaged floorplan"; exit 1; fi
	@for expected in 'is R0, expected MY' 'channel of pair 1 is' 'rx0_valid is on the east edge' 'chain 0 does not reach' \
			'spare cells stand in SRAM channels'; do \
		grep -q "$$expected" $(FLOW_BUILD)/check_bad/check.log || { echo "check-floorplan-bad: no failure for '$$expected'"; exit 1; }; \
	done
	@grep '^FAIL' $(FLOW_BUILD)/check_bad/check.log
	@echo "check-floorplan-bad: the check found every damage"

# Show that the floorplan check holds the level to its own outline: the level's floorplan is built again in
# another level's rows and sites, and the check must fail on the die. CI runs it on the level that sets
# OUTLINE_BAD_ROWS and OUTLINE_BAD_SITES.
OUTLINE_BAD_BUILD := $(BUILD)/$(LEVEL)-outline-bad
check-floorplan-outline-bad:
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) CORE_ROWS=$(OUTLINE_BAD_ROWS) CORE_SITES=$(OUTLINE_BAD_SITES) \
		FLOW_BUILD=$(OUTLINE_BAD_BUILD) $(OUTLINE_BAD_BUILD)/floorplan/floorplan.odb
	@if CHECK_DEF=$(OUTLINE_BAD_BUILD)/floorplan/floorplan.def $(PINNED) openroad -exit -no_splash -threads 1 \
			scripts/check_floorplan.tcl > $(OUTLINE_BAD_BUILD)/check.log 2>&1; then \
		echo "check-floorplan-outline-bad: the check passed $(LEVEL) in $(OUTLINE_BAD_ROWS) rows of $(OUTLINE_BAD_SITES) sites"; exit 1; fi
	@grep -q "outline: die .*, the level's outline is" $(OUTLINE_BAD_BUILD)/check.log || \
		{ echo "check-floorplan-outline-bad: no failure on the outline"; tail -5 $(OUTLINE_BAD_BUILD)/check.log; exit 1; }
	@grep '^FAIL outline' $(OUTLINE_BAD_BUILD)/check.log
	@echo "check-floorplan-outline-bad: the check rejected $(LEVEL) in another outline"

# Show that the flow checks fail on a damaged copy of the placed design and a constraint that matches nothing.
flow-check-bad: $(FLOW_BUILD)/detail_place/detail_place.odb
	@mkdir -p $(FLOW_BUILD)/check_bad
	@GOOD_DEF=$(FLOW_BUILD)/detail_place/detail_place.def BAD_DEF=$(FLOW_BUILD)/check_bad/flow_bad.def \
		$(PINNED) openroad -exit -no_splash -threads 1 tests/cases/flow_check_bad.tcl > $(FLOW_BUILD)/check_bad/flow_damage.log 2>&1
	@CHECK_DEF=$(FLOW_BUILD)/check_bad/flow_bad.def FUNC_SDC=tests/cases/flow_check_bad.sdc $(PINNED) \
		openroad -exit -no_splash -threads 1 $(FLOW_DIR)/flow_check.tcl > $(FLOW_BUILD)/check_bad/flow_check.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "flow-check-bad: the checks passed a damaged design"; exit 1; fi
	@for expected in 'FAIL 2 unconstrained endpoints' 'FAIL 1 unclocked register' 'overlap' 'supply pins unconnected' "port 'rx2_valid' not found"; do \
		grep -q "$$expected" $(FLOW_BUILD)/check_bad/flow_check.log || { echo "flow-check-bad: no failure for '$$expected'"; exit 1; }; \
	done
	@grep -E '^FAIL|not found' $(FLOW_BUILD)/check_bad/flow_check.log | head -20
	@echo "flow-check-bad: the checks found every damage"
