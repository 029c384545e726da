# Floorplan

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(STAGE_IN)
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# cell area with scan flops
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "cells %.1f um2 with scan flops, SRAMs %.1f um2 in %d macros" $cell_area $macro_area [llength $macros]]

# core outline
# The outline was derived at the RTL freeze, from the frozen netlist at the starting utilization, and has
# stayed since. A later netlist fills it to a little more or less.
set site_width 0.054
set row_height 0.270
set rows $::env(CORE_ROWS)
set sites $::env(CORE_SITES)
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set margin $::env(CORE_MARGIN)
set die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / 1000.0}]
set core_ly [expr {[$core yMin] / 1000.0}]
set core_ux [expr {[$core xMax] / 1000.0}]
set core_uy [expr {[$core yMax] / 1000.0}]
puts [format "core %.3f x %.3f um, %d rows of %d sites, utilization %.1f%%" $core_width $core_height $rows $sites \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAM order
# The row holds SRAM_PAIRS from west to east. Frame buffer banks sort by their pair and bank numbers and fill
# the frame pairs in turn; the two context banks make the context pair.
set context {}
set frame {}
foreach inst $macros {
    set name [$inst getName]
    if {[string match $::env(CONTEXT_BANKS) $name]} {
        lappend context $name
    } else {
        lappend frame $name
    }
}
set context [lsort -dictionary $context]
set frame [lsort -dictionary $frame]
set pairs $::env(SRAM_PAIRS)
set wanted [dict create frame 0 context 0]
foreach group $pairs {
    if {![dict exists $wanted $group]} {
        error "SRAM_PAIRS names $group, neither frame nor context"
    }
    dict incr wanted $group 2
}
if {[llength $context] != [dict get $wanted context] || [llength $frame] != [dict get $wanted frame]} {
    error "expected [dict get $wanted context] context banks and [dict get $wanted frame] frame buffer banks,\
        found [llength $context] and [llength $frame]"
}
set order {}
foreach group $pairs {
    lappend order {*}[lrange [set $group] 0 1]
    set $group [lrange [set $group] 2 end]
}

# SRAM pairs along the south edge
# The left SRAM of each pair is mirrored so that both pin edges face the channel between them. The outer pairs
# sit on the core's corners and the gaps between pairs are equal. SRAM_CHANNEL gives one channel for every
# pair or one for each.
set channels $::env(SRAM_CHANNEL)
if {[llength $channels] == 1} {
    set channels [lrepeat [llength $pairs] $channels]
}
if {[llength $channels] != [llength $pairs]} {
    error "SRAM_CHANNEL gives [llength $channels] channels for [llength $pairs] pairs"
}
proc sram_width {name} {
    expr {[[[[ord::get_db_block] findInst $name] getMaster] getWidth] / 1000.0}
}
set pair_widths {}
set row_width 0.0
for {set pair 0} {$pair < [llength $pairs]} {incr pair} {
    set width [expr {[sram_width [lindex $order [expr {2 * $pair}]]] + [lindex $channels $pair] + \
        [sram_width [lindex $order [expr {2 * $pair + 1}]]]}]
    lappend pair_widths $width
    set row_width [expr {$row_width + $width}]
}
set gaps [expr {[llength $pairs] - 1}]
set gap [expr {($core_width - $row_width - $gaps * $site_width) / $gaps}]
if {$gap < 0} {
    error "the core is too narrow for [llength $pairs] SRAM pairs"
}
set pair_x {}
set offset 0.0
for {set pair 0} {$pair < [llength $pairs]} {incr pair} {
    set left [lindex $order [expr {2 * $pair}]]
    set right [lindex $order [expr {2 * $pair + 1}]]
    set x [expr {$core_lx + floor(($offset + $pair * $gap) / $site_width) * $site_width}]
    set right_x [expr {$core_lx + ceil(($x - $core_lx + [sram_width $left] + [lindex $channels $pair]) / $site_width) * $site_width}]
    lappend pair_x $x
    place_macro -macro_name $left -location [list $x $core_ly] -orientation MY
    place_macro -macro_name $right -location [list $right_x $core_ly] -orientation R0
    puts [format "pair %d at x %.3f: %s (MY), %s (R0) at x %.3f" $pair $x $left $right $right_x]
    set offset [expr {$offset + [lindex $pair_widths $pair]}]
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# taps and row cuts around the SRAMs
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x -halo_width_y $halo_y

# pins by interface
# Each port goes to the edge of its interface, found by its name. A port that no rule names stops the run.
set pin_rules {
    left   {rx0_* rx1_*}
    right  {wc_*}
    top    {evt_*}
    ring   {ring_* fc_rst_n fc2_rst_n ring_rst_n}
    scan   {scan_*}
    clocks {fc_clk fc_clk2}
}
set groups [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set found ""
    foreach {group patterns} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found $group
                break
            }
        }
        if {$found ne ""} break
    }
    if {$found eq ""} {
        error "port $name matches no pin rule"
    }
    dict lappend groups $found $name
}

# pins of a frozen plan
# A derivative takes the pins of the level it replaces from a plan written from that level's floorplan, since
# the placer's pins follow the netlist as well as the rules.
if {$::env(PIN_PLAN) ne ""} {
    set planned {}
    set plan [open $::env(PIN_PLAN)]
    while {[gets $plan line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "$::env(PIN_PLAN) has a pin $name that the netlist lacks"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        lappend planned $name
    }
    close $plan
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ni $planned} {
            error "port [$bterm getName] is not in $::env(PIN_PLAN)"
        }
    }
    puts "placed [llength $planned] pins from $::env(PIN_PLAN)"
} else {
    # Put both functional clocks side by side at the north centre, so that their trees start from one point.
    set die [$block getDieArea]
    set die_ux [expr {[$die xMax] / 1000.0}]
    set die_uy [expr {[$die yMax] / 1000.0}]
    set centre [expr {round($die_ux / 2.0 / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name fc_clk -layer M5 -location [list [expr {$centre - 0.480}] $die_uy] -force_to_die_boundary
    place_pin -pin_name fc_clk2 -layer M5 -location [list [expr {$centre + 0.480}] $die_uy] -force_to_die_boundary

    # Keep the west and east pins beside the north band, above the SRAM row and its halo, so that no pin faces
    # an SRAM that blocks M1 to M4.
    set sram_height [tcl::mathfunc::max {*}[lmap inst $macros {expr {[[$inst getMaster] getHeight] / 1000.0}}]]
    set band_ly [expr {$core_ly + $sram_height + $halo_y}]

    # Put the ring, its clock and the resets into the first gap between SRAM pairs at the west end of the south
    # edge, and the scan ports into the last gap at the east end.
    set last [expr {[llength $pairs] - 1}]
    set first_gap_lx [expr {[lindex $pair_x 0] + [lindex $pair_widths 0] + $halo_x}]
    set first_gap_ux [expr {[lindex $pair_x 1] - $halo_x}]
    set last_gap_lx [expr {[lindex $pair_x $last-1] + [lindex $pair_widths $last-1] + $halo_x}]
    set last_gap_ux [expr {[lindex $pair_x $last] - $halo_x}]
    set_io_pin_constraint -pin_names [dict get $groups left] -region [format "left:%.3f-%.3f" $band_ly $die_uy]
    set_io_pin_constraint -pin_names [dict get $groups right] -region [format "right:%.3f-%.3f" $band_ly $die_uy]
    set_io_pin_constraint -pin_names [dict get $groups top] -region top:*
    set_io_pin_constraint -pin_names [dict get $groups ring] -region [format "bottom:%.3f-%.3f" $first_gap_lx $first_gap_ux]
    set_io_pin_constraint -pin_names [dict get $groups scan] -region [format "bottom:%.3f-%.3f" $last_gap_lx $last_gap_ux]
    place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
}

# layers
set_layers

save_stage floorplan
