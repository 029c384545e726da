# Global placement

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(STAGE_IN)
read_constraints
set_layers
set_dont_use $::env(LAYOUT_DONT_USE)
stage_hook global_place

# clock muxes
# The clock tree stage builds the scan clock's way to the clock muxes itself, so placement and its repairs
# leave the muxes and the scan clock net as synthesis wrote them.
set clock_muxes [get_cells $::env(CLOCK_MUX_CELLS)]
if {![llength $clock_muxes]} {
    error "no cell matches $::env(CLOCK_MUX_CELLS)"
}
set_dont_touch $clock_muxes
set_dont_touch [get_nets scan_clk]
puts "kept [llength $clock_muxes] clock mux cells and the scan_clk net"

# placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# report
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
