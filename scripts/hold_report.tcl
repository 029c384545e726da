# Hold report by path class

source [file dirname [info script]]/timing_session.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set parasitics [open_corner]
set leaf_limit $::env(CLOCK_LEAF_MAX)
set block [ord::get_db_block]

# clock tree
foreach clock [all_clocks] {
    set name [get_property $clock name]
    has_clock_tree $name [all_registers -clock $clock -clock_pins] $leaf_limit
}
if {$failures} {
    finish
}

# path classes of the mode
set classes [load_path_classes $mode]
if {$failures} {
    finish
}

# Collect every timed endpoint of each class with its worst hold slack.
set path_limit 1000000
set class_timed [dict create]
set class_slack [dict create]
dict for {class selection} $classes {
    set ends [dict create]
    set paths [find_timing_paths -path_delay min {*}$selection -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $paths] >= $path_limit} {
        fail "$class at $corner: more than $path_limit endpoints, so the count is cut short"
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
            dict set ends $end $slack
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $path]
        }
    }
    dict set class_timed $class $ends
    dict set class_slack $class $worst
}

# Take the endpoints of each class for the hold buffers. The shift class is defined by its end pins alone,
# so its members are those pins in both modes, and the functional session knows them too, to tell which
# buffers are in no class at all.
set class_ends $class_timed
dict set class_ends scan_shift [dict get $class_lookup scan_shift]
set attributed [dict keys $class_ends]

# Follow each hold buffer to the endpoints that it serves and sort it into their classes. A buffer belongs
# to every class that has an endpoint which its output reaches through buffers and inverters alone. Where
# that chain meets other logic instead, every endpoint in the fan-out of that logic counts as reached. A
# buffer in several classes counts in each of them and once in the totals. A buffer in none is "other".
proc served_endpoints {cell} {
    set reached {}
    set logic_pins {}
    set front [get_pins -of_objects $cell -filter "direction == output"]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} continue
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] eq "output"} {
                    lappend reached [get_full_name $port]
                }
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_name [get_full_name $load]
                if {[dict exists $seen $load_name]} continue
                dict set seen $load_name 1
                set load_cell [$load instance]
                set lib_cell [get_lib_cells -quiet -of_objects $load_cell]
                if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
                    lappend next {*}[get_pins -of_objects $load_cell -filter "direction == output"]
                } elseif {$lib_cell eq "" || [get_property $lib_cell is_memory] || [get_property $lib_cell is_macro] ||
                        [get_property $load_cell is_sequential]} {
                    lappend reached $load_name
                } else {
                    lappend logic_pins $load
                }
            }
        }
        set front $next
    }
    if {[llength $logic_pins]} {
        foreach pin [get_fanout -from $logic_pins -flat -endpoints_only] {
            lappend reached [get_full_name $pin]
        }
    }
    return $reached
}

set pattern $::env(HOLD_BUFFER_PATTERN)
set hold_buffers [get_cells -quiet $pattern]
set buffer_area 0.0
set odd {}
set buffer_classes [dict create]
foreach class [concat $attributed other] {
    dict set class_count $class 0
    dict set class_area $class 0.0
}
foreach cell $hold_buffers {
    set name [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        lappend odd $name
    }
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set buffer_area [expr {$buffer_area + $area}]

    set served {}
    foreach end [served_endpoints $cell] {
        foreach class $attributed {
            if {$class ni $served && [dict exists [dict get $class_ends $class] $end]} {
                lappend served $class
            }
        }
    }
    if {![llength $served]} {
        set served other
    }
    dict set buffer_classes $name [list [sta::sta_to_db_inst $cell] $served]
    foreach class $served {
        dict incr class_count $class
        dict set class_area $class [expr {[dict get $class_area $class] + $area}]
    }
}
if {[llength $odd]} {
    fail "[llength $odd] cells named $pattern are not buffers, for example [lindex $odd 0]"
}

# standard-cell area, fill left out
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] ||
            [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
if {$cell_area <= 0} {
    fail "no standard cells in the layout"
    finish
}

# Write one row: place, slack, endpoints below 0, buffer count and area, and a note.
file mkdir $::env(CHECK_OUT)
set table [open $::env(CHECK_OUT)/hold_${mode}_$corner.csv w]
proc write_row {class place slack below count area note} {
    global table corner mode cell_area check_name
    set slack_text [expr {$slack eq "" ? "" : [format %.1f $slack]}]
    set row [format "%s,%s,%s,%s,%s,%s,%d,%.2f,%.3f,%s" $corner $mode $class $place $slack_text $below $count \
        $area [expr {100.0 * $area / $cell_area}] $note]
    puts $table $row
    puts "$check_name: $row"
}

# class rows
dict for {class selection} $classes {
    set worst [dict get $class_slack $class]
    set count [dict get $class_count $class]
    set area [dict get $class_area $class]
    if {$worst eq ""} {
        fail "$class at $corner: no timed hold path"
        write_row $class all "" "" $count $area "no timed path"
        continue
    }
    lassign $worst slack path
    set below 0
    dict for {end end_slack} [dict get $class_timed $class] {
        if {$end_slack < 0} {
            incr below
        }
    }
    write_row $class all $slack $below $count $area "parasitics $parasitics"
    if {$slack < 0} {
        fail [format "%s at %s: worst hold slack %.1f ps, %d endpoints below 0 (from %s to %s)" $class $corner \
            $slack $below [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Place the shift hold buffers: in a channel between the two SRAMs of a pair, in a gap between pairs, or in
# the logic band, which is everything else. A channel runs from the pin edge of a mirrored SRAM to the next
# SRAM on its right, a gap from an unmirrored SRAM to the next, both over the SRAMs' height. The flow keeps
# shift hold buffers out of the channels with blockages, so any found there fails the check.
if {$mode eq "shift"} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [[$inst getBBox] xMin] $inst]
        }
    }
    set macros [lsort -integer -index 0 $macros]
    set places {}
    set channel_count 0
    set gap_count 0
    foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
        set left_inst [lindex $left 1]
        set right_inst [lindex $right 1]
        set left_box [$left_inst getBBox]
        set right_box [$right_inst getBBox]
        if {[$left_inst getOrient] eq "MY"} {
            set place channel_[incr channel_count]
        } else {
            set place gap_[incr gap_count]
        }
        set box [list [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
            [$right_box xMin] [expr {min([$left_box yMax], [$right_box yMax])}]]
        lappend places $place $box "between [get_full_name [sta::db_to_sta_inst $left_inst]] and [get_full_name [sta::db_to_sta_inst $right_inst]]"
    }
    if {$channel_count != 5 || $gap_count != 4} {
        fail "the SRAM row has $channel_count channels and $gap_count gaps, not 5 and 4, in [llength $macros] SRAMs"
    }

    foreach {place box note} $places {
        dict set place_count $place 0
        dict set place_area $place 0.0
    }
    dict set place_count logic_band 0
    dict set place_area logic_band 0.0
    set in_channels {}
    dict for {name entry} $buffer_classes {
        lassign $entry inst served
        if {"scan_shift" ni $served} continue
        set cell_box [$inst getBBox]
        set found logic_band
        foreach {place box note} $places {
            lassign $box lx ly ux uy
            if {[$cell_box xMax] > $lx && [$cell_box xMin] < $ux && [$cell_box yMax] > $ly && [$cell_box yMin] < $uy} {
                set found $place
                break
            }
        }
        dict incr place_count $found
        set master [$inst getMaster]
        dict set place_area $found [expr {[dict get $place_area $found] + [$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[string match channel_* $found]} {
            lassign [$inst getLocation] x y
            set where [format "%s at x %.3f y %.3f in %s" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $found]
            lappend in_channels $where
            puts "$check_name: shift hold buffer $where"
        }
    }
    lappend places logic_band {} "outside the channels and gaps"
    foreach {place box note} $places {
        write_row scan_shift $place "" "" [dict get $place_count $place] [dict get $place_area $place] $note
    }
    if {[llength $in_channels]} {
        fail "[llength $in_channels] shift hold buffers stand in SRAM channels, for example [lindex $in_channels 0]"
    }
}

# Buffers in no class of either mode are counted in the functional session, which also knows the shift
# endpoints.
if {$mode eq "func"} {
    write_row other all "" "" [dict get $class_count other] [dict get $class_area other] "hold buffers in no class"
}

# worst hold slack of all paths, and the totals
set paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]
if {![llength $paths]} {
    fail "no timed hold path at $corner in $mode mode"
    finish
}
set worst ""
foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $path]
    }
}
lassign $worst slack path
set below [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count $path_limit -endpoint_path_count 1]]
set share [expr {$buffer_area / $cell_area}]
write_row all all $slack $below [llength $hold_buffers] $buffer_area \
    [format "limit %.0f%% of %.1f um2 of standard cells" [expr {100 * $::env(HOLD_BUFFER_SHARE_MAX)}] $cell_area]
close $table
if {$slack < 0} {
    fail [format "all paths at %s: worst hold slack %.1f ps, %d endpoints below 0 (from %s to %s)" $corner $slack \
        $below [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$share > $::env(HOLD_BUFFER_SHARE_MAX)} {
    fail [format "hold buffers are %.2f%% of standard-cell area, over %.0f%%" [expr {100 * $share}] \
        [expr {100 * $::env(HOLD_BUFFER_SHARE_MAX)}]]
}
finish
