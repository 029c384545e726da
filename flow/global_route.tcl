# Global routing and repair on its routes

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
open_stage $::env(STAGE_IN)
load_mode func $::env(FUNC_SDC) {ss tt ff}
set_layers
set_dont_use $::env(LAYOUT_DONT_USE)
stage_hook global_route
set reports $::env(STAGE_OUT)

# route the nets
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes routed

# repair timing on the routes
# Repairs run inside an incremental session, so that the nets they change are routed again at its end.
global_route -start_incremental
repair_design
repair_scan_controls
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes repaired

# repair shift hold at both corners
load_mode shift $::env(SHIFT_SDC) {ss ff}
estimate_parasitics -global_routing
global_route -start_incremental
repair_shift_hold $::env(ROUTE_HOLD_MARGIN)
global_route -end_incremental -congestion_report_file $reports/congestion_shift.rpt
check_placement -verbose

# write the reports
estimate_parasitics -global_routing
report_scenes final
report_hold_buffers final
report_trees $reports/trees.rpt
report_checks -path_delay max -scene func_ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scene func_ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

# connect the supplies of the new cells
global_connect

save_stage global_route
