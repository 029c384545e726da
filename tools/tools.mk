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

# Hold repair pads the ends that already meet the margin unless told not to. With the padding, one stage
# put in 21 buffers for every end below its margin.
HOLD_REPAIR_OPTIONS := -hold_missed_only
export HOLD_REPAIR_OPTIONS
