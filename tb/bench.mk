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
