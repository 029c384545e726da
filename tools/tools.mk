# Tool commands

TOOLS_DIR := tools

# synthesis
SYNTH := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTH) $(TOOLS_DIR)/synth.tcl

# place and route
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(FLOW_THREADS)
STAGE_HOOKS := $(TOOLS_DIR)/hooks

# simulation
SIM := poppy
SIM_OPTIONS ?=
SIM_RUN = $(SIM) sim $(SIM_OPTIONS)

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(TOOLS_DIR)/equiv.sh
