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

# Repair again on global routes, whose detours the placement estimate misses on the buses that cross the die.
global_route
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
check_placement -verbose

# reports
set reports $::env(STAGE_OUT)
global_route
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 1 -format end > $reports/setup_by_clock.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_slack -max
report_tns
report_design_area

# cell count and threshold voltage shares, without taps
set counts [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set summary [open $reports/summary.txt w]
puts $summary [format "placed cells %d (no taps or SRAMs), area %.1f um2" $cells $cell_area]
dict for {flavour count} $counts {
    puts $summary [format "%sVT cells %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
foreach clock {fc_clk fc_clk2 ring_clk} {
    set paths [find_timing_paths -path_group $clock -path_delay max]
    if {[llength $paths]} {
        puts $summary [format "worst setup slack %s %.1f ps" $clock [get_property [lindex $paths 0] slack]]
    }
}
close $summary
puts [read [open $reports/summary.txt]]

# supplies of the new cells
global_connect

save_stage detail_place
