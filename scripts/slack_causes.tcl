# Setup endpoints by cause and unit

source [file dirname [info script]]/timing_session.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set slack_max $::env(CAUSE_SLACK_MAX)
set wire_share_min $::env(CAUSE_WIRE_SHARE)
set cell_share_min $::env(CAUSE_CELL_SHARE)
set parasitics [open_corner]

# Time on-chip variation with the common clock path credited, as sign-off does.
set_operating_conditions -analysis_type on_chip_variation
foreach clock [all_clocks] {
    has_clock_tree [get_property $clock name] [all_registers -clock $clock -clock_pins] $::env(CLOCK_LEAF_MAX)
}
load_path_classes $mode
if {$failures} {
    finish
}

# Clock arrival at a register's clock pin, or 0 at a port, from the worst rising arrival there.
proc clock_arrival {pin} {
    if {[get_property $pin is_port]} {
        return 0.0
    }
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {![llength $clock_pins]} {
        set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    }
    if {![llength $clock_pins]} {
        return 0.0
    }
    set arrival [get_property [lindex $clock_pins 0] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        return 0.0
    }
    return $arrival
}

# Manhattan distance in um between two pins' instances or ports.
proc pin_distance {from to} {
    set block [ord::get_db_block]
    set points {}
    foreach pin [list $from $to] {
        if {[get_property $pin is_port]} {
            set bterm [$block findBTerm [get_full_name $pin]]
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            set inst [sta::sta_to_db_inst [$pin instance]]
            lappend points [$inst getLocation]
        }
    }
    lassign $points a b
    set units [$block getDbUnitsPerMicron]
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($units)}]
}

# Unit of a pin: its first level of hierarchy, a generate scope taken whole.
proc unit_of {name} {
    if {[regexp {^(g_\w+\[\d+\]\.u_\w+)} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_\w+)\.} $name -> unit]} {
        return $unit
    }
    if {[string match scan_* $name]} {
        return scan
    }
    return top
}

# Take the worst path to each endpoint below the slack bound, or to each endpoint that sign-off's timing run
# found below 0, with sign-off's slack beside this session's.
set signoff_slack [dict create]
if {[info exists ::env(CAUSE_ENDPOINTS)] && $::env(CAUSE_ENDPOINTS) ne ""} {
    set listing [open $::env(CAUSE_ENDPOINTS)]
    set paths {}
    while {[gets $listing line] >= 0} {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            fail "unreadable endpoint line '$line' in $::env(CAUSE_ENDPOINTS)"
            continue
        }
        lassign $line name slack
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            fail "endpoint $name of $::env(CAUSE_ENDPOINTS) is not in the layout"
            continue
        }
        dict set signoff_slack [get_full_name $pin] $slack
        lappend paths {*}[find_timing_paths -path_delay max -to $pin -group_path_count 1]
    }
    close $listing
    puts "$check_name: [dict size $signoff_slack] endpoints from $::env(CAUSE_ENDPOINTS) at $corner in $mode mode"
} else {
    puts "$check_name: setup endpoints below [format %.1f $slack_max] ps at $corner in $mode mode"
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
}
set ends [dict create]
set rows {}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $ends $end]} continue
    dict set ends $end 1
    set slack [get_property $path slack]
    set reference ""
    if {[dict exists $signoff_slack $end]} {
        set reference [dict get $signoff_slack $end]
        set slack $reference
    }
    set start_pin [get_property $path startpoint]
    set start [get_full_name $start_pin]
    set points [get_property $path points]
    if {[llength $points] < 2} {
        fail "path to $end has [llength $points] points"
        continue
    }

    # Split the data path into cell and wire steps, and find the largest cell step.
    set wire 0.0
    set repeat 0.0
    set cell 0.0
    set levels 0
    set largest_cell 0.0
    set largest_name ""
    set previous ""
    foreach point $points {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output"} {
                set master [get_property [$pin instance] ref_name]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    set repeat [expr {$repeat + $step}]
                }
                set cell [expr {$cell + $step}]
                incr levels
                if {$step > $largest_cell} {
                    set largest_cell $step
                    set largest_name [get_property [$pin instance] ref_name]
                }
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $arrival
    }
    set data [expr {$cell + $wire}]
    set distance [pin_distance $start_pin [get_property $path endpoint]]

    # Clock arrivals: a launch later than the capture spends part of the cycle.
    set launch [clock_arrival $start_pin]
    set capture [clock_arrival [get_property $path endpoint]]
    set clock_loss [expr {$launch - $capture}]

    # Pick the cause. The clock counts when its loss alone exceeds the miss, wire when wires and repeaters take a
    # large share of the data path, a cell when one step takes a large share, and the number of levels otherwise.
    set miss [expr {-$slack}]
    if {$miss > 0 && $clock_loss >= $miss} {
        set cause clock
    } elseif {$data > 0 && ($wire + $repeat) / $data >= $wire_share_min} {
        set cause wire
    } elseif {$data > 0 && $largest_cell / $data >= $cell_share_min} {
        set cause drive
    } else {
        set cause depth
    }
    set classes [classes_of_path $mode $path]
    lappend rows [list $slack $start $end [unit_of $end] $classes $cause $levels $cell $wire $repeat $distance \
        $launch $capture $largest_name $largest_cell [get_property $path slack]]
}

# Write one row for each endpoint, worst first.
file mkdir $::env(CHECK_OUT)
set table [open $::env(CHECK_OUT)/causes_${mode}_$corner.csv w]
puts $table "mode,corner,slack_ps,startpoint,endpoint,unit,class,cause,levels,cell_ps,wire_ps,repeater_ps,distance_um,launch_ps,capture_ps,largest_cell,largest_cell_ps,session_slack_ps"
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack start end unit classes cause levels cell wire repeat distance launch capture largest_name largest_cell \
        session
    puts $table [format "%s,%s,%.1f,%s,%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%s,%.1f,%.1f" $mode $corner $slack \
        $start $end $unit $classes $cause $levels $cell $wire $repeat $distance $launch $capture $largest_name \
        $largest_cell $session]
}
close $table

# Summarize by cause, by unit and by slack in 10 ps bins.
set by_cause [dict create]
set by_unit [dict create]
set bins [dict create]
foreach row $rows {
    lassign $row slack start end unit classes cause
    dict incr by_cause $cause
    dict incr by_unit "$unit $cause"
    dict incr bins [expr {int(floor($slack / 10.0)) * 10}]
}
puts "$check_name: [llength $rows] endpoints, parasitics $parasitics"
dict for {cause count} $by_cause {
    puts "$check_name: cause $cause $count"
}
foreach key [lsort [dict keys $by_unit]] {
    puts "$check_name: unit $key [dict get $by_unit $key]"
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "%s: slack %+d to %+d ps %d" $check_name $bin [expr {$bin + 10}] [dict get $bins $bin]]
}
finish
