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
dict for {class selections} $classes {
    set ends [dict create]
    set worst ""
    foreach selection $selections {
        set paths [find_timing_paths -path_delay min {*}$selection -group_path_count $path_limit -endpoint_path_count 1]
        if {[llength $paths] >= $path_limit} {
            fail "$class at $corner: more than $path_limit endpoints, so the count is cut short"
        }
        foreach path $paths {
            if {$class ni [classes_of_path $mode $path]} continue
            set slack [get_property $path slack]
            set end [get_full_name [get_property $path endpoint]]
            if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
                dict set ends $end $slack
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] $end]
            }
        }
    }
    dict set class_timed $class $ends
    dict set class_slack $class $worst
}
set attributed [dict keys $class_timed]

# Name the class of the worst hold path to every timed endpoint. One that has none fails, so that every hold
# path of the mode lies in some class. The totals take their worst slack and endpoints below 0 from here.
set all_paths [find_timing_paths -path_delay min -group_path_count $path_limit -endpoint_path_count 1]
set unclassed [dict create]
set all_worst ""
set negative [dict create]
foreach path $all_paths {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    if {$all_worst eq "" || $slack < [lindex $all_worst 0]} {
        set all_worst [list $slack [get_full_name [get_property $path startpoint]] $end]
    }
    if {$slack < 0} {
        dict set negative $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
    set names [classes_of_path $mode $path]
    if {[string match other:* $names]} {
        dict lappend unclassed $names [format "%s to %s" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
dict for {names ends} $unclassed {
    fail "[llength $ends] timed hold endpoints at $corner in no class ($names), for example [lindex $ends 0]"
}

# Follow each hold buffer to the endpoints that it serves and sort it into their classes. A buffer belongs
# to every class that has an endpoint which its output reaches through buffers and inverters alone. Where
# that chain meets other logic instead, every endpoint in the fan-out of that logic counts as reached. A
# buffer in several classes counts in each of them and once in the totals.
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

# hold buffers of the repair, by name
set pattern $::env(HOLD_BUFFER_PATTERN)
set hold_buffers {}
foreach cell [get_cells -quiet $pattern] {
    if {![string match spare_* [get_full_name $cell]]} {
        lappend hold_buffers $cell
    }
}

# Add the spare buffers in use. A spare is in use once one of its pins is on a net other than a spare tie net,
# and a spare buffer whose input is on such a net can only serve as a delay. Spares of other masters are the
# gates and flops of a functional patch, and spare inverters are left out even in pairs.
set spare_count 0
set spares_used {}
set spare_buffers {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spare_count
    set master [[$inst getMaster] getName]
    set used 0
    set input_used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {![string match tie_spare_low_* [[$iterm getNet] getName]]} {
            set used 1
            if {[$iterm isInputSignal]} {
                set input_used 1
            }
        }
    }
    if {!$used} continue
    lappend spares_used "[$inst getName] $master"
    if {[string match BUF* $master] && $input_used} {
        lappend spare_buffers [$inst getName]
        lappend hold_buffers [sta::db_to_sta_inst $inst]
    }
}
puts "$check_name: spares in use: [llength $spares_used] of $spare_count"
foreach entry $spares_used {
    puts "$check_name: spare in use [lindex $entry 0] ([lindex $entry 1])"
}
puts "$check_name: spare hold buffers: [llength $spare_buffers] ([join $spare_buffers " "])"

set buffer_area 0.0
set odd {}
set buffer_classes [dict create]
foreach class $attributed {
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
            if {$class ni $served && [dict exists [dict get $class_timed $class] $end]} {
                lappend served $class
            }
        }
    }
    dict set buffer_classes $name [list [sta::sta_to_db_inst $cell] $served $area]
    foreach class $served {
        dict incr class_count $class
        dict set class_area $class [expr {[dict get $class_area $class] + $area}]
    }
}
if {[llength $odd]} {
    fail "[llength $odd] cells named $pattern are not buffers, for example [lindex $odd 0]"
}

# Count the hold buffers on scan shift hops. Such a buffer reaches, through buffers alone, only SI pins of scan
# flops and D pins of lockup latches. One that also reaches a port, logic or another pin is left out.
proc on_scan_hop {cell} {
    set reached 0
    set front [get_pins -of_objects $cell -filter "direction == output"]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} {
                return 0
            }
            if {[llength [get_ports -quiet -of_objects $net]]} {
                return 0
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_name [get_full_name $load]
                if {[dict exists $seen $load_name]} continue
                dict set seen $load_name 1
                set load_cell [$load instance]
                set lib_cell [get_lib_cells -quiet -of_objects $load_cell]
                set pin_name [[[sta::sta_to_db_pin $load] getMTerm] getName]
                if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
                    lappend next {*}[get_pins -of_objects $load_cell -filter "direction == output"]
                } elseif {$pin_name eq "SI" && [get_property $load_cell is_sequential]} {
                    incr reached
                } elseif {$pin_name eq "D" && [string match scan_lockup_* [get_full_name $load_cell]]} {
                    incr reached
                } else {
                    return 0
                }
            }
        }
        set front $next
    }
    return [expr {$reached > 0}]
}

set scan_hop_count 0
set scan_hop_area 0.0
foreach name [dict keys $buffer_classes] {
    lassign [dict get $buffer_classes $name] inst served area
    if {[on_scan_hop [sta::db_to_sta_inst $inst]]} {
        incr scan_hop_count
        set scan_hop_area [expr {$scan_hop_area + $area}]
    }
}
puts "$check_name: hold buffers on scan shift hops: $scan_hop_count of [llength $hold_buffers]"

# Write the classes of each buffer in this mode. The shift session of the same corner joins both modes.
file mkdir $::env(CHECK_OUT)
set listing [open $::env(CHECK_OUT)/hold_buffers_${mode}_$corner.txt w]
foreach name [lsort -dictionary [dict keys $buffer_classes]] {
    set served [lindex [dict get $buffer_classes $name] 1]
    puts $listing "$name [expr {[llength $served] ? [join $served " "] : "none"}]"
}
close $listing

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
foreach class $attributed {
    set worst [dict get $class_slack $class]
    set count [dict get $class_count $class]
    set area [dict get $class_area $class]
    if {$worst eq ""} {
        fail "$class at $corner: no timed hold path"
        write_row $class all "" "" $count $area "no timed path"
        continue
    }
    lassign $worst slack start end
    set below 0
    foreach end_slack [dict values [dict get $class_timed $class]] {
        if {$end_slack < 0} {
            incr below
        }
    }
    write_row $class all $slack $below $count $area "parasitics $parasitics"
    if {$slack < 0} {
        fail [format "%s at %s: worst hold slack %.1f ps, %d endpoints below 0 (from %s to %s)" $class $corner \
            $slack $below $start $end]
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
    set pairs [llength $::env(SRAM_PAIRS)]
    if {$channel_count != $pairs || $gap_count != $pairs - 1} {
        fail "the SRAM row has $channel_count channels and $gap_count gaps, not $pairs and [expr {$pairs - 1}],\
            in [llength $macros] SRAMs"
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

# Join the classes of both modes. The functional session of this corner must have run, and a buffer that
# serves a class in neither mode fails the check.
if {$mode eq "shift"} {
    set func_listing $::env(CHECK_OUT)/hold_buffers_func_$corner.txt
    set unserved {}
    set unserved_area 0.0
    if {![file readable $func_listing]} {
        fail "no functional classes of the hold buffers at $corner ($func_listing)"
    } else {
        set func_classes [dict create]
        set source [open $func_listing]
        while {[gets $source line] >= 0} {
            dict set func_classes [lindex $line 0] [lrange $line 1 end]
        }
        close $source
        if {[dict size $func_classes] != [dict size $buffer_classes]} {
            fail "the functional session at $corner found [dict size $func_classes] hold buffers, this one [dict size $buffer_classes]"
        }
        dict for {name entry} $buffer_classes {
            lassign $entry inst served area
            if {![dict exists $func_classes $name]} {
                fail "hold buffer $name is missing from the functional session at $corner"
                continue
            }
            if {![llength $served] && [dict get $func_classes $name] eq "none"} {
                lappend unserved $name
                set unserved_area [expr {$unserved_area + $area}]
            }
        }
    }
    write_row other all "" "" [llength $unserved] $unserved_area "hold buffers in no class of either mode (limit 0)"
    foreach name [lrange $unserved 0 9] {
        lassign [[lindex [dict get $buffer_classes $name] 0] getLocation] x y
        puts [format "%s: hold buffer in no class %s at x %.3f y %.3f" $check_name $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    if {[llength $unserved]} {
        fail "[llength $unserved] hold buffers serve no class in either mode, for example [lindex $unserved 0]"
    }
}

# scan shift hops, against their own limit
set scan_hop_max $::env(SCAN_HOP_BUFFERS_MAX)
write_row scan_hops all "" "" $scan_hop_count $scan_hop_area "hold buffers on scan shift hops (limit $scan_hop_max)"
if {$scan_hop_count > $scan_hop_max} {
    fail "$scan_hop_count hold buffers stand on scan shift hops, over $scan_hop_max"
}

# worst hold slack of all paths, and the totals
if {$all_worst eq ""} {
    fail "no timed hold path at $corner in $mode mode"
    finish
}
set below [dict size $negative]

# name the twenty worst endpoints below 0
set misses {}
dict for {end entry} $negative {
    lappend misses [list {*}$entry $end]
}
foreach miss [lrange [lsort -real -index 0 $misses] 0 19] {
    lassign $miss miss_slack miss_start miss_end
    puts [format "%s: below 0 at %s in %s mode: %.1f ps, from %s to %s" $check_name $corner $mode $miss_slack \
        $miss_start $miss_end]
}
lassign $all_worst slack start end
set share [expr {$buffer_area / $cell_area}]
write_row all all $slack $below [llength $hold_buffers] $buffer_area \
    [format "limit %g%% of %.1f um2 of standard cells" [expr {100 * $::env(HOLD_BUFFER_SHARE_MAX)}] $cell_area]
close $table
if {$slack < 0} {
    fail [format "all paths at %s: worst hold slack %.1f ps, %d endpoints below 0 (from %s to %s)" $corner $slack \
        $below $start $end]
}
if {$share > $::env(HOLD_BUFFER_SHARE_MAX)} {
    fail [format "hold buffers are %.2f%% of standard-cell area, over %g%%" [expr {100 * $share}] \
        [expr {100 * $::env(HOLD_BUFFER_SHARE_MAX)}]]
}
finish
