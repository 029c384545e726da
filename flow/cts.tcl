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

# speed up the clock muxes
# Each clock tree starts at the AO22 of its scan clock mux. As an RVT cell it took 47 ps at SS and gave the
# root buffer a slow edge, so it takes the SLVT cell of the same function before the trees are built.
foreach inst [get_cells $::env(CLOCK_MUX_CELLS)] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![string match AO22* [[$db_inst getMaster] getName]]} continue
    $db_inst setDoNotTouch 0
    $db_inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX_MASTER)]
    $db_inst setDoNotTouch 1
    puts "clock mux [$db_inst getName] takes $::env(CLOCK_MUX_MASTER)"
}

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

# strengthen the scan clock's way to the clock muxes
# The scan clock port reaches the three clock muxes with no tree of its own, since it clocks nothing in
# functional mode. A buffer of the tree's size goes in behind the port, and any buffers or inverters on the
# way are swapped for the tree's buffer or a strong inverter of the same function. The way and the muxes are
# then kept from the tree builder, which would copy the muxes, and from later repairs, because the
# functional constraints time the scan clock port as data.
set scan_net [[$block findBTerm $::env(SCAN_CLOCK_PORT)] getNet]
unset_dont_touch [get_nets [$scan_net getName]]
insert_buffer -net [$scan_net getName] -buffer_cell $::env(CTS_BUFFER) -buffer_name scan_clock_root \
    -net_name scan_clock_root
set nets [list $scan_net]
set scan_clock_nets {}
set scan_clock_cells {}
set scan_mux_pins {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend scan_clock_nets [$net getName]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        set name [[$inst getMaster] getName]
        if {![$load isInputSignal]} continue
        lappend scan_clock_cells [$inst getName]
        if {[string match BUF* $name]} {
            set strong $::env(CTS_BUFFER)
        } elseif {[string match INV* $name]} {
            set strong $::env(SCAN_CLOCK_INVERTER)
        } else {
            lappend scan_mux_pins "[$inst getName]/[[$load getMTerm] getName]"
            continue
        }
        if {$name ne $strong} {
            $inst swapMaster [[ord::get_db] findMaster $strong]
            puts "scan clock cell [$inst getName]: $name to $strong"
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                lappend nets [$pin getNet]
            }
        }
    }
}
set_dont_touch [get_cells $scan_clock_cells]
set_dont_touch [get_nets $scan_clock_nets]

# mark the scan clock's way as clock nets
# The functional constraints make these nets data, so they would be estimated and routed as signals. As
# signals, their estimate at the slow corner was 60 ps later than the routed and extracted wires, which
# made the scan clock balancing below miss by that much. As clock nets they take the clock layers.
foreach name $scan_clock_nets {
    [$block findNet $name] setSigType CLOCK
}

# build the clock trees
set buffer $::env(CTS_BUFFER)
clock_tree_synthesis -root_buf $buffer -buf_list $buffer -max_skew $::env(CTS_MAX_SKEW)

# buffer the input ports that meet logic
# Sign-off wants a buffer between every switching input port and its logic. Repair can take a port buffer out
# again, so an input that reaches anything but buffers gets one here, and the buffers at every input are kept
# from later repairs.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    set direct 0
    set buffers {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
            lappend buffers [$pin getInst]
        } else {
            set direct 1
        }
    }
    if {!$direct} {
        foreach buffer $buffers {
            $buffer setDoNotTouch 1
        }
    }
    if {$direct} {
        set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer \
            -net_name port_buffer]
        set_dont_touch $buffer
        puts "input [$bterm getName] gets a buffer"
    }
}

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

# hang the lockup latches one level up their trees
# A lockup latch opens on the falling clock edge, and at the slow corner the falling edge leaves the tree
# about 50 ps after the rising one. On a leaf, the latch's falling edge stood 39 ps behind the latest
# register's rising edge in shift mode, which put the domain's skew at 84 ps. One leaf buffer earlier it
# lands among the registers. The latch holds its data until the rising edge, which also comes earlier.
# Placement repair may have resized a latch, so any drive of the lockup cell counts.
regsub {x[0-9]+_.*$} $::env(LOCKUP_CELL) {x*} lockup_cells
foreach inst [$block getInsts] {
    if {![string match $lockup_cells [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set leaf [[$pin getNet] getFirstOutput]
    if {![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        error "lockup latch [$inst getName] is not on a leaf buffer"
    }
    set parent [[[$leaf getInst] findITerm A] getNet]
    $pin disconnect
    $pin connect $parent
    puts "lockup latch [$inst getName] moves from [[$leaf getNet] getName] to [$parent getName]"
}

# restitch the scan chains by clock leaf
# This must come before any hold repair, which would otherwise pad hops that the new order no longer has.
source $::env(FLOW_DIR)/scan_restitch.tcl

# propagate the clocks and count the port budgets from them
reread_mode func $::env(FUNC_SDC)
estimate_parasitics -placement
report_arrivals tree func_ss $::env(BALANCED_CLOCKS)

# balance the clocks
# The trees are built one by one, and the smaller ones come out earlier. fc_clk and fc_clk2 are timed
# against each other in both directions, and in shift mode scan_clk reaches every register through all
# three trees. Buffers go in at the root of each earlier tree, behind its clock mux, until its mean arrival
# at the slow corner is within half a buffer of the latest tree's.
proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
}

proc delay_root {clock target} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                set mux [$pin getInst]
            }
        }
        if {![regexp {^(BUF|INV)} [[$mux getMaster] getName]]} break
        set net [output_net $mux]
    }
    set root [[output_net $mux] getName]
    set inserted 0
    while {1} {
        set before [mean_clock_arrival $clock func_ss]
        set gap [expr {$target - $before}]
        if {($inserted && $gap < $step / 2.0) || $gap <= 0} break
        set loads [lmap pin [[$block findNet $root] getITerms] {
            if {![$pin isInputSignal]} continue
            get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }]
        insert_buffer -load_pins $loads -buffer_cell $::env(CTS_DELAY_CELL) -buffer_name ${clock}_delay -net_name ${clock}_delay
        incr inserted
        estimate_parasitics -placement
        set step [expr {[mean_clock_arrival $clock func_ss] - $before}]
        puts [format "delay buffer %d on %s: gap %.1f ps, step %.1f ps" $inserted $clock $gap $step]
        if {$inserted >= 20} {
            error "$clock is still [format %.1f $gap] ps early after 20 delay buffers"
        }
    }
}
set target 0.0
foreach clock $::env(BALANCED_CLOCKS) {
    set target [expr {max($target, [mean_clock_arrival $clock func_ss])}]
}
foreach clock $::env(BALANCED_CLOCKS) {
    delay_root $clock $target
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
repair_hold $::env(CTS_HOLD_MARGIN)
detailed_placement
set func_hold [lmap inst [new_instances $before] {$inst getName}]

# balance the scan clock on the tree sinks
# In shift mode scan_clk reaches the registers through all three trees, and the skew limit holds across the
# whole domain. The trees differ in insertion behind their muxes, since the ring tree is far smaller, so
# the arrival at the mux inputs is no measure. Delay buffers go in ahead of the mux input of each earlier
# tree until the midpoint of its sinks' arrivals at the slow corner is within half a buffer of the latest
# tree's midpoint, and a first one only for a gap of over 10 ps. Aligning the midpoints leaves the widest
# tree as the domain's skew.
load_mode shift $::env(SHIFT_SDC) {ss ff}
estimate_parasitics -placement

proc scan_arrival {pin {scene shift_ss}} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 [get_pins $pin]
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising scan clock arrival at $pin"
    }
    return $late
}

# Clock pins of the registers and SRAMs behind a clock mux, through buffers, inverters and clock gates.
proc tree_sinks {mux} {
    set sinks {}
    set nets {}
    foreach pin [$mux getITerms] {
        if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    return $sinks
}

# Earliest and latest late arrival over a list of clock pins at a scene.
proc sink_range {sinks scene} {
    set earliest 1e9
    set latest -1e9
    foreach sink $sinks {
        set arrival [scan_arrival $sink $scene]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    list $earliest $latest
}

# Print each tree's sinks and the skew over the whole domain at a scene.
proc report_scan_trees {stage scene} {
    global scan_mux_pins tree_of
    set earliest 1e9
    set latest -1e9
    foreach pin $scan_mux_pins {
        lassign [sink_range [dict get $tree_of $pin] $scene] low high
        puts [format "%s %s scan clock behind %s: %d sinks, %.1f to %.1f ps, midpoint %.1f" $stage $scene \
            [file dirname $pin] [llength [dict get $tree_of $pin]] $low $high [expr {($low + $high) / 2.0}]]
        set earliest [expr {min($earliest, $low)}]
        set latest [expr {max($latest, $high)}]
    }
    puts [format "%s %s scan clock domain: %.1f to %.1f ps, skew %.1f ps" $stage $scene $earliest $latest \
        [expr {$latest - $earliest}]]
}

# Midpoint of a tree's sink arrivals at the slow corner. A delay buffer also sharpens the slew at its mux
# input and so speeds up the mux, which is why the sinks are measured and not the mux input.
proc tree_midpoint {pin} {
    lassign [sink_range [dict get $::tree_of $pin] shift_ss] low high
    expr {($low + $high) / 2.0}
}

# find the latest tree
set tree_of [dict create]
set latest_midpoint 0.0
foreach pin $scan_mux_pins {
    set sinks [tree_sinks [$block findInst [file dirname $pin]]]
    if {![llength $sinks]} {
        error "no clock pins behind [file dirname $pin]"
    }
    dict set tree_of $pin $sinks
    set latest_midpoint [expr {max($latest_midpoint, [tree_midpoint $pin])}]
}
report_scan_trees tree shift_ss

# Insert the delay buffers ahead of each earlier mux.
unset_dont_touch [get_cells $scan_clock_cells]
unset_dont_touch [get_nets $scan_clock_nets]
foreach pin $scan_mux_pins {
    set inserted 0
    while {1} {
        set before [tree_midpoint $pin]
        set gap [expr {$latest_midpoint - $before}]
        if {($inserted && $gap < $step / 2.0) || (!$inserted && $gap < 10.0)} break
        set mux [$block findInst [file dirname $pin]]
        lassign [[$mux findITerm [file tail $pin]] getAvgXY] found x y
        set delay [insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(CTS_DELAY_CELL) \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name scan_clock_delay -net_name scan_clock_delay]
        set delay_net [[$mux findITerm [file tail $pin]] getNet]
        $delay_net setSigType CLOCK
        lappend scan_clock_nets [$delay_net getName]
        lappend scan_clock_cells [[[$delay_net getFirstOutput] getInst] getName]
        incr inserted
        estimate_parasitics -placement
        set step [expr {[tree_midpoint $pin] - $before}]
        puts [format "scan clock delay %d at %s: gap %.1f ps, step %.1f ps" $inserted $pin $gap $step]
        if {abs($gap - $step) > $gap} {
            remove_buffers [list $delay]
            set scan_clock_cells [lrange $scan_clock_cells 0 end-1]
            set scan_clock_nets [lrange $scan_clock_nets 0 end-1]
            estimate_parasitics -placement
            puts "scan clock delay $inserted at $pin taken out again, since it overshoots"
            break
        }
        if {$inserted >= 10} {
            error "$pin is still [format %.1f $gap] ps early after 10 delay buffers"
        }
    }
}
set_dont_touch [get_cells $scan_clock_cells]
set_dont_touch [get_nets $scan_clock_nets]
detailed_placement
estimate_parasitics -placement
report_scan_trees balanced shift_ss
report_scan_trees balanced shift_ff

# repair shift hold at both corners
report_scenes shift
set shift_hold [repair_shift_hold $::env(CTS_HOLD_MARGIN)]
check_placement -verbose

# write the reports
estimate_parasitics -placement
report_scenes repaired
report_trees $reports/trees_repaired.rpt
set func_hold [lmap name $func_hold {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set inst
}]
report_buffers "functional hold" $func_hold $standard_area
report_buffers "shift hold" $shift_hold $standard_area
report_checks -path_delay max -scene func_ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scene func_ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

# connect the supplies of the new cells
global_connect

save_stage cts
