# Detailed routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
open_stage $::env(STAGE_IN)
load_mode func $::env(FUNC_SDC) {ss tt ff}
set_layers
stage_hook detail_route
set reports $::env(STAGE_OUT)

# route on the signal layers
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

# Write the routed design before extraction, which drops the router's patches.
save_stage detail_route

# time the extracted wires
load_mode shift $::env(SHIFT_SDC) {ss ff}
extract_wires $reports/$::top.spef
report_scenes extracted
report_hold_buffers extracted
report_trees $reports/trees.rpt
report_checks -path_delay max -scene func_ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scene func_ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
