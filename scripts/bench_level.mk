# Bench targets by level

# The locked bench targets run design.json alone. These take the level's design file, design.json for fcx or
# design-fcxw.json for fcxw, and keep each level's builds apart.
BENCH_DESIGN ?= design.json
BENCH_DESIGN_NAME = $(basename $(notdir $(BENCH_DESIGN)))
BENCH_LEVEL = $(if $(filter design,$(BENCH_DESIGN_NAME)),fcx,$(BENCH_DESIGN_NAME:design-%=%))
BENCH_LEVEL_BUILD = $(BUILD)/bench/$(BENCH_LEVEL)
BENCH_WIDE = $(filter fcxw,$(BENCH_LEVEL))

# mutants of each level and the short runs that judge them
BENCH_MUTANT_JOBS ?= 3
BENCH_MUTANT_CASES ?= $(if $(BENCH_WIDE),tests/cases/fcxw_mutants,tests/cases/credit_overrun_mutants)
BENCH_MUTANT_RUNS ?= $(if $(BENCH_WIDE),workload latency,errors resets)
BENCH_KNOWN_SURVIVORS ?= $(if $(BENCH_WIDE),line_stop_removed)
SRAM_MODEL_BAD := tests/cases/sram_model_bad

bench_mutants = scripts/bench_mutants.sh --design $(BENCH_DESIGN) --build $(BENCH_LEVEL_BUILD)/$(1) \
	--runs "$(BENCH_MUTANT_RUNS)" --jobs $(BENCH_MUTANT_JOBS) $(if $(2),--simulator "$(2)")
known_survivors = $(foreach name,$(BENCH_KNOWN_SURVIVORS),--known-survivor $(name))

.PHONY: bench-level bench-level-sim bench-level-mutants bench-level-mutants-sim bench-fcxw bench-fcxw-sim \
	bench-mutants-fcxw bench-mutants-fcxw-sim sram-model-bad line-stop-test two-ahead-test fcxw-function-check

# BENCH_RTL takes files by base name, and rtl/ holds fcx's fcx_cfg_pkg.sv. A changed copy for fcxw must therefore
# hold design-fcxw.json's files, as the mutant runner lays them out.
bench-level:
	python3 tb/bench.py --design $(BENCH_DESIGN) --build $(BENCH_LEVEL_BUILD) --threads $(BENCH_THREADS) \
		--only "$(BENCH_ONLY)" --rtl "$(BENCH_RTL)"

bench-level-sim:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	python3 tb/bench.py --design $(BENCH_DESIGN) --build $(BENCH_LEVEL_BUILD)/sim --simulator "$(SIM_RUN)" \
		--only "$(BENCH_ONLY)" --rtl "$(BENCH_RTL)"

# each diff on its own copy of the level's files, in Verilator or in the simulator
bench-level-mutants:
	$(call bench_mutants,mutants) $(known_survivors) $(BENCH_MUTANT_CASES)

bench-level-mutants-sim:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	$(call bench_mutants,mutants-sim,$(SIM_RUN)) $(known_survivors) $(BENCH_MUTANT_CASES)

# the same for fcxw
bench-fcxw bench-fcxw-sim bench-mutants-fcxw bench-mutants-fcxw-sim sram-model-bad fcxw-function-check: \
	BENCH_DESIGN = design-fcxw.json

bench-fcxw: bench-level
bench-fcxw-sim: bench-level-sim
bench-mutants-fcxw: bench-level-mutants
bench-mutants-fcxw-sim: bench-level-mutants-sim

# The kit's model of the wide SRAM ORs a write into the old word. The bench must fail on a model that does the
# same, so that a wrong model among the bench files cannot pass unseen.
sram-model-bad:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	$(call bench_mutants,sram-model-bad,$(SIM_RUN)) $(SRAM_MODEL_BAD)

# The pins cannot show a line written past the 64-line stop, because that frame is discarded. The unit test
# counts the lines that leave the port's line buffer, on the RTL and on the mutant without the stop, which it
# must reject.
LINE_STOP_BUILD = $(BUILD)/bench/line-stop
LINE_STOP_MUTANT := tests/cases/fcxw_mutants/line_stop_removed.diff
LINE_STOP_SOURCES := rtl/fcxw/fcx_cfg_pkg.sv rtl/fcx_clock_gate.sv rtl/fcx_rx_port.sv

define line_stop
$(SIM_RUN) tb/cells/ICGx1_ASAP7_75t_R.sv $(addprefix $(1)/,$(LINE_STOP_SOURCES)) tests/fcxw/rx_line_stop_tb.sv \
	--top rx_line_stop_tb > $(2) 2>&1; grep -E '^(frame|MISMATCH|LINE STOP)' $(2)
endef

line-stop-test:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	@rm -rf $(LINE_STOP_BUILD) && mkdir -p $(LINE_STOP_BUILD)/mutant
	@cp -r rtl $(LINE_STOP_BUILD)/mutant/
	@patch -s -p1 -d $(LINE_STOP_BUILD)/mutant < $(LINE_STOP_MUTANT) || \
		{ echo "line-stop-test: FAIL $(LINE_STOP_MUTANT) does not apply"; exit 1; }
	@echo "line-stop-test: the fcxw port on the RTL"
	@$(call line_stop,.,$(LINE_STOP_BUILD)/rtl.log)
	@grep -qx 'LINE STOP PASS' $(LINE_STOP_BUILD)/rtl.log || { echo "line-stop-test: FAIL on the RTL"; exit 1; }
	@echo "line-stop-test: the same on $(LINE_STOP_MUTANT)"
	@$(call line_stop,$(LINE_STOP_BUILD)/mutant,$(LINE_STOP_BUILD)/mutant.log)
	@grep -qx 'LINE STOP FAIL' $(LINE_STOP_BUILD)/mutant.log || \
		{ echo "line-stop-test: FAIL, the mutant was not rejected"; exit 1; }
	@echo "line-stop-test: PASS, the RTL stops at 64 lines and the mutant is rejected"

# The bench never has the egress read the third line of its window, which needs a frame's line 0 refused three
# times at a frame boundary. The unit test drives that case, from the formal cover trace, into the two ports, the
# arbiter, both pairs and the egress, and checks every half that the formatter takes. It must pass on the RTL
# and reject each diff of tests/cases/two_ahead_bad, two of which misplace the read's data and one that never
# reads two lines ahead.
TWO_AHEAD_BUILD = $(BUILD)/bench/two-ahead
TWO_AHEAD_MUTANTS ?= $(sort $(wildcard tests/cases/two_ahead_bad/*.diff))
TWO_AHEAD_SOURCES := rtl/fcxw/fcx_cfg_pkg.sv rtl/fcx_clock_gate.sv rtl/fcx_rx_port.sv rtl/fcx_buf_arbiter.sv \
	rtl/fcx_sram_256x256.sv rtl/fcx_buf_pair.sv rtl/fcx_egress.sv

# The log must end in the expected verdict, which the test prints after its last cycle, so a run that stops
# early never counts as a rejected mutant. A mutant may also fail one of the RTL's own assertions, which makes
# the simulator exit 1, but the RTL must pass with exit 0.
define two_ahead
$(SIM_RUN) tb/cells/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x256.sv $(addprefix $(1)/,$(TWO_AHEAD_SOURCES)) \
	tests/fcxw/two_ahead_tb.sv --top two_ahead_tb > $(2) 2>&1; \
status=$$?; \
grep -E '^(cycle|MISMATCH|ERROR|[0-9]+ (reads|of)|TWO AHEAD)' $(2); \
grep -qx 'TWO AHEAD $(3)' $(2) && { [ $$status = 0 ] || [ $(3) = FAIL ]; }
endef

two-ahead-test:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	@test -n "$(TWO_AHEAD_MUTANTS)" || { echo "two-ahead-test: FAIL, no diffs in tests/cases/two_ahead_bad"; exit 1; }
	@rm -rf $(TWO_AHEAD_BUILD) && mkdir -p $(TWO_AHEAD_BUILD)

	@# run the RTL
	@echo "two-ahead-test: the fcxw read path on the RTL"
	@$(call two_ahead,.,$(TWO_AHEAD_BUILD)/rtl.log,PASS) || \
		{ echo "two-ahead-test: FAIL on the RTL, see $(TWO_AHEAD_BUILD)/rtl.log"; exit 1; }

	@# run each mutant on its own copy of rtl/
	@for diff in $(TWO_AHEAD_MUTANTS); do \
		copy=$(TWO_AHEAD_BUILD)/$$(basename $$diff .diff); \
		mkdir -p $$copy && cp -r rtl $$copy/; \
		patch -s -p1 -d $$copy < $$diff || { echo "two-ahead-test: FAIL, $$diff does not apply"; exit 1; }; \
		echo "two-ahead-test: the same on $$diff"; \
		$(call two_ahead,$$copy,$$copy.log,FAIL) || \
			{ echo "two-ahead-test: FAIL, $$diff was not rejected, see $$copy.log"; exit 1; }; \
	done
	@echo "two-ahead-test: PASS, the RTL reads two lines ahead with the right data and $(words $(TWO_AHEAD_MUTANTS)) mutants are rejected"

# Function checks of fcxw for CI: the mutants and the bad SRAM model through the bench in the simulator, in one
# pass that judges the unchanged files once, then the line stop test and the read two lines ahead
fcxw-function-check:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	$(call bench_mutants,function-check,$(SIM_RUN)) $(known_survivors) $(BENCH_MUTANT_CASES) $(SRAM_MODEL_BAD)
	@$(MAKE) --no-print-directory line-stop-test
	@$(MAKE) --no-print-directory two-ahead-test

# Long runs outside sign-off: the first-beat latency of every payload length, 1 to 2,048 bytes, on both ports
# in both write phases, and the ABORT cases over the whole ranges of k and delays, of which the sign-off runs
# take a window. Together they take about 65 s, past the 40 s that the sign-off command repeats for every
# netlist and mutant. Every run must pass, and the lengths run must meet 9 cycles with both ports counted. The
# bad case of that check is a log in which one length reaches cycle 10 and port 1's count is missing.
BENCH_LONG_BUILD = $(BENCH_LEVEL_BUILD)/long
BENCH_LONG_RUNS := +test=lengths "+test=ring +sweeps=full" "+test=aborts +sweeps=full" "+test=resets +sweeps=full"
LATENCY_LENGTHS_BAD := tests/cases/latency_lengths_bad/lengths.log
.PHONY: bench-long bench-long-fcxw latency-lengths-bad
bench-long:
	@mkdir -p $(BENCH_LONG_BUILD)
	@python3 scripts/latency_lengths.py --design $(BENCH_DESIGN) --out $(BENCH_LONG_BUILD)/design.json \
		--runs $(BENCH_LONG_RUNS)
	@python3 tb/bench.py --design $(BENCH_LONG_BUILD)/design.json --build $(BENCH_LONG_BUILD) \
		--threads $(BENCH_THREADS) > $(BENCH_LONG_BUILD)/bench.log 2>&1; \
	status=$$?; grep -E '^(run|  PASS|  FAIL|  MISMATCH|bench time)' $(BENCH_LONG_BUILD)/bench.log; \
	python3 scripts/latency_lengths.py --log $(BENCH_LONG_BUILD)/logs/test_lengths.log || exit 1; \
	[ $$status -eq 0 ] || { echo "bench-long: FAIL, a long run failed"; exit 1; }; \
	echo "bench-long: PASS"

bench-long-fcxw: BENCH_DESIGN = design-fcxw.json
bench-long-fcxw: bench-long

latency-lengths-bad:
	@if python3 scripts/latency_lengths.py --log $(LATENCY_LENGTHS_BAD) > $(BUILD)/latency-lengths-bad.log; then \
		cat $(BUILD)/latency-lengths-bad.log; echo "latency-lengths-bad: the check passed a bad log"; exit 1; fi
	@for expected in 'cycle 10, past the bound of 9' 'no count of lengths for port 1'; do \
		grep -q "$$expected" $(BUILD)/latency-lengths-bad.log || \
			{ echo "latency-lengths-bad: no failure for '$$expected'"; exit 1; }; \
	done
	@grep FAIL $(BUILD)/latency-lengths-bad.log
	@echo "latency-lengths-bad: the check rejected the bad log"
