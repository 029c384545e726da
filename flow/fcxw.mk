# Level fcxw

# design
# The derivative has the base grade alone, so its layout closes there.
DESIGN_JSON ?= design-fcxw.json
FLOW_GRADE ?= base

# SRAMs
# Four fakeram7_256x256 hold the frame buffer in two pairs, one at each end of the row, and the context pair
# stays in the middle. A wide pair's channel takes the 1,046 signal pins of its two SRAMs and the 768 register
# bits beside them on the M4 and M5 tracks.
SRAM_MASTERS := fakeram_256x128 fakeram7_256x256
SRAM_PAIRS := frame context frame
SRAM_CHANNEL := 16.0 10.0 16.0

# clock tree
# From the clock tree on, timing and repair read late data at the tables' own delays, as sign-off does. At the
# router's default for this library (0.94 of the tables), repair after the tree swapped the context pipeline's
# SLVT cells for slower ones on a 1.56 ns path that sign-off then read 95 ps slower, and fc_clk2 lost 67.1 ps from
# placement to sign-off in release 1.5.
CTS_LATE_DATA_FACTOR := 1.0

# placement gates
# Each clock keeps its own loss from placement to sign-off at the base grade, measured on release 1.9's layout
# (run 52): make place-gate on its placed design against the worst setup slack of the clock in its sign-off.
# fc_clk went from +86.7 to +88.7 ps and fc_clk2 from +196.5 to +210.8 ps. Both gain, so each gate is 0 and takes
# no credit for the gain.
PLACE_SLACK_GATE_FC_CLK := 0
PLACE_SLACK_GATE_FC_CLK2 := 0
PLACE_GATE_CLOCK_BAD := 1

# pins
# The derivative is a drop-in for fcx, so it takes fcx's pins from their plan.
PIN_PLAN := flow/fcx_pins.txt

# sign-off at the base grade
SIGNOFF_CONFIG := signoff/fcxw.toml
SIGNOFF_OUT ?= build/signoff/fcxw-full
SIGNOFF_FAST_CONFIG :=
SIGNOFF_FAST_OUT :=

# hand-off
HANDOFF_GRADES := base

# checks
CHECKS_BUILD ?= $(BUILD)/fcxw/checks
CHECK_SRAM_MODELS := tb/cells/fakeram_256x128.sv sim/fakeram7_256x256.sv

# hold margins
# The flow's extraction read up to 4.7 ps more hold slack than sign-off's near the margin on the derivative's
# first routed layout, and sign-off put a west port's input register in shift mode 6.7 ps below the flow, so
# the global route and ECO stages keep 9 ps: that gap and the 2 ps reserve for a later metal fix.
ROUTE_HOLD_MARGIN := 9
ECO_HOLD_MARGIN := 9

# metal-fix start
# A metal fix of the derivative starts from release 1.9's layout, built from that release's commit and checked
# against its own digests.
ECO_BUILD := $(BUILD)/fcxw/eco-start
ECO_RELEASE ?= 1acd8f9ed4a5
ECO_START_DIGESTS ?= $(wildcard eco/fcxw-1.9.digests)
