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
# SIM_RUN takes source files, -f, -I, --top and plusargs. The testbench runs on one thread; a later
# SIM_THREADS_OPTION on the same command line overrides that.
SIM := poppy
SIM_THREADS_OPTION = --threads $(1)
SIM_OPTIONS ?= $(call SIM_THREADS_OPTION,1)
SIM_RUN = $(SIM) sim $(SIM_OPTIONS)

# equivalence
EQUIV := eqcheck
EQUIV_RUN = $(TOOLS_DIR)/equiv.sh
