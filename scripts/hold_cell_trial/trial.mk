# Hold cell trial

HOLD_TRIAL_DIR := scripts/hold_cell_trial
HOLD_TRIAL_BUILD ?= $(BUILD)/hold_cell_trial
HOLD_TRIAL_BASE ?= $(FLOW_BUILD)/detail_route/detail_route.odb
HOLD_TRIAL_CPUS ?= 12-13
HOLD_TRIAL_THREADS ?= 2

# trial settings
# The cells that hold repair may use, as the flow lets them through for its hold repairs alone.
HOLD_TRIAL_LIFT = $(HOLD_CELLS)
# The bar of the layout flow with the two hold cells let through. The cell patterns take no exceptions and
# no character classes, so the weak cells are barred by their first letters, and those whose names start
# with H one by one. The session checks that the list frees the two masters and nothing else.
HOLD_TRIAL_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
	HAxp5_ASAP7* HB2xp67_ASAP7* HB4xp67_ASAP7* HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L \
	HB3xp67_ASAP7_75t_SL DFFHQx4* DFFLQx4* DHL*
# master, cell count and target point in um of each dense block, in the two densest 10 um squares of the
# routed layout's north band
HOLD_TRIAL_BLOCKS := HB1xp67_ASAP7_75t_R 200 155 115 HB3xp67_ASAP7_75t_R 200 205 135
HOLD_TRIAL_BLOCK_CHAIN := 2
# channel 1 lies between the SRAMs of the second frame buffer pair
HOLD_TRIAL_CHANNEL := 1
HOLD_TRIAL_CHANNEL_CHAIN := HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
HOLD_TRIAL_ECO_CHANNEL := 100
HOLD_TRIAL_ECO_CHANNEL_CHAIN := HB1xp67_ASAP7_75t_R
HOLD_TRIAL_ECO_BLOCK := 100
HOLD_TRIAL_ECO_OFFSET := 6 0

HOLD_TRIAL_SETTINGS = HOLD_TRIAL_DIR=$(HOLD_TRIAL_DIR) HOLD_TRIAL_LIFT='$(HOLD_TRIAL_LIFT)' HOLD_TRIAL_DONT_USE='$(HOLD_TRIAL_DONT_USE)' HOLD_TRIAL_BLOCKS='$(HOLD_TRIAL_BLOCKS)' \
	HOLD_TRIAL_BLOCK_CHAIN=$(HOLD_TRIAL_BLOCK_CHAIN) HOLD_TRIAL_CHANNEL=$(HOLD_TRIAL_CHANNEL) \
	HOLD_TRIAL_CHANNEL_CHAIN='$(HOLD_TRIAL_CHANNEL_CHAIN)' HOLD_TRIAL_ECO_CHANNEL=$(HOLD_TRIAL_ECO_CHANNEL) \
	HOLD_TRIAL_ECO_CHANNEL_CHAIN='$(HOLD_TRIAL_ECO_CHANNEL_CHAIN)' HOLD_TRIAL_ECO_BLOCK=$(HOLD_TRIAL_ECO_BLOCK) \
	HOLD_TRIAL_ECO_OFFSET='$(HOLD_TRIAL_ECO_OFFSET)'

# Run one part of the trial: $(1) part, $(2) input database, $(3) output folder, $(4) script, $(5) settings
# that override the trial's own. Only a verdict of PASS in the log counts.
define hold_trial_part
echo "hold cell trial: $(1) from $(2)"; \
test -r $(2) || { echo "hold cell trial: FAIL, no database $(2)"; exit 1; }; \
mkdir -p $(3); \
STAGE_IN=$(2) STAGE_OUT=$(3) $(HOLD_TRIAL_SETTINGS) $(5) taskset -c $(HOLD_TRIAL_CPUS) \
	$(PNR) -exit -no_splash -threads $(HOLD_TRIAL_THREADS) $(4) > $(3)/$(1).log 2>&1; \
status=$$?; grep '^hold cell trial' $(3)/$(1).log; \
grep -qE '^hold cell trial: $(1) (PASS|FAIL)' $(3)/$(1).log || { tail -5 $(3)/$(1).log; echo "hold cell trial: $(1) FAIL, no verdict"; exit 1; }; \
grep -q '^hold cell trial: $(1) PASS$$' $(3)/$(1).log && exit $$status; exit 1
endef

.PHONY: hold-cell-trial hold-cell-trial-bad hold-cell-liberty hold-cell-access

# Liberty figures of the hold cells and the buffers that hold repair uses now, at every corner
hold-cell-liberty:
	@mkdir -p $(HOLD_TRIAL_BUILD)
	@taskset -c $(HOLD_TRIAL_CPUS) python3 $(HOLD_TRIAL_DIR)/liberty.py --corner ss "$(SLOW_LIBS)" \
		--corner tt "$(TYPICAL_LIBS)" --corner ff "$(FAST_LIBS)" --out $(HOLD_TRIAL_BUILD)/liberty.csv

# Count the access points that the router finds on the pins of each master, four instances of it alone:
# $(1) masters, $(2) output folder.
define hold_access
mkdir -p $(2); \
for master in $(1); do \
	log=$(2)/$$master.log; \
	STAGE_OUT=$(2) ACCESS_MASTER=$$master taskset -c $(HOLD_TRIAL_CPUS) \
		$(PNR) -exit -no_splash -threads $(HOLD_TRIAL_THREADS) $(HOLD_TRIAL_DIR)/pin_access.tcl > $$log 2>&1 || \
		{ tail -5 $$log; echo "hold cell access: $$master FAIL"; exit 1; }; \
	points=$$(sed -n 's/^#access points *= *//p' $$log); \
	patterns=$$(sed -n 's/^#unique  *instances *= *//p' $$log); \
	missing=$$(sed -n 's/^#stdCellPinNoAp *= *//p' $$log); \
	test -n "$$points" -a -n "$$patterns" -a "$$missing" = 0 || \
		{ echo "hold cell access: $$master FAIL, pins without access or no count"; exit 1; }; \
	echo "hold cell access: $$master $$points access points on $$patterns placements, $$(( points / patterns / 2 )) a pin"; \
done
endef

HOLD_TRIAL_ACCESS_MASTERS := HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
hold-cell-access:
	@$(call hold_access,$(HOLD_TRIAL_ACCESS_MASTERS),$(HOLD_TRIAL_BUILD)/access)

# Dense blocks, one SRAM channel, then an ECO round on their routed result. Every part must end without a
# router marker.
hold-cell-trial: hold-cell-liberty hold-cell-access
	@test -r $(HOLD_TRIAL_BASE) || { echo "hold cell trial: FAIL, no base database $(HOLD_TRIAL_BASE)"; exit 1; }
	@mkdir -p $(HOLD_TRIAL_BUILD)/base
	@cp $(HOLD_TRIAL_BASE) $(HOLD_TRIAL_BUILD)/base/base.odb
	@$(call hold_trial_part,dense_block,$(HOLD_TRIAL_BUILD)/base/base.odb,$(HOLD_TRIAL_BUILD)/dense_block,$(HOLD_TRIAL_DIR)/dense_block.tcl)
	@$(call hold_trial_part,channel,$(HOLD_TRIAL_BUILD)/dense_block/dense_block.odb,$(HOLD_TRIAL_BUILD)/channel,$(HOLD_TRIAL_DIR)/channel.tcl)
	@$(call hold_trial_part,eco,$(HOLD_TRIAL_BUILD)/channel/channel.odb,$(HOLD_TRIAL_BUILD)/eco,$(HOLD_TRIAL_DIR)/eco_round.tcl)
	@echo "hold cell trial: PASS, no router marker in any part"

# Show that the trial fails on hold cells stacked on each other off the sites, on a bar that also frees the
# half adder, and that the marker reader fails on a missing or garbled report.
hold-cell-trial-bad:
	@test -r $(HOLD_TRIAL_BUILD)/dense_block/dense_block.odb || \
		{ echo "hold-cell-trial-bad: FAIL, no dense block database; run make hold-cell-trial first"; exit 1; }
	@rm -rf $(HOLD_TRIAL_BUILD)/bad
	@if ( $(call hold_trial_part,loose,$(HOLD_TRIAL_BUILD)/dense_block/dense_block.odb,$(HOLD_TRIAL_BUILD)/bad,$(HOLD_TRIAL_DIR)/dense_block.tcl,HOLD_TRIAL_DONT_USE="$$(cat tests/cases/hold_cell_trial/loose_dont_use.txt)") ); then \
		echo "hold-cell-trial-bad: the trial passed a bar that frees more than the hold cells"; exit 1; fi
	@grep -q 'the proposed list frees {HAxp5' $(HOLD_TRIAL_BUILD)/bad/loose.log || \
		{ echo "hold-cell-trial-bad: the trial failed the loose bar for another reason"; exit 1; }
	@echo "hold-cell-trial-bad: the trial rejected the loose bar"
	@if ( $(call hold_trial_part,stacked,$(HOLD_TRIAL_BUILD)/dense_block/dense_block.odb,$(HOLD_TRIAL_BUILD)/bad,tests/cases/hold_cell_trial/stacked.tcl) ); then \
		echo "hold-cell-trial-bad: the trial passed stacked hold cells"; exit 1; fi
	@grep -q 'stacked FAIL .* router markers' $(HOLD_TRIAL_BUILD)/bad/stacked.log || \
		{ echo "hold-cell-trial-bad: the trial failed for another reason"; exit 1; }
	@echo "hold-cell-trial-bad: the trial rejected the stacked hold cells"
	@HOLD_TRIAL_DIR=$(HOLD_TRIAL_DIR) MARKER_REPORT=$(HOLD_TRIAL_BUILD)/bad/drc_stacked.rpt \
		MARKER_COUNT=$$(grep -c '^violation type:' $(HOLD_TRIAL_BUILD)/bad/drc_stacked.rpt) \
		taskset -c $(HOLD_TRIAL_CPUS) $(PNR) -exit -no_splash -threads 1 tests/cases/hold_cell_trial/markers.tcl \
		> $(HOLD_TRIAL_BUILD)/bad/markers.log 2>&1; status=$$?; grep '^markers' $(HOLD_TRIAL_BUILD)/bad/markers.log; \
		test $$status -eq 0 -a $$(grep -c '^markers: .* read as' $(HOLD_TRIAL_BUILD)/bad/markers.log) -eq 4 || \
		{ echo "hold-cell-trial-bad: the marker reader misread a report"; exit 1; }
	@echo "hold-cell-trial-bad: the marker reader failed on the missing and garbled reports"
	@if ( $(call hold_access,HB9xp67_ASAP7_75t_R,$(HOLD_TRIAL_BUILD)/bad/access) ) > $(HOLD_TRIAL_BUILD)/bad/access.log 2>&1; then \
		echo "hold-cell-trial-bad: the access count passed a master that the kit lacks"; exit 1; fi
	@grep 'HB9xp67_ASAP7_75t_R FAIL' $(HOLD_TRIAL_BUILD)/bad/access.log || \
		{ echo "hold-cell-trial-bad: the access count failed for another reason"; exit 1; }
	@echo "hold-cell-trial-bad: the access count failed on a master that the kit lacks"
