# Detailed placement and repair

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(STAGE_IN)
read_constraints
set_layers
set_dont_use $::env(LAYOUT_DONT_USE)
stage_hook detail_place
estimate_parasitics -placement

# port buffers and electrical repair
# The scan enable and scan mode nets stand under case analysis, so they are buffered by name.
buffer_ports
repair_design -case_ports
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# reports
set reports $::env(STAGE_OUT)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end > $reports/setup_by_clock.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_slack -max
report_tns
report_design_area

# supplies of the new cells
global_connect

save_stage detail_place
