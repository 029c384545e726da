# Level fcx

# design
DESIGN_JSON ?= design.json
# The layout closes at the fast speed grade, and both grades are signed off on it.
FLOW_GRADE ?= fast

# SRAMs
# The kit's SRAM masters, whose views join the cell lists, and the row of pairs along the south edge, west to
# east, with the channel of every pair in um.
SRAM_MASTERS := fakeram_256x128
SRAM_PAIRS := frame frame context frame frame
SRAM_CHANNEL := 10.0

# pins
# fcx keeps the pins of release 1.4's plan, written from its floorplan then, so that fcx and fcxw stay drop-ins
# for each other whatever the netlist.
PIN_PLAN := flow/fcx_pins.txt

# placement gates
# Each clock keeps its own loss from placement to sign-off at the fast grade, measured on release 1.9's layout
# (run 52): make place-gate on its placed design against the worst setup slack of the clock in its fast-grade
# sign-off. fc_clk went from +31.1 to +48.3 ps, and a gain earns no credit, so its gate is 0. fc_clk2 went from
# +82.4 to +40.8 ps, a loss rounded up to 42 ps.
PLACE_SLACK_GATE_FC_CLK := 0
PLACE_SLACK_GATE_FC_CLK2 := 42

# metal-fix start
# A metal fix of fcx starts from release 1.9's layout, built from that release's commit and checked against its
# own digests. Release 1.8's layouts start a fix with ECO_RELEASE=68c920bd166f and eco/*-1.8.digests. Release
# 1.4's neutral patch, the stage's default patch, applies to release 1.4's layout alone (ECO_RELEASE=ad0027cc40d8).
ECO_BUILD := $(BUILD)/eco-start
ECO_RELEASE ?= 1acd8f9ed4a5
ECO_START_DIGESTS ?= $(wildcard eco/fcx-1.9.digests)

# sign-off at both grades
SIGNOFF_CONFIG := signoff/fcx.toml
SIGNOFF_OUT ?= build/signoff/fcx-full
SIGNOFF_FAST_CONFIG := signoff/fcx-fast.toml
SIGNOFF_FAST_OUT ?= build/signoff/fcx-fast-full

# hand-off
HANDOFF_GRADES := base fast

# checks
CHECKS_BUILD ?= $(BUILD)/checks
CHECK_SRAM_MODELS := tb/cells/fakeram_256x128.sv

# bump array
# Each rail has a bump every second M9 strap west to east (43.2 um) and every 36 um south to north, the two
# rails 18.4 um apart.
BUMP_FILE := signoff/fcx.bumps.toml
BUMP_ORIGIN_VDD := 9.36
BUMP_ORIGIN_VSS := 27.76
BUMP_COLUMN_PITCH := 43.2
BUMP_ROW_PITCH := 36
BUMP_TOP_ROW := 128
