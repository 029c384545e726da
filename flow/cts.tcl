# Clock trees and repair after them

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
open_stage $::env(STAGE_IN)
read_mode func $::env(FUNC_SDC)
define_scenes func {ss tt ff}
set_layers
set_dont_use $::env(LAYOUT_DONT_USE)
stage_hook cts
set block [ord::get_db_block]
set reports $::env(STAGE_OUT)

# take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a tree of their own, clocked well before their registers. Each SRAM
# clock pin is taken off its net here, with the register next to it on that net, and hung on the register
# tree once it stands, so that an SRAM and its channel registers see one arrival.
set sram_pin $::env(SRAM_CLOCK_PIN)
set sram_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $sram_pin]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set best 1e18
    foreach sink [[$pin getNet] getITerms] {
        set master [[$sink getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $sink
        }
    }
    if {$nearest eq ""} {
        error "[$inst getName] shares its clock net with no register"
    }
    lappend sram_leaves $pin $nearest
    puts [format "SRAM %s joins the leaf of %s, %.1f um away" [$inst getName] [[$nearest getInst] getName] [expr {$best / 1000.0}]]
    $pin disconnect
}

# build the clock trees
set buffer $::env(CTS_BUFFER)
clock_tree_synthesis -root_buf $buffer -buf_list $buffer -max_skew $::env(CTS_MAX_SKEW)

# hang the SRAM clock pins on the register tree
# An SRAM clock pin loads a net like forty register clock pins, so each SRAM gets a buffer of its own beside
# the pin, of the leaf buffer's size and fed from the same net as the leaf of the register next to it.
foreach {pin register_pin} $sram_leaves {
    set leaf [[$register_pin getNet] getFirstOutput]
    set parent [[$leaf getInst] findITerm A]
    $pin connect [$parent getNet]
    lassign [$pin getAvgXY] found x y
    set sram [$pin getInst]
    set channel_side [expr {[$sram getOrient] eq "MY" ? 1.0 : -1.0}]
    set location [list [expr {$x / 1000.0 + $channel_side}] [expr {$y / 1000.0}]]
    insert_buffer -load_pins [get_pins "[$sram getName]/$sram_pin"] -buffer_cell [[[$leaf getInst] getMaster] getName] \
        -location $location -buffer_name sram_clock -net_name sram_clock
}

# propagate the clocks and count the port budgets from them
reread_mode func $::env(FUNC_SDC)
estimate_parasitics -placement
report_arrivals tree func_ss $::env(BALANCED_CLOCKS)

# balance the fast clocks
# fc_clk and fc_clk2 are timed against each other in both directions, but each tree is built alone, and the
# smaller one comes out earlier. Buffers go in at the root of the earlier tree, behind its clock mux, until
# the mean arrivals at the slow corner differ by less than half a buffer.
lassign $::env(BALANCED_CLOCKS) first second
set gap [expr {[mean_clock_arrival $first func_ss] - [mean_clock_arrival $second func_ss]}]
set early [expr {$gap > 0 ? $second : $first}]
set late [expr {$gap > 0 ? $first : $second}]
set mux [[lindex [[[$block findBTerm $early] getNet] getITerms] 0] getInst]
foreach pin [$mux getITerms] {
    if {[$pin isOutputSignal]} {
        set root [[$pin getNet] getName]
    }
}
set inserted 0
while {1} {
    set before [mean_clock_arrival $early func_ss]
    set gap [expr {[mean_clock_arrival $late func_ss] - $before}]
    if {$inserted && $gap < $step / 2.0} break
    insert_buffer -net $root -buffer_cell $::env(CTS_DELAY_CELL) -buffer_name ${early}_delay -net_name ${early}_delay
    incr inserted
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival $early func_ss] - $before}]
    puts [format "delay buffer %d on %s: gap %.1f ps, step %.1f ps" $inserted $early $gap $step]
    if {$inserted >= 20} {
        error "the fast clocks are still [format %.1f $gap] ps apart after 20 delay buffers"
    }
}
report_arrivals balanced func_ss $::env(BALANCED_CLOCKS)
report_trees $reports/trees.rpt
report_scenes tree

# repair setup at the slow corner
set standard_area [standard_cell_area]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement

# repair functional hold at every corner
set before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
set func_hold [new_instances $before]

# repair shift hold at both corners
load_mode shift $::env(SHIFT_SDC) {ss ff}
estimate_parasitics -placement
report_scenes shift
set shift_hold [repair_shift_hold $::env(HOLD_MARGIN)]
check_placement -verbose

# write the reports
estimate_parasitics -placement
report_scenes repaired
report_trees $reports/trees_repaired.rpt
report_buffers "functional hold" $func_hold $standard_area
report_buffers "shift hold" $shift_hold $standard_area
report_checks -path_delay max -scene func_ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scene func_ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

# connect the supplies of the new cells
global_connect

save_stage cts
