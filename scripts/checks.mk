# Project checks beyond sign-off

CHECKS_DIR := scripts
CHECK_THREADS := 2
CHECK_CPUS ?= 13-14
CHECK_PINNED = taskset -c $(CHECK_CPUS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

# inputs, the final layout unless given
CHECK_DEF ?= $(FLOW_BUILD)/final/$(DESIGN_TOP).def
# parasitics from the SPEF beside the layout, where there is one
CHECK_SPEF ?= $(basename $(CHECK_DEF)).spef
CHECK_NETLIST ?= $(FLOW_BUILD)/final/$(DESIGN_TOP).v
RESET_X_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN_TOP).v

# kit views
CHECK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
check_libs = $(foreach vt,LVT RVT SLVT,\
	$(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CHECK_SRAM_LIB := $(foreach macro,$(SRAM_MASTERS),$(CHECK_LIB_DIR)/$(macro).lib)
export CHECK_LEFS

# limits of the specification
SLVT_SHARE_MAX := 0.35
# Hold buffers are held to 2.5% of the standard-cell area, and those on scan shift hops to a count.
HOLD_BUFFER_SHARE_MAX := 0.025
SCAN_HOP_BUFFERS_MAX := 200
CLOCK_INSERTION_MAX := 350
# The insertion limit is set for the two fast clocks. The other trees are reported and held to the skew limit.
CLOCK_INSERTION_CLOCKS := fc_clk fc_clk2
CLOCK_SKEW_MAX := 80
# The specification sets 53% only at the start of placement. The placed and final layouts are held to the
# flow's own ceiling.
UTILIZATION_MAX ?= $(or $(PLACED_UTILIZATION_MAX),0.70)

# Hold buffers are the cells that hold repair inserts, found by the name that it gives them.
HOLD_BUFFER_PATTERN ?= hold*
# A built tree leaves no net with more clock pins than this. The tree builder's leaves here drive about 55.
CLOCK_LEAF_MAX ?= 100
CHECK_CORNERS := SS TT FF

.PHONY: checks checks-bad cell-report cell-report-bad scan-shift scan-shift-bad reset-x reset-x-netlist reset-x-bad \
	hold-report hold-report-bad clock-report clock-report-bad path-report bench-long-level

checks: cell-report scan-shift reset-x reset-x-netlist hold-report clock-report $(if $(filter fcx fcxw,$(LEVEL)),bench-long-level)
checks-bad: cell-report-bad scan-shift-bad reset-x-bad hold-report-bad clock-report-bad

cell-report cell-report-bad hold-report hold-report-bad clock-report clock-report-bad path-report: FLOW_THREADS = $(CHECK_THREADS)

# utilization and SLVT share
define cell_report
mkdir -p $(2); \
CHECK_DEF=$(1) CHECK_OUT=$(2) SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) UTILIZATION_MAX=$(UTILIZATION_MAX) \
	$(CHECK_PINNED) $(PNR_RUN) $(CHECKS_DIR)/cell_report.tcl > $(2)/cell_report.log 2>&1; \
status=$$?; grep '^cell report' $(2)/cell_report.log; \
grep -qE '^cell report: (PASS|FAIL)' $(2)/cell_report.log || { tail -5 $(2)/cell_report.log; echo "cell report: FAIL, no verdict"; exit 1; }; \
exit $$status
endef

cell-report:
	@$(call cell_report,$(CHECK_DEF),$(CHECKS_BUILD)/cells)

cell-report-bad:
	@if ( $(call cell_report,tests/cases/cell_report_bad/slvt_heavy.def,$(CHECKS_BUILD)/bad/cells) ); then \
		echo "cell-report-bad: the check passed a layout with 60% SLVT"; exit 1; fi
	@grep -q 'SLVT share 60.00% is over 35%' $(CHECKS_BUILD)/bad/cells/cell_report.log || \
		{ echo "cell-report-bad: the check failed for another reason"; exit 1; }
	@echo "cell-report-bad: the check rejected the bad layout"

# scan shift through every chain
SCAN_CHAIN_COUNT ?= 8
define scan_shift
SCAN_NETLIST=$(1) SCAN_OUT=$(2) SCAN_CHAINS=$(SCAN_CHAIN_COUNT) SCAN_LIBERTY="$(call check_libs,TT)" \
	SCAN_SRAM_MODELS="$(CHECK_SRAM_MODELS)" SIM_RUN="$(SIM_RUN)" $(CHECK_PINNED) $(CHECKS_DIR)/scan_shift/run_scan_shift.sh
endef

scan-shift:
	@$(call scan_shift,$(CHECK_NETLIST),$(CHECKS_BUILD)/scan_shift)

scan-shift-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	@if $(call scan_shift,tests/cases/scan_shift_bad/fcx.v,$(CHECKS_BUILD)/bad/scan_shift) > $(CHECKS_BUILD)/bad/scan_shift.log 2>&1; then \
		cat $(CHECKS_BUILD)/bad/scan_shift.log; echo "scan-shift-bad: the check passed two broken chains"; exit 1; fi
	@grep -E '^scan shift: (chain|FAIL)' $(CHECKS_BUILD)/bad/scan_shift.log | head -6
	@for chain in 2 5; do \
		grep -q "^scan shift: chain $$chain after" $(CHECKS_BUILD)/bad/scan_shift.log || \
			{ echo "scan-shift-bad: no failure for chain $$chain"; exit 1; }; \
	done
	@echo "scan-shift-bad: the check rejected both broken chains"

# four-state reset
RESET_X_RTL = $(RTL_FILES) $(sort $(wildcard tb/cells/*.sv) $(CHECK_SRAM_MODELS))
define reset_x
RESET_X_OUT=$(2) RESET_X_SOURCES="$(1)" SIM_RUN="$(SIM_RUN)" $(CHECK_PINNED) $(CHECKS_DIR)/reset_x/run_reset_x.sh
endef

reset-x:
	@$(call reset_x,$(RESET_X_RTL),$(CHECKS_BUILD)/reset_x)

reset-x-netlist:
	@mkdir -p $(CHECKS_BUILD)/reset_x_netlist
	@test -r $(RESET_X_NETLIST) || { echo "reset-x: FAIL, no netlist at $(RESET_X_NETLIST)"; exit 1; }
	@python3 $(CHECKS_DIR)/scan_shift/cell_models.py --netlist $(RESET_X_NETLIST) \
		--out $(CHECKS_BUILD)/reset_x_netlist/cells.v $(call check_libs,TT)
	@$(call reset_x,$(CHECKS_BUILD)/reset_x_netlist/cells.v $(CHECK_SRAM_MODELS) $(RESET_X_NETLIST),$(CHECKS_BUILD)/reset_x_netlist)

reset-x-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	@if $(call reset_x,tests/cases/reset_x_bad/fcx.sv,$(CHECKS_BUILD)/bad/reset_x) > $(CHECKS_BUILD)/bad/reset_x.log 2>&1; then \
		cat $(CHECKS_BUILD)/bad/reset_x.log; echo "reset-x-bad: the check passed an unreset wc_valid"; exit 1; fi
	@grep -E '^reset-x: ' $(CHECKS_BUILD)/bad/reset_x.log | head -4
	@grep -q 'wc_valid is x' $(CHECKS_BUILD)/bad/reset_x.log || { echo "reset-x-bad: no failure for wc_valid"; exit 1; }
	@echo "reset-x-bad: the check rejected the unreset wc_valid"

# Timing sessions: $(1) script, $(2) name, $(3) mode, $(4) corner, $(5) layout, $(6) output folder, $(7) SPEF.
# Each loads one corner of the cells, with the SRAM's single view at every corner.
define timing_session
CHECK_NAME="$(2)" CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_DEF=$(5) CHECK_OUT=$(6) CHECK_SPEF=$(7) \
	CHECK_SDC=$$(if [ $(3) = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi) \
	CHECK_CLOCKS="$$(if [ $(3) = func ]; then echo fc_clk fc_clk2 ring_clk; else echo scan_clk; fi)" \
	CHECK_LIBS="$(call check_libs,$(4)) $(CHECK_SRAM_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
	CLOCK_LEAF_MAX=$(CLOCK_LEAF_MAX) HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)' \
	HOLD_BUFFER_SHARE_MAX=$(HOLD_BUFFER_SHARE_MAX) SCAN_HOP_BUFFERS_MAX=$(SCAN_HOP_BUFFERS_MAX) \
	CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) \
	CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) CLOCK_INSERTION_CLOCKS="$(CLOCK_INSERTION_CLOCKS)" $(CHECK_PINNED) $(PNR_RUN) $(CHECKS_DIR)/$(1) > $(6)/$(3)_$(4).log 2>&1
endef

# Run a report in both modes at every corner, and join the tables: $(1) script, $(2) name, $(3) folder,
# $(4) layout, $(5) table header.
define timing_report
mkdir -p $(3); rm -f $(3)/*.csv $(3)/*.log; failed=0; \
for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	echo "$(2): $$mode at $$corner"; \
	$(call timing_session,$(1),$(2),$${mode},$${corner},$(4),$(3),$(CHECK_SPEF)) || failed=1; \
	grep -E '^$(2): .*(FAIL|,)' $(3)/$${mode}_$$corner.log | grep -v ': FAIL ([0-9]*)$$'; \
	grep -qE '^$(2): (PASS|FAIL)' $(3)/$${mode}_$$corner.log || { tail -5 $(3)/$${mode}_$$corner.log; failed=1; }; \
done; done; \
{ echo "$(5)"; for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	cat $(3)/*_$${mode}_$${corner}.csv 2>/dev/null; done; done; } > $(3)/$(notdir $(3)).csv; \
echo "$(2): table in $(3)/$(notdir $(3)).csv"; \
if [ $$failed -ne 0 ]; then echo "$(2): FAIL"; exit 1; fi; \
echo "$(2): PASS"
endef

# hold by path class
HOLD_HEADER := corner,mode,class,place,worst_hold_slack_ps,endpoints_below_0,hold_buffers,buffer_area_um2,buffer_share_pct,note
# names the run in the hold report's document
RUN_NAME ?= unnamed

# Stale buffer classes are removed first, because a shift session reads the functional session's file.
hold-report:
	@rm -f $(CHECKS_BUILD)/hold/hold_report.rst $(CHECKS_BUILD)/hold/hold_buffers_*.txt
	@( $(call timing_report,hold_report.tcl,hold report,$(CHECKS_BUILD)/hold,$(CHECK_DEF),$(HOLD_HEADER)) ); status=$$?; \
	python3 $(CHECKS_DIR)/hold_report_rst.py --folder $(CHECKS_BUILD)/hold --layout $(CHECK_DEF) --spef $(CHECK_SPEF) \
		--run "$(RUN_NAME)" --status $$status --corners "$(CHECK_CORNERS)" --limit $(HOLD_BUFFER_SHARE_MAX) \
		--scan-hop-limit $(SCAN_HOP_BUFFERS_MAX) --pairs $(words $(SRAM_PAIRS)) || status=1; \
	exit $$status

# Each bad layout has a folder of its own, because a shift session reads the functional session's buffer
# classes beside it.
HOLD_BAD := $(CHECKS_BUILD)/bad/hold

hold-report-bad:
	@mkdir -p $(HOLD_BAD)/no_buffers $(HOLD_BAD)/channel $(HOLD_BAD)/unserved $(HOLD_BAD)/spare $(HOLD_BAD)/share \
		$(HOLD_BAD)/scan_hops
	@rm -f $(HOLD_BAD)/*/hold_buffers_*.txt
	@test -r $(CHECK_DEF) || { echo "hold-report-bad: FAIL, no layout at $(CHECK_DEF) to damage"; exit 1; }
	@echo "hold-report-bad: layout without hold buffers"
	@GOOD_DEF=$(CHECK_DEF) BAD_DEF=$(HOLD_BAD)/no_buffers/no_hold_buffers.def HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)' \
		$(CHECK_PINNED) $(PNR_RUN) tests/cases/hold_report_bad/remove_hold_buffers.tcl > $(HOLD_BAD)/no_buffers/damage.log 2>&1
	@grep '^removed' $(HOLD_BAD)/no_buffers/damage.log
	@if $(call timing_session,hold_report.tcl,hold report,func,FF,$(HOLD_BAD)/no_buffers/no_hold_buffers.def,$(HOLD_BAD)/no_buffers,none); then \
		echo "hold-report-bad: the check passed a layout without hold buffers"; exit 1; fi
	@grep -E '^hold report: FAIL' $(HOLD_BAD)/no_buffers/func_FF.log
	@grep -q 'worst hold slack -' $(HOLD_BAD)/no_buffers/func_FF.log || { echo "hold-report-bad: no hold violation reported"; exit 1; }
	@echo "hold-report-bad: the check rejected the layout without hold buffers"
	@echo "hold-report-bad: layout with a shift hold buffer in a channel"
	@GOOD_DEF=$(CHECK_DEF) BAD_DEF=$(HOLD_BAD)/channel/buffer_in_channel.def HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)' \
		$(CHECK_PINNED) $(PNR_RUN) tests/cases/hold_report_bad/move_into_channel.tcl > $(HOLD_BAD)/channel/move.log 2>&1
	@grep '^moved' $(HOLD_BAD)/channel/move.log || { tail -5 $(HOLD_BAD)/channel/move.log; exit 1; }
	@$(call timing_session,hold_report.tcl,hold report,func,FF,$(HOLD_BAD)/channel/buffer_in_channel.def,$(HOLD_BAD)/channel,none) || true
	@if $(call timing_session,hold_report.tcl,hold report,shift,FF,$(HOLD_BAD)/channel/buffer_in_channel.def,$(HOLD_BAD)/channel,none); then \
		echo "hold-report-bad: the check passed a shift hold buffer in a channel"; exit 1; fi
	@grep -E '^hold report: FAIL' $(HOLD_BAD)/channel/shift_FF.log
	@# Look for the moved buffer by name, because the source layout may already hold others in channels.
	@moved=$$(sed -n 's/^moved \([^ ]*\) .*/\1/p' $(HOLD_BAD)/channel/move.log); \
	grep -q "^hold report: shift hold buffer $$moved .* in channel_" $(HOLD_BAD)/channel/shift_FF.log || \
		{ echo "hold-report-bad: $$moved not reported in a channel"; exit 1; }
	@echo "hold-report-bad: the check rejected the shift hold buffer in a channel"
	@echo "hold-report-bad: layout with a hold buffer on the fc_rst_n reset"
	@GOOD_DEF=$(CHECK_DEF) BAD_DEF=$(HOLD_BAD)/unserved/unserved_buffer.def \
		$(CHECK_PINNED) $(PNR_RUN) tests/cases/hold_report_bad/add_unserved_buffer.tcl > $(HOLD_BAD)/unserved/add.log 2>&1
	@grep '^added' $(HOLD_BAD)/unserved/add.log || { tail -5 $(HOLD_BAD)/unserved/add.log; exit 1; }
	@$(call timing_session,hold_report.tcl,hold report,func,FF,$(HOLD_BAD)/unserved/unserved_buffer.def,$(HOLD_BAD)/unserved,none) || true
	@grep -q '^hold_unserved_reset none$$' $(HOLD_BAD)/unserved/hold_buffers_func_FF.txt || \
		{ echo "hold-report-bad: the functional session gave the reset buffer a class"; exit 1; }
	@if $(call timing_session,hold_report.tcl,hold report,shift,FF,$(HOLD_BAD)/unserved/unserved_buffer.def,$(HOLD_BAD)/unserved,none); then \
		echo "hold-report-bad: the check passed a hold buffer in no class"; exit 1; fi
	@grep -E '^hold report: (FAIL|hold buffer in no class)' $(HOLD_BAD)/unserved/shift_FF.log
	@grep -q '^hold report: hold buffer in no class hold_unserved_reset ' $(HOLD_BAD)/unserved/shift_FF.log || \
		{ echo "hold-report-bad: hold_unserved_reset not reported in no class"; exit 1; }
	@echo "hold-report-bad: the check rejected the hold buffer in no class"
	@echo "hold-report-bad: layout with a spare buffer in front of a D pin and one with its output open"
	@GOOD_DEF=$(CHECK_DEF) BAD_DEF=$(HOLD_BAD)/spare/spare_buffers.def \
		$(CHECK_PINNED) $(PNR_RUN) tests/cases/hold_report_bad/use_spare_buffers.tcl > $(HOLD_BAD)/spare/use.log 2>&1
	@grep -E '^(delayed|strayed)' $(HOLD_BAD)/spare/use.log || { tail -5 $(HOLD_BAD)/spare/use.log; exit 1; }
	@$(call timing_session,hold_report.tcl,hold report,func,FF,$(HOLD_BAD)/spare/spare_buffers.def,$(HOLD_BAD)/spare,none) || true
	@if $(call timing_session,hold_report.tcl,hold report,shift,FF,$(HOLD_BAD)/spare/spare_buffers.def,$(HOLD_BAD)/spare,none); then \
		echo "hold-report-bad: the check passed a spare buffer in no class"; exit 1; fi
	@grep -E '^hold report: (FAIL|hold buffer in no class|spare hold buffers)' $(HOLD_BAD)/spare/shift_FF.log
	@delay=$$(sed -n 's/^delayed .* through \([^ ,]*\).*/\1/p' $(HOLD_BAD)/spare/use.log); \
	stray=$$(sed -n 's/^strayed \([^/]*\)\/.*/\1/p' $(HOLD_BAD)/spare/use.log); \
	test -n "$$delay" -a -n "$$stray" || { echo "hold-report-bad: no spare names in $(HOLD_BAD)/spare/use.log"; exit 1; }; \
	for mode in func shift; do \
		grep -E "^$$delay " $(HOLD_BAD)/spare/hold_buffers_$${mode}_FF.txt | sed "s/^/hold-report-bad: $$mode classes of /"; \
		grep -qE "^$$delay [a-z]" $(HOLD_BAD)/spare/hold_buffers_$${mode}_FF.txt && \
			! grep -qE "^$$delay none$$" $(HOLD_BAD)/spare/hold_buffers_$${mode}_FF.txt || \
			{ echo "hold-report-bad: $$delay is not listed with a class in $$mode mode"; exit 1; }; \
		grep -qE "^$$stray none$$" $(HOLD_BAD)/spare/hold_buffers_$${mode}_FF.txt || \
			{ echo "hold-report-bad: $$stray is not listed in no class in $$mode mode"; exit 1; }; \
	done; \
	counted=$$(sed -n 's/^hold report: spare hold buffers: [0-9]* (\(.*\))$$/ \1 /p' $(HOLD_BAD)/spare/shift_FF.log); \
	case "$$counted" in *" $$delay "*) ;; *) echo "hold-report-bad: $$delay is not counted as a hold buffer"; exit 1;; esac; \
	case "$$counted" in *" $$stray "*) ;; *) echo "hold-report-bad: $$stray is not counted as a hold buffer"; exit 1;; esac; \
	grep -q "^hold report: hold buffer in no class $$stray " $(HOLD_BAD)/spare/shift_FF.log || \
		{ echo "hold-report-bad: $$stray not reported in no class"; exit 1; }; \
	! grep -q "^hold report: hold buffer in no class $$delay " $(HOLD_BAD)/spare/shift_FF.log || \
		{ echo "hold-report-bad: $$delay reported in no class"; exit 1; }
	@echo "hold-report-bad: the check counted the spare in front of the D pin and rejected the one in no class"
	@echo "hold-report-bad: layout with hold buffers over the area share"
	@GOOD_DEF=$(CHECK_DEF) BAD_DEF=$(HOLD_BAD)/share/share_over.def HOLD_BUFFER_SHARE_MAX=$(HOLD_BUFFER_SHARE_MAX) \
		$(CHECK_PINNED) $(PNR_RUN) tests/cases/hold_report_bad/add_data_buffers.tcl > $(HOLD_BAD)/share/add.log 2>&1
	@grep '^added' $(HOLD_BAD)/share/add.log || { tail -5 $(HOLD_BAD)/share/add.log; exit 1; }
	@if $(call timing_session,hold_report.tcl,hold report,func,FF,$(HOLD_BAD)/share/share_over.def,$(HOLD_BAD)/share,none); then \
		echo "hold-report-bad: the check passed hold buffers over the area share"; exit 1; fi
	@grep -E '^hold report: FAIL' $(HOLD_BAD)/share/func_FF.log
	@grep -q 'hold buffers are [0-9.]*% of standard-cell area, over ' $(HOLD_BAD)/share/func_FF.log || \
		{ echo "hold-report-bad: no share failure reported"; exit 1; }
	@echo "hold-report-bad: the check rejected the hold buffers over the area share"
	@echo "hold-report-bad: layout with hold buffers on scan shift hops over the count"
	@GOOD_DEF=$(CHECK_DEF) BAD_DEF=$(HOLD_BAD)/scan_hops/scan_hops_over.def SCAN_HOP_BUFFERS_MAX=$(SCAN_HOP_BUFFERS_MAX) \
		$(CHECK_PINNED) $(PNR_RUN) tests/cases/hold_report_bad/add_scan_hop_buffers.tcl > $(HOLD_BAD)/scan_hops/add.log 2>&1
	@grep '^added' $(HOLD_BAD)/scan_hops/add.log || { tail -5 $(HOLD_BAD)/scan_hops/add.log; exit 1; }
	@if $(call timing_session,hold_report.tcl,hold report,func,FF,$(HOLD_BAD)/scan_hops/scan_hops_over.def,$(HOLD_BAD)/scan_hops,none); then \
		echo "hold-report-bad: the check passed hold buffers on scan shift hops over the count"; exit 1; fi
	@grep -E '^hold report: (FAIL|hold buffers on scan shift hops)' $(HOLD_BAD)/scan_hops/func_FF.log
	@added=$$(sed -n 's/^added \([0-9]*\) .*/\1/p' $(HOLD_BAD)/scan_hops/add.log); \
	counted=$$(sed -n 's/^hold report: hold buffers on scan shift hops: \([0-9]*\) .*/\1/p' $(HOLD_BAD)/scan_hops/func_FF.log); \
	test -n "$$added" -a -n "$$counted" && [ $$counted -ge $$added ] || \
		{ echo "hold-report-bad: $$added buffers added on scan shift hops, $$counted counted"; exit 1; }
	@grep -q 'hold buffers stand on scan shift hops, over $(SCAN_HOP_BUFFERS_MAX)' $(HOLD_BAD)/scan_hops/func_FF.log || \
		{ echo "hold-report-bad: no scan shift hop failure reported"; exit 1; }
	@echo "hold-report-bad: the check rejected the hold buffers on scan shift hops"

# worst setup paths at SS and hold paths at FF, for information
PATH_HEADER := group,rank,startpoint,endpoint,class,slack_ps,largest_steps
PATH_SESSIONS := max:func:SS min:func:FF min:shift:FF

path-report:
	@mkdir -p $(CHECKS_BUILD)/paths; rm -f $(CHECKS_BUILD)/paths/*.csv $(CHECKS_BUILD)/paths/*.txt $(CHECKS_BUILD)/paths/*.log; \
	failed=0; for session in $(PATH_SESSIONS); do \
		IFS=: read delay mode corner <<< "$$session"; \
		echo "path report: $$delay delay, $$mode at $$corner"; \
		PATH_DELAY=$$delay PATH_COUNT=5 PATH_STAGES=4 \
			$(call timing_session,path_report.tcl,path report,$${mode},$${corner},$(CHECK_DEF),$(CHECKS_BUILD)/paths,$(CHECK_SPEF)) || failed=1; \
		grep -E '^path report: .*(FAIL|,)' $(CHECKS_BUILD)/paths/$${mode}_$$corner.log | grep -v ': FAIL ([0-9]*)$$'; \
		grep -qE '^path report: (PASS|FAIL)' $(CHECKS_BUILD)/paths/$${mode}_$$corner.log || { tail -5 $(CHECKS_BUILD)/paths/$${mode}_$$corner.log; failed=1; }; \
	done; \
	{ echo "$(PATH_HEADER)"; cat $(CHECKS_BUILD)/paths/paths_setup_*.csv $(CHECKS_BUILD)/paths/paths_hold_*.csv 2>/dev/null; } > $(CHECKS_BUILD)/paths/paths.csv; \
	echo "path report: table in $(CHECKS_BUILD)/paths/paths.csv"; \
	if [ $$failed -ne 0 ]; then echo "path report: FAIL"; exit 1; fi; \
	echo "path report: PASS"

# Setup endpoints by cause, unit and slack, at SS in both modes: those that a sign-off run's timing found below 0,
# with its slack, and, where it found none, those below CAUSE_SLACK_MAX in this session. The grade is the
# sign-off run's, given as FLOW_GRADE.
CAUSE_SIGNOFF_OUT ?= $(SIGNOFF_FAST_OUT)
CAUSE_SLACK_MAX ?= 0
# A path counts as wire when wires and repeaters take this share of its data path, and as drive when one cell does.
CAUSE_WIRE_SHARE := 0.3
CAUSE_CELL_SHARE := 0.25
CAUSE_HEADER := mode,corner,slack_ps,startpoint,endpoint,unit,class,cause,levels,cell_ps,wire_ps,repeater_ps,distance_um,launch_ps,capture_ps,largest_cell,largest_cell_ps,session_slack_ps

slack-causes:
	@mkdir -p $(CHECKS_BUILD)/causes; rm -f $(CHECKS_BUILD)/causes/*; failed=0; \
	test -r $(CAUSE_SIGNOFF_OUT)/parasitics/SS.spef || { echo "slack causes: FAIL no $(CAUSE_SIGNOFF_OUT)/parasitics/SS.spef"; exit 1; }; \
	for mode in func shift; do \
		facts=$(CAUSE_SIGNOFF_OUT)/timing/$$mode/SS/sta.tsv; \
		test -r $$facts || { echo "slack causes: FAIL no $$facts"; exit 1; }; \
		awk -F'\t' '$$1 == "slack" && $$2 == "max" && $$5 < 0 { printf "%s %.1f\n", $$6, $$5 * 1000 }' $$facts \
			> $(CHECKS_BUILD)/causes/endpoints_$$mode.txt; \
		echo "slack causes: $$mode at SS, $$(wc -l < $(CHECKS_BUILD)/causes/endpoints_$$mode.txt) endpoints below 0 in $$facts"; \
		endpoints=$(CHECKS_BUILD)/causes/endpoints_$$mode.txt; [ -s $$endpoints ] || endpoints=; \
		CAUSE_ENDPOINTS=$$endpoints CAUSE_SLACK_MAX=$(CAUSE_SLACK_MAX) CAUSE_WIRE_SHARE=$(CAUSE_WIRE_SHARE) \
		CAUSE_CELL_SHARE=$(CAUSE_CELL_SHARE) \
			$(call timing_session,slack_causes.tcl,slack causes,$${mode},SS,$(CHECK_DEF),$(CHECKS_BUILD)/causes,$(CAUSE_SIGNOFF_OUT)/parasitics/SS.spef) \
			|| failed=1; \
		grep -E '^slack causes: ([0-9]+ endpoints|cause|unit|slack|FAIL)' $(CHECKS_BUILD)/causes/$${mode}_SS.log; \
		grep -qE '^slack causes: (PASS|FAIL)' $(CHECKS_BUILD)/causes/$${mode}_SS.log || { tail -5 $(CHECKS_BUILD)/causes/$${mode}_SS.log; failed=1; }; \
	done; \
	{ echo "$(CAUSE_HEADER)"; for mode in func shift; do tail -n +2 $(CHECKS_BUILD)/causes/causes_$${mode}_SS.csv 2>/dev/null; done; } \
		> $(CHECKS_BUILD)/causes/causes.csv; \
	echo "slack causes: table in $(CHECKS_BUILD)/causes/causes.csv"; \
	if [ $$failed -ne 0 ]; then echo "slack causes: FAIL"; exit 1; fi; \
	echo "slack causes: PASS"

# Show that the report fails on timing facts that name an endpoint the layout does not have.
slack-causes-bad:
	@test -r $(CAUSE_SIGNOFF_OUT)/parasitics/SS.spef || { echo "slack-causes-bad: FAIL no $(CAUSE_SIGNOFF_OUT)/parasitics/SS.spef"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/bad/causes/run/timing/func/SS $(CHECKS_BUILD)/bad/causes/run/timing/shift/SS \
		$(CHECKS_BUILD)/bad/causes/run/parasitics
	@cp tests/cases/slack_causes_bad/unknown_endpoint.tsv $(CHECKS_BUILD)/bad/causes/run/timing/func/SS/sta.tsv
	@: > $(CHECKS_BUILD)/bad/causes/run/timing/shift/SS/sta.tsv
	@ln -sfn $(abspath $(CAUSE_SIGNOFF_OUT)/parasitics/SS.spef) $(CHECKS_BUILD)/bad/causes/run/parasitics/SS.spef
	@if $(MAKE) --no-print-directory slack-causes CAUSE_SIGNOFF_OUT=$(CHECKS_BUILD)/bad/causes/run \
			CHECKS_BUILD=$(CHECKS_BUILD)/bad/causes > $(CHECKS_BUILD)/bad/causes/report.log 2>&1; then \
		cat $(CHECKS_BUILD)/bad/causes/report.log; echo "slack-causes-bad: the report passed an unknown endpoint"; exit 1; fi
	@grep -q 'no_such_register.* is not in the layout' $(CHECKS_BUILD)/bad/causes/report.log || \
		{ cat $(CHECKS_BUILD)/bad/causes/report.log; echo "slack-causes-bad: no failure for the unknown endpoint"; exit 1; }
	@grep -E 'FAIL' $(CHECKS_BUILD)/bad/causes/report.log | head -3
	@echo "slack-causes-bad: the report rejected the unknown endpoint"

# clock insertion and skew
CLOCK_HEADER := corner,mode,clock,clock_pins,sram_pins,earliest_ps,latest_ps,skew_ps,note

clock-report:
	@$(call timing_report,clock_report.tcl,clock report,$(CHECKS_BUILD)/clock,$(CHECK_DEF),$(CLOCK_HEADER))

clock-report-bad:
	@mkdir -p $(CHECKS_BUILD)/bad/clock
	@test -r $(CHECK_DEF) || { echo "clock-report-bad: FAIL, no layout at $(CHECK_DEF) to damage"; exit 1; }
	@GOOD_DEF=$(CHECK_DEF) BAD_DEF=$(CHECKS_BUILD)/bad/clock/damaged_trees.def \
		$(CHECK_PINNED) $(PNR_RUN) tests/cases/clock_report_bad/damage_trees.tcl > $(CHECKS_BUILD)/bad/clock/damage.log 2>&1
	@grep '^moved' $(CHECKS_BUILD)/bad/clock/damage.log
	@if $(call timing_session,clock_report.tcl,clock report,func,FF,$(CHECKS_BUILD)/bad/clock/damaged_trees.def,$(CHECKS_BUILD)/bad/clock,none); then \
		echo "clock-report-bad: the check passed the damaged trees"; exit 1; fi
	@grep -E '^clock report: ' $(CHECKS_BUILD)/bad/clock/func_FF.log
	@grep -q 'no clock tree for ring_clk' $(CHECKS_BUILD)/bad/clock/func_FF.log || { echo "clock-report-bad: no missing tree reported"; exit 1; }
	@grep -q 'fc_clk2 at FF: skew' $(CHECKS_BUILD)/bad/clock/func_FF.log || { echo "clock-report-bad: no fc_clk2 skew reported"; exit 1; }
	@echo "clock-report-bad: the check rejected the damaged trees"

# hold slack of the final layout by the view of its wires that each stage repairs on, against sign-off's
# extraction, at FF in both modes
MARGIN_SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics/FF.spef
MARGIN_SLACK_MAX := 40
MARGIN_BUILD := $(CHECKS_BUILD)/hold_margins

define margin_session
CHECK_NAME="hold margins" CHECK_MODE=$(1) CHECK_CORNER=FF CHECK_DEF=$(CHECK_DEF) CHECK_OUT=$(MARGIN_BUILD) \
	CHECK_SPEF=$(3) MARGIN_SOURCE=$(2) MARGIN_SLACK_MAX=$(MARGIN_SLACK_MAX) \
	CHECK_SDC=$$(if [ $(1) = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi) \
	CHECK_LIBS="$(call check_libs,FF) $(CHECK_SRAM_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(CHECK_PINNED) $(PNR_RUN) $(CHECKS_DIR)/hold_margins.tcl > $(MARGIN_BUILD)/$(1)_$(2).log 2>&1 || \
	{ tail -5 $(MARGIN_BUILD)/$(1)_$(2).log; exit 1; }
endef

.PHONY: hold-margins hold-margins-bad
hold-margins: FLOW_THREADS = $(CHECK_THREADS)
hold-margins:
	@mkdir -p $(MARGIN_BUILD)
	@for mode in func shift; do \
		echo "hold margins: $$mode"; \
		$(call margin_session,$${mode},placement,none); \
		$(call margin_session,$${mode},global_route,none); \
		$(call margin_session,$${mode},flow,$(CHECK_SPEF)); \
		$(call margin_session,$${mode},signoff,$(MARGIN_SIGNOFF_SPEF)); \
	done
	@python3 $(CHECKS_DIR)/hold_margins.py --folder $(MARGIN_BUILD)

# Show that the summary fails on a table with a line cut short.
hold-margins-bad:
	@mkdir -p $(CHECKS_BUILD)/bad/hold_margins
	@cp tests/cases/hold_margins_bad/*.csv $(CHECKS_BUILD)/bad/hold_margins/
	@if python3 $(CHECKS_DIR)/hold_margins.py --folder $(CHECKS_BUILD)/bad/hold_margins --modes func \
			> $(CHECKS_BUILD)/bad/hold_margins/summary.log 2>&1; then \
		echo "hold-margins-bad: the summary passed a table with a line cut short"; exit 1; fi
	@grep -q 'line 4 does not parse' $(CHECKS_BUILD)/bad/hold_margins/summary.log || \
		{ cat $(CHECKS_BUILD)/bad/hold_margins/summary.log; echo "hold-margins-bad: failed for another reason"; exit 1; }
	@cat $(CHECKS_BUILD)/bad/hold_margins/summary.log
	@echo "hold-margins-bad: the summary rejected the table"

# the long bench runs on the level's RTL
# fcxc takes fcx's netlist, so fcx's runs cover its RTL.
bench-long-level:
	@$(CHECK_PINNED) $(MAKE) --no-print-directory bench-long BENCH_DESIGN=$(DESIGN_JSON) BENCH_THREADS=$(CHECK_THREADS)
