# Level fcxc

# design
# The compact derivative lays out fcx's netlist again in the slot of the level above, and closes at the fast
# grade as fcx does.
DESIGN_JSON ?= design.json
FLOW_GRADE ?= fast

# netlist
# fcx's synthesized netlist, taken from fcx's synthesis after its digest is checked.
SYNTH_FROM := fcx
SYNTH_SHA256 := ed27928bac897e63fcaf2db2df154b6b2063409f68c02ed3579e7c7a59a20f27

# outline
# The slot is a die of 259.200 x 129.600 um, 2:1 west to east. Inside fcx's margin of 2.16 um the core is
# 464 rows of 4,720 sites (254.880 x 125.280 um), which the netlist and the SRAMs fill to 65.8% at the start.
CORE_ROWS := 464
CORE_SITES := 4720
CORE_MARGIN := 2.16
OUTLINE_SHAPE := die
CORE_UTILIZATION := 0.658

# SRAMs
SRAM_MASTERS := fakeram_256x128
SRAM_PAIRS := frame frame context frame frame
SRAM_CHANNEL := 10.0

# placement
# The cells fill the free rows to 0.45 on average, so a target at that figure would spread the band's logic
# evenly into the channels and gaps. A higher target lets the band keep its logic.
PLACE_DENSITY := 0.60

# placement gates
# Each clock keeps its own loss from placement to sign-off at the fast grade, measured on release 1.9's layout
# (run 52): make place-gate on its placed design against the worst setup slack of the clock in its fast-grade
# sign-off. fc_clk went from +57.7 to +11.8 ps, a loss rounded up to 46 ps, and fc_clk2 from +133.3 to +42.5 ps,
# a loss rounded up to 91 ps.
PLACE_SLACK_GATE_FC_CLK := 46
PLACE_SLACK_GATE_FC_CLK2 := 91

# pins
# Each edge keeps fcx's order, spaced again for the slot by make pin-plan LEVEL=fcxc.
PIN_PLAN := flow/fcxc_pins.txt
PIN_PLAN_FROM := flow/fcx_pins.txt
PIN_CHECK := order

# bump array
# fcx's array from its origin, with the rows moved so that the top one stands in the middle of the north band
# (88.3 to 127.4 um), where the logic draws its current.
BUMP_FILE := signoff/fcxc.bumps.toml
BUMP_ORIGIN_VDD := 9.36
BUMP_ORIGIN_VSS := 27.76
BUMP_COLUMN_PITCH := 43.2
BUMP_ROW_PITCH := 36
BUMP_TOP_ROW := 108

# sign-off at both grades
SIGNOFF_CONFIG := signoff/fcxc.toml
SIGNOFF_OUT ?= build/signoff/fcxc-full
SIGNOFF_FAST_CONFIG := signoff/fcxc-fast.toml
SIGNOFF_FAST_OUT ?= build/signoff/fcxc-fast-full

# hand-off
HANDOFF_GRADES := base fast

# checks
CHECKS_BUILD ?= $(BUILD)/fcxc/checks
CHECK_SRAM_MODELS := tb/cells/fakeram_256x128.sv

# outline check
# A bad case builds the level in fcx's rows and sites, which the floorplan check must reject.
OUTLINE_BAD_ROWS := 526
OUTLINE_BAD_SITES := 5260

# metal-fix start
# A metal fix of fcxc starts from release 1.9's layout, built from that release's commit and checked against its
# own digests.
ECO_BUILD := $(BUILD)/fcxc/eco-start
ECO_RELEASE ?= 1acd8f9ed4a5
ECO_START_DIGESTS ?= $(wildcard eco/fcxc-1.9.digests)
