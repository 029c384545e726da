# Global placement

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(STAGE_IN)
read_constraints
set_layers
set_dont_use $::env(LAYOUT_DONT_USE)
stage_hook global_place

# placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# report
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
