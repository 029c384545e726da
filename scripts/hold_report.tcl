# Hold report by path class

source [file dirname [info script]]/timing_session.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set parasitics [open_corner]
set leaf_limit $::env(CLOCK_LEAF_MAX)

# clock tree
set clocks [lmap clock [all_clocks] {get_property $clock name}]
foreach clock $clocks {
    has_clock_tree $clock [all_registers -clock [get_clocks $clock] -clock_pins] $leaf_limit
}
if {$failures} {
    finish
}

# register domains
set domain_of [dict create]
foreach clock $clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict lappend domain_of [get_full_name $cell] $clock
    }
}

# path classes of the mode
# Paths into a synchronizer's first stage come from an asynchronous clock and have no hold check, so that
# class is the path from the first stage to the second.
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            lappend sram_pins $pin
        }
    }
}
set first_stages [get_cells -quiet *sync_meta*]
set shift_ends [concat [get_pins -quiet */SI] [get_pins -quiet scan_lockup_*/D] [get_ports -quiet scan_out*]]
if {$mode eq "func"} {
    if {![llength $sram_pins]} {
        fail "no SRAM input pins found"
    }
    if {![llength $first_stages]} {
        fail "no synchronizer first stages (*sync_meta*) found"
    }
    # The crossing classes start at registers, so that a port timed against one clock (scan_in in functional
    # mode) does not count as a crossing.
    set fc_registers [all_registers -clock [get_clocks fc_clk] -cells]
    set fc2_registers [all_registers -clock [get_clocks fc_clk2] -cells]
    set classes [list \
        fc_clk_to_fc_clk2 [list -from $fc_registers -to [get_clocks fc_clk2]] \
        fc_clk2_to_fc_clk [list -from $fc2_registers -to [get_clocks fc_clk]] \
        sram_pins [list -to $sram_pins] \
        ring_sync_first_stage [list -from $first_stages]]
} elseif {$mode eq "shift"} {
    if {![llength $shift_ends]} {
        fail "no scan inputs, lockup latches or scan outputs found"
    }
    set classes [list scan_shift [list -to $shift_ends]]
} else {
    fail "unknown mode $mode"
    finish
}
if {$failures} {
    finish
}

# Sort each hold buffer into the classes of the paths through it, from the registers in its fan-in and the
# endpoints in its fan-out.
set pattern $::env(HOLD_BUFFER_PATTERN)
set hold_buffers [get_cells -quiet $pattern]
set buffer_area 0.0
set buffer_count [dict create]
foreach class [dict keys $classes] {
    dict set buffer_count $class 0
}
set sram_lookup [dict create]
foreach pin $sram_pins {
    dict set sram_lookup [get_full_name $pin] 1
}
set shift_lookup [dict create]
foreach pin $shift_ends {
    dict set shift_lookup [get_full_name $pin] 1
}
set first_lookup [dict create]
foreach cell $first_stages {
    dict set first_lookup [get_full_name $cell] 1
}
set odd {}
foreach cell $hold_buffers {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        lappend odd [get_full_name $cell]
    }
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight] / 1.0e6}]

    set start_domains {}
    set first_stage 0
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $domain_of $name]} {
            lappend start_domains {*}[dict get $domain_of $name]
        }
        if {[dict exists $first_lookup $name]} {
            set first_stage 1
        }
    }
    set end_domains {}
    set to_sram 0
    set to_shift 0
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $sram_lookup $name]} {
            set to_sram 1
        }
        if {[dict exists $shift_lookup $name]} {
            set to_shift 1
        }
        if {[sta::Pin_is_top_level_port $pin]} continue
        set cell_name [get_full_name [$pin instance]]
        if {[dict exists $domain_of $cell_name]} {
            lappend end_domains {*}[dict get $domain_of $cell_name]
        }
    }
    if {$mode eq "func"} {
        if {"fc_clk" in $start_domains && "fc_clk2" in $end_domains} {
            dict incr buffer_count fc_clk_to_fc_clk2
        }
        if {"fc_clk2" in $start_domains && "fc_clk" in $end_domains} {
            dict incr buffer_count fc_clk2_to_fc_clk
        }
        if {$to_sram} {
            dict incr buffer_count sram_pins
        }
        if {$first_stage} {
            dict incr buffer_count ring_sync_first_stage
        }
    } elseif {$to_shift} {
        dict incr buffer_count scan_shift
    }
}
if {[llength $odd]} {
    fail "[llength $odd] cells named $pattern are not buffers, for example [lindex $odd 0]"
}

# standard-cell area, fill left out
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] ||
            [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set share [expr {$cell_area > 0 ? $buffer_area / $cell_area : 1.0}]

# worst hold slack of each class
file mkdir $::env(CHECK_OUT)
set table [open $::env(CHECK_OUT)/hold_${mode}_$corner.csv w]
dict for {class selection} $classes {
    set paths [find_timing_paths -path_delay min {*}$selection -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        fail "$class at $corner: no timed hold path"
        puts $table "$corner,$mode,$class,none,,[dict get $buffer_count $class],no timed path"
        continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set violators [llength [find_timing_paths -path_delay min {*}$selection -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    set row [format "%s,%s,%s,%.1f,%d,%d,parasitics %s" $corner $mode $class $worst $violators \
        [dict get $buffer_count $class] $parasitics]
    puts $table $row
    puts "$check_name: $row"
    if {$worst < 0} {
        fail [format "%s at %s: worst hold slack %.1f ps, %d endpoints below 0 (from %s to %s)" $class $corner \
            $worst $violators [get_full_name [get_property [lindex $paths 0] startpoint]] \
            [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
}
set row [format "%s,%s,all,,,%d,%.1f um2 of %.1f um2 of standard cells (%.2f%%)" $corner $mode \
    [llength $hold_buffers] $buffer_area $cell_area [expr {100 * $share}]]
puts $table $row
close $table
puts "$check_name: $row"
if {$share > $::env(HOLD_BUFFER_SHARE_MAX)} {
    fail [format "hold buffers are %.2f%% of standard-cell area, over %.0f%%" [expr {100 * $share}] \
        [expr {100 * $::env(HOLD_BUFFER_SHARE_MAX)}]]
}
finish
