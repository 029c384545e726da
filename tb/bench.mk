# Testbench

BENCH_BUILD := $(BUILD)/tb
BENCH_THREADS ?= 3
BENCH_ONLY ?=
BENCH_RTL ?=

.PHONY: bench bench-sim bench-mutants

# every run in Verilator, as sign-off runs it
bench:
	python3 tb/bench.py --build $(BENCH_BUILD) --threads $(BENCH_THREADS) --only "$(BENCH_ONLY)" --rtl "$(BENCH_RTL)"

# the same runs in the simulator named in tools/
bench-sim:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	python3 tb/bench.py --build $(BENCH_BUILD)/sim --simulator "$(SIM_RUN)" --only "$(BENCH_ONLY)" --rtl "$(BENCH_RTL)"

# the credit overrun mutants, each of which the errors or resets run must catch
bench-mutants:
	tb/mutants.sh $(BENCH_BUILD) $(BENCH_THREADS) $(or $(BENCH_RTL),rtl)

# Bounded proof of the CREDIT_OVERRUN bits on the fc_clk registers, then the same proof on the mutant in which a
# clear wins over a set, which it must reject. The two bits reach every value within two cycles of reset, so
# eight cycles cover every state of them.
PROVE_BUILD := $(BUILD)/formal
PROVE_MUTANT := tests/cases/credit_overrun_mutants/clear_wins.diff

.PHONY: prove
prove:
	@rm -rf $(PROVE_BUILD) && mkdir -p $(PROVE_BUILD)/good/tb/formal $(PROVE_BUILD)/mutant/tb/formal
	@for case in good mutant; do \
		cp -r rtl $(PROVE_BUILD)/$$case/; cp tb/formal/* $(PROVE_BUILD)/$$case/tb/formal/; \
	done
	@patch -s -d $(PROVE_BUILD)/mutant -p1 < $(PROVE_MUTANT) || { echo "prove: FAIL $(PROVE_MUTANT) does not apply"; exit 1; }
	@echo "prove: credit overrun bits on the changed RTL"
	@cd $(PROVE_BUILD)/good/tb/formal && sby -f credit_overrun.sby > sby.log 2>&1 || \
		{ grep -E 'DONE|failed|Error' sby.log; echo "prove: FAIL on the RTL"; exit 1; }
	@grep -E 'DONE' $(PROVE_BUILD)/good/tb/formal/sby.log
	@echo "prove: the same proof on $(PROVE_MUTANT)"
	@cd $(PROVE_BUILD)/mutant/tb/formal && sby -f credit_overrun.sby bmc > sby.log 2>&1; status=$$?; \
		grep -q 'DONE (FAIL' sby.log || { grep -E 'DONE|Error' sby.log; echo "prove: FAIL, the mutant was not rejected (status $$status)"; exit 1; }
	@grep -E 'failed assertion' $(PROVE_BUILD)/mutant/tb/formal/sby.log | head -1
	@echo "prove: PASS, the RTL meets the bounded proof and the mutant fails it"
