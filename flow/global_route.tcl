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
# lend clock time to the worst setup endpoints
# A register that ends one of the worst setup paths but starts only paths with room takes its clock one small
# buffer later, so the path into it gains the buffer's delay and the paths out of it give it up. The registers
# of one leaf net share a buffer. A register is left alone when the paths out of it would then be worse than the
# path into it, or when its data input has too little hold slack at FF for the later clock. This is done on the
# global routes, because the placement estimate of the clock tree stage saw the worst paths of the routed
# design (20 cells deep in the egress read sequencer) about 75 ps better than sign-off.
set lenders [dict create]
set candidates [find_timing_paths -path_delay max -group_path_count $::env(USEFUL_SKEW_ENDPOINTS) -endpoint_path_count 1 \
    -slack_max $::env(USEFUL_SKEW_SLACK)]
puts "useful skew: [llength $candidates] endpoints below $::env(USEFUL_SKEW_SLACK) ps, worst [format %.1f [worst_slack -max]] ps"
foreach path $candidates {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set inst [$end instance]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set clock_pin [$db_inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set slack_in [get_property $path slack]
    set out [find_timing_paths -path_delay max -from $inst -group_path_count 1]
    if {![llength $out]} continue
    set slack_out [get_property [lindex $out 0] slack]
    # A path from the register back to itself keeps its hold slack, since both ends move together.
    set hold_slack 1e6
    foreach hold [find_timing_paths -path_delay min -to $end -group_path_count 8 -endpoint_path_count 8] {
        set start [get_property $hold startpoint]
        if {![get_property $start is_port] && [get_full_name [$start instance]] eq [get_full_name $inst]} continue
        set hold_slack [expr {min($hold_slack, [get_property $hold slack])}]
    }
    if {$slack_out - $slack_in < 2 * $::env(USEFUL_SKEW_STEP) || $hold_slack < $::env(USEFUL_SKEW_HOLD)} {
        puts [format "useful skew: %s kept, %.1f ps in, %.1f ps out, %.1f ps hold" [$db_inst getName] $slack_in \
            $slack_out $hold_slack]
        continue
    }
    dict lappend lenders [[$clock_pin getNet] getName] {*}[get_pins "[$db_inst getName]/CLK"]
    puts [format "useful skew: %s, %.1f ps in, %.1f ps out, %.1f ps hold" [$db_inst getName] $slack_in $slack_out $hold_slack]
}
dict for {net pins} $lenders {
    insert_buffer -load_pins $pins -buffer_cell $::env(USEFUL_SKEW_CELL) -buffer_name useful_skew -net_name useful_skew
}
puts "useful skew: [dict size $lenders] delay buffers for [llength [concat {*}[dict values $lenders]]] registers"
estimate_parasitics -global_routing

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
