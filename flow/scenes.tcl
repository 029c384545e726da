# Timing scenes after placement

# Read the typical and fast cells beside the slow ones. The SRAM has a single view, which serves every corner.
foreach lib [concat $::env(TYPICAL_LIBS) $::env(FAST_LIBS)] {
    if {$lib ni $::env(LAYOUT_LIBS)} {
        read_liberty $lib
    }
}

# Read a mode's constraints with the kit's wire values. The clock wires are estimated on M5, which carries
# the trunks.
proc read_mode {mode sdc} {
    read_sdc -mode $mode $sdc
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Add the scenes of a mode, one for each corner named: ss, tt or ff.
proc define_scenes {mode corners} {
    set libraries [dict create ss $::env(LAYOUT_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)]
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    }
}

# Read a mode's constraints again once the tree is built, so that the clocks are propagated and the port
# budgets count from the registers' mean arrival.
proc reread_mode {mode sdc} {
    set ::clock_tree_built 1
    read_sdc -mode $mode $sdc
}

# Report worst setup and hold slack of every scene.
proc report_scenes {stage} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "%s %-9s setup %9.2f tns %10.2f hold %8.2f tns %9.2f" $stage $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }
}

# Write insertion delay and skew of every clock at every scene to a file.
proc report_trees {file} {
    set out [open $file w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $out "clock trees at $name"
        with_output_to_variable text {
            report_clock_latency -scenes $name -include_internal_latency -digits 1
            report_clock_skew -scenes $name -digits 1
            report_clock_skew -hold -scenes $name -digits 1
        }
        puts $out $text
    }
    close $out
}

# Print the mean register clock arrival of each clock at a scene.
proc report_arrivals {stage scene clocks} {
    foreach clock $clocks {
        puts [format "%s %s mean arrival of %s %.1f" $stage $scene $clock [mean_clock_arrival $clock $scene]]
    }
}

# Names of every instance, to find what a repair adds.
proc instance_names {} {
    lmap inst [[ord::get_db_block] getInsts] { $inst getName }
}

# Instances that are not in a list of names taken before.
proc new_instances {before} {
    set known [dict create]
    foreach name $before {
        dict set known $name 1
    }
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $known [$inst getName]]} {
            lappend added $inst
        }
    }
    return $added
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}

# Area of the standard cells, without taps, fill and macros.
proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [cell_area $inst]}]
    }
    return $area
}

# Print the count and area of the buffers that a repair added, and their share of standard-cell area.
proc report_buffers {label insts standard_area} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [cell_area $inst]}]
    }
    puts [format "%s buffers %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" $label [llength $insts] $area \
        [expr {100.0 * $area / $standard_area}] $standard_area]
}

# Channels between the pin edges of each SRAM pair, in database units: from the mirrored SRAM on the left to
# the nearest SRAM on its right, over the SRAMs' height.
proc sram_channels {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set channels {}
    foreach left $macros {
        if {[$left getOrient] ne "MY"} continue
        set left_box [$left getBBox]
        set right_x ""
        foreach right $macros {
            set x [[$right getBBox] xMin]
            if {$x >= [$left_box xMax] && ($right_x eq "" || $x < $right_x)} {
                set right_x $x
            }
        }
        if {$right_x eq ""} {
            error "[$left getName] has no SRAM on its right"
        }
        lappend channels [list [$left_box xMax] [$left_box yMin] $right_x [$left_box yMax]]
    }
    return $channels
}

# The channels grown by one row height at the top and bottom. The SRAM's height is no whole number of rows,
# so the row at its top edge reaches 0.03 um into the channel, and a cell in that row counts as in the
# channel.
proc channel_rows {} {
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    lmap channel [sram_channels] {
        lassign $channel left bottom right top
        list $left [expr {$bottom - $height}] $right [expr {$top + $height}]
    }
}

# Read a mode with the tree built. Its scenes must exist before the port budgets can find the registers'
# mean arrival, so its constraints are read once more after them.
proc load_mode {mode sdc corners} {
    set ::clock_tree_built 1
    read_mode $mode $sdc
    define_scenes $mode $corners
    read_sdc -mode $mode $sdc
}

# Hold buffers inside the SRAM channels whose output reaches scan inputs alone (scan flop SI pins and lockup
# latch inputs), through buffers and inverters.
proc channel_scan_buffers {} {
    set channels [channel_rows]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach channel $channels {
            lassign $channel left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set inside 1
            }
        }
        if {!$inside} continue
        set scan_only 1
        set cells [list $inst]
        while {[llength $cells] && $scan_only} {
            set cell [lindex $cells 0]
            set cells [lrange $cells 1 end]
            foreach pin [$cell getITerms] {
                if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
                foreach load [[$pin getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_inst [$load getInst]
                    if {[regexp {^(BUF|INV|HB)} [[$load_inst getMaster] getName]]} {
                        lappend cells $load_inst
                    } elseif {[[$load getMTerm] getName] ne "SI" && ![string match scan_lockup_* [$load_inst getName]]} {
                        set scan_only 0
                    }
                }
            }
        }
        if {$scan_only} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Repair hold to a margin, with the hold cells let through for this repair alone.
proc repair_hold {margin} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $margin {*}$::env(HOLD_REPAIR_OPTIONS)
    set_dont_use $::env(HOLD_CELLS)
}

# Repair shift-mode hold with the SRAM channels blocked, and return the buffers added. The channels keep
# their room for the SRAM pins' own hold buffers. Every placed cell is held in place meanwhile, so that only
# the new buffers are legalized and the channel registers stay where they are.
# Functional mode times the scan inputs too, so functional hold repair, which must reach the SRAM pins in
# the channels, also buffers scan-input paths there. Those buffers are taken out first, and this repair
# puts their paths right again outside the channels.
proc repair_shift_hold {margin} {
    set block [ord::get_db_block]
    set scan_buffers [channel_scan_buffers]
    puts "[llength $scan_buffers] hold buffers on scan-input paths in the SRAM channels taken out"
    if {[llength $scan_buffers]} {
        remove_buffers [get_cells $scan_buffers]
    }

    # move the buffers that stay above the SRAM row
    # remove_buffers keeps a buffer that a port drives (RSZ-0097), and a scan input pin can face a channel. Such
    # a buffer moves to the row above its channel, where the scan input's wire runs anyway, and the detailed
    # placement below legalizes it there.
    set moved {}
    foreach name [channel_scan_buffers] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        foreach channel [channel_rows] {
            lassign $channel left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                $inst setLocation $x $top
                lappend moved $inst
                puts "hold buffer $name driven by a port moved out of its SRAM channel"
            }
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    set blockages {}
    foreach box [channel_rows] {
        lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    set before [instance_names]
    repair_hold $margin
    detailed_placement
    set added [new_instances $before]
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    return $added
}

# Print every hold buffer in the design, by the name that hold repair gives them, against standard-cell area.
proc report_hold_buffers {stage} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr count
            set area [expr {$area + [cell_area $inst]}]
        }
    }
    set standard_area [standard_cell_area]
    puts [format "%s hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" $stage $count $area \
        [expr {100.0 * $area / $standard_area}] $standard_area]
}

# Extract the routed wires with the kit's rules into a SPEF file. The technology LEF gives the cuts no
# resistance, so they get the platform's figures first, as sign-off's extraction does.
proc extract_spef {spef} {
    foreach {layer ohms} $::env(VIA_RESISTANCE) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
}

# Extract the routed wires and give them to the timer at every scene.
proc extract_wires {spef} {
    extract_spef $spef
    read_spef $spef
}

# Repair the nets of the scan control ports. Both modes hold these ports by case analysis, so the timer gives
# their nets no slew and the repair passes them by, while sign-off still holds them to the slew limit. The
# case analysis is lifted for this one repair.
proc repair_scan_controls {} {
    set ports [get_ports $::env(SCAN_CONTROL_PORTS)]
    unset_case_analysis $ports
    repair_design
    set_case_analysis 0 $ports
}
