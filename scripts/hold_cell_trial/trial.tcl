# Hold cell trial set-up

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(HOLD_TRIAL_DIR)/markers.tcl
open_stage $::env(STAGE_IN)
set_layers
set block [ord::get_db_block]
set reports $::env(STAGE_OUT)
set trial_start [clock milliseconds]

proc cell_names {patterns} {
    lsort -unique [lmap cell [get_lib_cells -quiet $patterns] { get_property $cell name }]
}

# Bar cells by the proposed list, which must bar all that the flow's own list bars except the lifted masters.
set barred_now [cell_names $::env(LAYOUT_DONT_USE)]
set barred_proposed [cell_names $::env(HOLD_TRIAL_DONT_USE)]
set lifted [cell_names $::env(HOLD_TRIAL_LIFT)]
set freed [lmap name $barred_now { if {$name in $barred_proposed} continue; set name }]
set added [lmap name $barred_proposed { if {$name in $barred_now} continue; set name }]
if {$freed ne $lifted || [llength $added]} {
    error "the proposed list frees {$freed} and adds {$added}, expected to free {$lifted} alone"
}
set_dont_use $::env(HOLD_TRIAL_DONT_USE)
foreach name $barred_proposed {
    if {![get_property [lindex [get_lib_cells $name] 0] dont_use]} {
        error "$name is not barred"
    }
}
foreach name $lifted {
    if {[get_property [lindex [get_lib_cells $name] 0] dont_use]} {
        error "$name is still barred"
    }
}
puts "hold cell trial: the proposed list bars [llength $barred_proposed] cells and lets $lifted through"

proc microns {dbu} {
    expr {$dbu / 1000.0}
}

proc dbu {microns} {
    expr {round($microns * 1000)}
}

proc pin_xy {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Signal and clock nets with two or more pins and no wire.
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

proc total_wire {} {
    set length 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    return $length
}

# A signal net that hold repair could buffer, driven by a cell or a port and not by a tie cell.
proc repairable {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        return 0
    }
    set driven 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
                return 0
            }
            set driven 1
        }
    }
    expr {$driven || [llength [$net getBTerms]] > 0}
}

# Data and scan inputs of the design's flops nearest to a point, spare flops left out.
proc flop_pins_near {x y count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getName] ni {D SI} || ![repairable [$pin getNet]]} continue
            lassign [pin_xy $pin] pin_x pin_y
            lappend found [list [expr {hypot($pin_x - $x, $pin_y - $y)}] $pin]
        }
    }
    lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

# Put a chain of hold cells before one load pin, the first master next to the pin, at a given place.
proc buffer_pin {pin masters x y prefix} {
    set added {}
    set sta_pin [sta::db_to_sta_pin $pin]
    foreach master $masters {
        set cell [insert_buffer -buffer_cell $master -load_pins [list $sta_pin] \
            -location [list [microns $x] [microns $y]] -buffer_name $prefix -net_name ${prefix}_net]
        lappend added [sta::sta_to_db_inst $cell]
    }
    return $added
}

# Hold every placed cell, as the ECO stage does, and give back what was held.
proc hold_placed {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    return $held
}

proc release_placed {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Share of an area that cells cover.
proc filled {x_min y_min x_max y_max} {
    set covered 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        set width [expr {min([$box xMax], $x_max) - max([$box xMin], $x_min)}]
        set height [expr {min([$box yMax], $y_max) - max([$box yMin], $y_min)}]
        if {$width > 0 && $height > 0} {
            set covered [expr {$covered + double($width) * $height}]
        }
    }
    expr {$covered / (double($x_max - $x_min) * ($y_max - $y_min))}
}

# Print where the added cells ended: their extent, how far they moved, how many touch another added cell
# and how many stand in the SRAM channels.
proc report_cells {label cells targets} {
    set edges [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        dict set edges [$box yMin],[$box xMin] 1
    }
    set channels [channel_rows]
    set abutted 0
    set in_channel 0
    set moved_sum 0.0
    set moved_max 0.0
    lassign {} x_min y_min x_max y_max
    foreach inst $cells target $targets {
        set box [$inst getBBox]
        if {[dict exists $edges [$box yMin],[$box xMax]]} {
            incr abutted
        }
        lassign $target x y
        set moved [expr {hypot([$box xMin] - $x, [$box yMin] - $y) / 1000.0}]
        set moved_sum [expr {$moved_sum + $moved}]
        set moved_max [expr {max($moved_max, $moved)}]
        if {$x_min eq "" || [$box xMin] < $x_min} { set x_min [$box xMin] }
        if {$y_min eq "" || [$box yMin] < $y_min} { set y_min [$box yMin] }
        if {$x_max eq "" || [$box xMax] > $x_max} { set x_max [$box xMax] }
        if {$y_max eq "" || [$box yMax] > $y_max} { set y_max [$box yMax] }
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach channel $channels {
            lassign $channel left bottom right top
            if {$centre_x >= $left && $centre_x <= $right && $centre_y >= $bottom && $centre_y <= $top} {
                incr in_channel
                break
            }
        }
    }
    set count [llength $cells]
    puts [format "hold cell trial: %s %d cells within x %.2f to %.2f and y %.2f to %.2f, %.0f%% of that area filled, moved %.2f um mean %.2f um most, %d abut another added cell on the right, %d in SRAM channels" \
        $label $count [microns $x_min] [microns $x_max] [microns $y_min] [microns $y_max] \
        [expr {100.0 * [filled $x_min $y_min $x_max $y_max]}] [expr {$count ? $moved_sum / $count : 0}] $moved_max \
        $abutted $in_channel]
}

# Route the changed nets as the flow does, then check the placement and the markers, report, and save.
# The incremental session must have been opened before the edits.
proc finish_part {part} {
    global reports
    set failures {}

    # check the placement
    if {[catch {check_placement -verbose -report_file_name $reports/placement_$part.rpt} message]} {
        lappend failures "placement: $message"
    }

    # find access to every pin
    if {[catch {pin_access} message]} {
        lappend failures "pin access: $message"
    }

    # route the nets that the edits changed
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    set start [clock milliseconds]
    global_route -end_incremental -congestion_report_file $reports/congestion_$part.rpt
    set global_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set start [clock milliseconds]
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/drc_$part.rpt -verbose 1
    set detail_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set wire_after [total_wire]
    set unrouted [unrouted_nets]
    if {$unrouted > 0} {
        lappend failures "$unrouted nets without wire"
    }

    # check the antennas
    set antennas [check_antennas -report_file $reports/antenna_$part.rpt]
    if {$antennas > 0} {
        lappend failures "$antennas antenna violations"
    }

    # read the markers
    if {[catch {count_markers $reports/drc_$part.rpt} markers]} {
        lappend failures $markers
        set markers unread
    } elseif {$markers > 0} {
        lappend failures "$markers router markers in $reports/drc_$part.rpt"
    }
    puts [format "hold cell trial: %s markers %s, %d nets unrouted, %d antenna violations, wire %.1f um at the start and %.1f um routed (%+.1f um), global route %.1f s, detailed route %.1f s" \
        $part $markers $unrouted $antennas [microns $::wire_start] [microns $wire_after] \
        [microns [expr {$wire_after - $::wire_start}]] $global_seconds $detail_seconds]

    # save the routed result
    write_db $reports/$part.odb
    write_def $reports/$part.def
    puts [format "hold cell trial: %s session %.1f s" $part [expr {([clock milliseconds] - $::trial_start) / 1000.0}]]
    if {[llength $failures]} {
        foreach failure $failures {
            puts "hold cell trial: $part FAIL $failure"
        }
        exit 1
    }
    puts "hold cell trial: $part PASS"
}

# Add chains of hold cells on the flop inputs nearest a point, and legalize them with every other cell held.
proc add_near {label x y masters count} {
    set added {}
    set targets {}
    set chain [llength $masters]
    set pins [flop_pins_near [dbu $x] [dbu $y] [expr {($count + $chain - 1) / $chain}]]
    foreach pin $pins {
        foreach inst [buffer_pin $pin $masters [dbu $x] [dbu $y] hold_trial_$label] {
            lappend added $inst
            lappend targets [list [dbu $x] [dbu $y]]
        }
    }
    puts "hold cell trial: $label [llength $added] cells on [llength $pins] flop inputs near x $x y $y"
    list $added $targets
}

# Input pins of the two SRAMs beside one channel, the clock left out, and the box of the channel.
proc channel_pins {index} {
    set channel [lindex [sram_channels] $index]
    if {$channel eq ""} {
        error "no SRAM channel $index"
    }
    lassign $channel left bottom right top
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] != $left && [$box xMin] != $right} continue
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq $::env(SRAM_CLOCK_PIN)} continue
            if {![repairable [$pin getNet]]} continue
            lappend pins $pin
        }
    }
    list $pins $channel
}

# measure the wire at the start
set wire_start [total_wire]
puts [format "hold cell trial: %.1f um of wire and %d unrouted nets at the start" [microns $wire_start] [unrouted_nets]]
