# Okeechobee-FCX

SHELL := /bin/bash
.DEFAULT_GOAL := help
export BUILD := build

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include scripts/bench_level.mk
-include model/model.mk
-include flow/backend.mk
-include flow/handoff.mk
-include scripts/handoff_check.mk
-include scripts/checks.mk
-include scripts/power.mk
-include scripts/hold_cell_trial/trial.mk
-include flow/metal_eco.mk
-include formal/formal.mk

SIGNOFF_CONFIG := signoff/fcx.toml

.PHONY: help test lock design-check signoff ci

help:
	@echo "make test      bench with coverage and mutants, early sign-off of the constraints and the placed design (what CI runs)"
	@echo "make bench     every testbench run in the simulator"
	@echo "make model     Murphi models of the exchange protocol and the context pipeline"
	@echo "make place     synthesis through detailed placement"
	@echo "make signoff   release 1.3: the layout to GDS, its sign-off, checks and hand-off, and the neutral metal patch on it signed off"
	@echo "make signoff-respin  the layout to GDS, then its sign-off, checks and hand-off alone"

# check the locked limits, the bench, its coverage and its mutants through the sign-off command
design-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

test: design-check prove prove-carries prove-egress prove-lookup flow-ci
