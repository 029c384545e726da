# Repair on the routed design

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
open_stage $::env(STAGE_IN)
load_mode func $::env(FUNC_SDC) {ss tt ff}
set_layers
set_dont_use $::env(LAYOUT_DONT_USE)
stage_hook eco
set block [ord::get_db_block]
set reports $::env(STAGE_OUT)

# time the extracted wires
extract_wires $reports/$::top.spef
report_scenes routed
report_hold_buffers routed

# Hold every routed cell in place, so that only the cells that the repairs add or resize move.
proc hold_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    return $held
}

proc release_cells {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Route the nets that the repairs changed. Only the nets of the incremental session lose their wires.
proc route_changes {reports round} {
    global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/drc_$round.rpt -verbose 1
}

# repair functional timing
# The repairs run inside an incremental routing session, so that the nets that they change are routed again
# at its end and the rest keep their wires.
global_route -start_incremental
set held [hold_cells]

# keep lent clock time within the insertion limit
# The route stage lends clock time to the worst setup endpoints through small buffers, before the clock tree
# is routed. Where the registers behind such a buffer now take their clock later than ECO_LENT_CLOCK_MAX at
# SS, the buffer takes the size of ECO_LENT_CLOCK_CELLS that gives them the earliest latest arrival, and keeps
# the rest of the time that it lends.
proc lent_clock_latest {inst} {
    set latest -1.0e9
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
        if {![$pin isInputSignal]} continue
        set arrival [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}
foreach inst [$block getInsts] {
    if {![string match useful_skew* [$inst getName]]} continue
    set latest [lent_clock_latest $inst]
    if {$latest <= $::env(ECO_LENT_CLOCK_MAX)} continue
    set best [[$inst getMaster] getName]
    set best_latest $latest
    foreach cell $::env(ECO_LENT_CLOCK_CELLS) {
        replace_cell [get_cells [$inst getName]] $cell
        set arrival [lent_clock_latest $inst]
        if {$arrival < $best_latest} {
            set best $cell
            set best_latest $arrival
        }
    }
    replace_cell [get_cells [$inst getName]] $best
    $inst setPlacementStatus PLACED
    puts [format "lent clock: %s takes %s, latest arrival %.1f to %.1f ps" [$inst getName] $best $latest $best_latest]
}

repair_design
repair_scan_controls
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN)
detailed_placement
release_cells $held
route_changes $reports functional

# repair shift hold
# A second round, on wires extracted afresh, so that the shift scenes are timed on the routed design too.
load_mode shift $::env(SHIFT_SDC) {ss ff}
extract_wires $reports/$::top.spef
report_scenes functional
global_route -start_incremental
repair_shift_hold $::env(ECO_HOLD_MARGIN)
route_changes $reports shift
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt
global_connect

# Write the routed design before extraction, which drops the router's patches.
save_stage eco

# time the repaired design
extract_wires $reports/$::top.spef
report_scenes repaired
report_hold_buffers repaired
report_trees $reports/trees.rpt
report_checks -path_delay max -scene func_ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scene func_ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
