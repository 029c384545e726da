# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc pass {text} {
    puts "pass $text"
}

proc um {dbu} {
    expr {$dbu / 1000.0}
}

# outline
# The die must be the level's own outline, its rows and sites inside the margin, and the rectangle that the
# level's slot makes 2:1 (its core, or its die) must be 2:1 west to east.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set margin $::env(CORE_MARGIN)
set want_width [expr {$::env(CORE_SITES) * 0.054 + 2 * $margin}]
set want_height [expr {$::env(CORE_ROWS) * 0.270 + 2 * $margin}]
if {abs($die_width - $want_width) > 0.0005 || abs($die_height - $want_height) > 0.0005} {
    fail [format "outline: die %.3f x %.3f um, the level's outline is %.3f x %.3f um" $die_width $die_height \
        $want_width $want_height]
} else {
    pass [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, as the level sets" $die_width $die_height \
        $core_width $core_height]
}
if {$::env(OUTLINE_SHAPE) eq "die"} {
    set shape_width $die_width
    set shape_height $die_height
} else {
    set shape_width $core_width
    set shape_height $core_height
}
set aspect [expr {$shape_width / $shape_height}]
if {abs($aspect - 2.0) > 0.02} {
    fail [format "outline: %s %.1f x %.1f um is %.3f:1, not 2:1 west to east" $::env(OUTLINE_SHAPE) $shape_width \
        $shape_height $aspect]
} else {
    pass [format "outline: %s %.1f x %.1f um, %.3f:1 west to east" $::env(OUTLINE_SHAPE) $shape_width $shape_height $aspect]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set least $::env(CORE_UTILIZATION)
set most $::env(PLACED_UTILIZATION_MAX)
if {$utilization < $least - 0.005 || $utilization > $most} {
    fail [format "utilization %.1f%% lies outside %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $most}]]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
}

# SRAM row
# SRAM_PAIRS names the group of each pair from west to east, and SRAM_CHANNEL gives one channel for every pair
# or one for each.
set pairs $::env(SRAM_PAIRS)
set channels $::env(SRAM_CHANNEL)
if {[llength $channels] == 1} {
    set channels [lrepeat [llength $pairs] $channels]
}
set expected_count [expr {2 * [llength $pairs]}]
if {[llength $macros] != $expected_count} {
    fail "SRAMs: [llength $macros] found, $expected_count expected"
}
set context {}
set frame {}
foreach inst $macros {
    if {[string match $::env(CONTEXT_BANKS) [$inst getName]]} {
        lappend context [$inst getName]
    } else {
        lappend frame [$inst getName]
    }
}
set frame [lsort -dictionary $frame]
set context [lsort -dictionary $context]
set expected {}
set frame_bank 0
set row {}
foreach group $pairs {
    lappend expected {*}[lrange [set $group] 0 1]
    set $group [lrange [set $group] 2 end]
    if {$group eq "frame"} {
        lappend row "frame buffer banks $frame_bank and [expr {$frame_bank + 1}]"
        incr frame_bank 2
    } else {
        lappend row "context banks"
    }
}
set by_x [lmap inst [lsort -integer -index 0 [lmap inst $macros {list [lindex [$inst getLocation] 0] $inst}]] {lindex $inst 1}]
set found [lmap inst $by_x {$inst getName}]
if {$found ne $expected} {
    fail "SRAM order west to east is $found, expected $expected"
} else {
    pass "SRAM order west to east: [join $row {, }]"
}
set index 0
foreach inst $by_x {
    set want [expr {$index % 2 ? "R0" : "MY"}]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $want} {
        fail "[$inst getName] is [$inst getOrient], expected $want"
    }
    if {[$box yMin] != [$core yMin]} {
        fail "[$inst getName] is not on the south edge of the core"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {$index % 2} {
        set western [[lindex $by_x [expr {$index - 1}]] getBBox]
        set channel [um [expr {[$box xMin] - [$western xMax]}]]
        set wanted [lindex $channels [expr {$index / 2}]]
        if {$wanted eq "" || $channel < $wanted || $channel > $wanted + 0.2} {
            fail [format "channel of pair %d is %.3f um, expected %s um" [expr {$index / 2}] $channel $wanted]
        }
    } elseif {$index > 0} {
        set previous [[lindex $by_x [expr {$index - 1}]] getBBox]
        if {[$box xMin] < [$previous xMax]} {
            fail "[$inst getName] overlaps its western neighbour"
        }
    }
    incr index
}
pass "SRAM orientations, south edge and channels checked"

# halos
set halo_x [expr {int($::env(MACRO_HALO_X) * 1000) - 1}]
set halo_y [expr {int($::env(MACRO_HALO_Y) * 1000) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
                [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            if {$intruders < 5} {
                puts "  [$inst getName] lies within the halo of [$macro getName]"
            }
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells lie within the SRAM halos"
} else {
    pass "no cell within the SRAM halos ($::env(MACRO_HALO_X) um beside, $::env(MACRO_HALO_Y) um above)"
}

# pins
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
proc edge_of {bterm} {
    global die_lx die_ly die_ux die_uy
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
        return none
    }
    if {[$box xMin] == $die_lx} { return west }
    if {[$box xMax] == $die_ux} { return east }
    if {[$box yMax] == $die_uy} { return north }
    if {[$box yMin] == $die_ly} { return south }
    return inside
}
set pin_rules {
    west  {rx0_* rx1_*}
    east  {wc_*}
    north {evt_* fc_clk fc_clk2}
    south {ring_* fc_rst_n fc2_rst_n ring_rst_n scan_*}
}
# West and east pins stand beside the north band, above the SRAMs and their halo.
set band_ly 0
foreach macro $macros {
    set band_ly [expr {max($band_ly, [[$macro getBBox] yMax] + $halo_y)}]
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {edge patterns} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $edge
                break
            }
        }
        if {$want ne ""} break
    }
    set edge [edge_of $bterm]
    if {$edge in {west east} && [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin] < $band_ly} {
        fail "pin $name on the $edge edge faces the SRAM row"
        incr misplaced
    }
    if {$want eq ""} {
        fail "pin $name matches no edge rule"
        incr misplaced
    } elseif {$edge ne $want} {
        fail "pin $name is on the $edge edge, expected $want"
        incr misplaced
    }
}
if {!$misplaced} {
    pass "every pin on the edge of its prefix"
}
set centre [expr {($die_lx + $die_ux) / 2}]
set clock_x {}
foreach name {fc_clk fc_clk2} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    lappend clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set spread [um [expr {abs([lindex $clock_x 0] - [lindex $clock_x 1])}]]
set offset [um [expr {abs(([lindex $clock_x 0] + [lindex $clock_x 1]) / 2 - $centre)}]]
if {$spread > 2.0 || $offset > 5.0} {
    fail [format "fc_clk and fc_clk2 stand %.2f um apart and %.2f um off the north centre" $spread $offset]
} else {
    pass [format "fc_clk and fc_clk2 side by side (%.2f um apart) at the north centre" $spread]
}

# scan chains
# Follow each chain from its scan input through scan flops, lockup latches and any buffers or inverters on
# the way, to its scan output.
proc next_in_chain {net port {depth 0}} {
    foreach out [$net getBTerms] {
        if {[$out getName] eq $port} {
            return port
        }
    }
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set cell [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $cell])} {
            return $iterm
        }
        if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $cell]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {$depth < 20} {
        foreach buffer $buffers {
            set out [[$buffer findITerm Y] getNet]
            if {$out eq "NULL"} continue
            set found [next_in_chain $out $port [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set chain_lengths {}
set chain_cells {}
set in_chain [dict create]
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$index\] is missing or unconnected"
        lappend chain_lengths 0
        continue
    }
    set net [$bterm getNet]
    set flops 0
    set cells {}
    set ended ""
    while {$ended eq ""} {
        set next [next_in_chain $net "scan_out\[$index\]"]
        if {$next eq "port"} {
            set ended yes
            break
        }
        if {$next eq ""} {
            set ended "broken at net [$net getName]"
            break
        }
        set inst [$next getInst]
        set cell [[$inst getMaster] getName]
        if {[dict exists $in_chain [$inst getName]]} {
            set ended "looped at [$inst getName]"
            break
        }
        dict set in_chain [$inst getName] $index
        lappend cells $inst
        if {[string match SDF* $cell]} {
            incr flops
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            set ended "broken at [$inst getName]"
        }
    }
    if {$ended ne "yes"} {
        fail "chain $index does not reach scan_out\[$index\]: $ended after $flops flops"
    }
    lappend chain_lengths $flops
    lappend chain_cells $cells
}
set scan_flops 0
set outside {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
        if {![dict exists $in_chain [$inst getName]]} {
            lappend outside [$inst getName]
        }
    }
}
if {[llength $outside]} {
    fail "[llength $outside] scan flops are in no chain, such as [lrange $outside 0 4]"
}
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
if {[llength $chain_lengths] != $::env(SCAN_CHAINS) || $shortest == 0 || $longest - $shortest > 1} {
    fail "scan chains of [join $chain_lengths {, }] flops are not balanced"
} else {
    pass "[llength $chain_lengths] scan chains of $shortest to $longest flops hold all $scan_flops scan flops"
}

# Name the clock mux at the root of a clock net, up through buffers, inverters and clock gates.
set roots [dict create]
proc clock_root {net} {
    global roots
    set name [$net getName]
    if {![dict exists $roots $name]} {
        set root $name
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set root [$inst getName]
            if {[string match $::env(CLOCK_MUX_CELLS) $root]} break
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
        }
        dict set roots $name $root
    }
    dict get $roots $name
}

# A flop whose D comes through buffers from a register on another tree is a synchronizer's first stage.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return [expr {[clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# lockup latches and chain ends
# A chain may change clock tree only through a lockup latch, and a latch stands only at such a change. The
# flop before a latch or a scan output must not be a synchronizer's first stage.
set misplaced 0
set index 0
foreach cells $chain_cells {
    set flops [lsearch -all -inline -glob [lmap inst $cells {list [[$inst getMaster] getName] $inst}] SDF*]
    set ends {}
    if {[llength $flops]} {
        lappend ends [lindex $flops end 1]
    }
    set previous ""
    set latch ""
    foreach inst $cells {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            if {$previous eq "" || $latch ne ""} {
                fail "lockup latch [$inst getName] in chain $index follows no scan flop"
                incr misplaced
            } else {
                lappend ends $previous
            }
            set latch $inst
            continue
        }
        if {$previous ne ""} {
            set changes [expr {[clock_root [[$previous findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}]
            if {$changes && $latch eq ""} {
                fail "chain $index changes clock tree from [$previous getName] to [$inst getName] without a lockup latch"
                incr misplaced
            } elseif {!$changes && $latch ne ""} {
                fail "lockup latch [$latch getName] in chain $index stands within one clock tree"
                incr misplaced
            }
        }
        set previous $inst
        set latch ""
    }
    if {$latch ne ""} {
        fail "lockup latch [$latch getName] ends chain $index"
        incr misplaced
    }
    foreach inst $ends {
        if {[first_stage $inst]} {
            fail "chain $index ends a run on [$inst getName], a synchronizer's first stage"
            incr misplaced
        }
    }
    incr index
}
if {!$misplaced} {
    pass "lockup latches only at changes of clock tree, and no run ends on a synchronizer's first stage"
}

# spare cells
# Spares stand fixed in the north band and the gaps between SRAM pairs, never in a channel, with every input
# on a tie net and every output open, and their clusters reach every register there.
set spares {}
set clusters [dict create]
set channels {}
for {set pair 0} {$pair < [llength $by_x] / 2} {incr pair} {
    set west [[lindex $by_x [expr {2 * $pair}]] getBBox]
    set east [[lindex $by_x [expr {2 * $pair + 1}]] getBBox]
    lappend channels [list [$west xMax] [$east xMin] [expr {[$west yMax] + $halo_y}]]
}
set misplaced 0
set wired 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> cluster]} continue
    lappend spares $inst
    set box [$inst getBBox]
    dict lappend clusters $cluster $box
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "spare [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    foreach channel $channels {
        lassign $channel lx ux uy
        if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMin] < $uy} {
            if {$misplaced < 5} {
                puts "  spare [$inst getName] stands in the channel at x [um $lx] to [um $ux] um"
            }
            incr misplaced
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] ? $net ne "NULL" : ($net eq "NULL" || ![string match tie_spare_* [$net getName]])} {
            if {$wired < 5} {
                puts "  spare pin [$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
            incr wired
        }
    }
}
if {![llength $spares]} {
    fail "no spare cells"
} elseif {$misplaced || $wired} {
    fail "$misplaced spare cells stand in SRAM channels, and $wired spare pins are not as placed"
} else {
    pass "[llength $spares] spare cells in [dict size $clusters] clusters, none in a channel, inputs tied and outputs open"
}

# Every register in the north band or a gap must lie within the reach of a cluster's centre.
set centres [dict values [dict map {cluster boxes} $clusters {
    set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
}]]
set farthest 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_channel 0
    foreach channel $channels {
        lassign $channel lx ux uy
        if {$x > $lx && $x < $ux && $y < $band_ly} {
            set in_channel 1
        }
    }
    if {$in_channel || ![llength $centres]} continue
    set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
        lassign $centre centre_x centre_y
        expr {hypot($x - $centre_x, $y - $centre_y)}
    }]]
    if {$nearest > $farthest} {
        set farthest $nearest
        set far_flop [$inst getName]
    }
}
# The clusters are placed for the registers of the placed design. Repairs after the clock tree may move a
# register by a few sites, so on a later stage the reach is reported and judged only on the placed design.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "placed"} {
    puts [format "note spare reach %.1f um (limit %s um) is judged on the placed design, not on the %s stage" \
        [um $farthest] $::env(SPARE_REACH) $::env(CHECK_STAGE)]
} elseif {[um $farthest] > $::env(SPARE_REACH)} {
    fail [format "register %s is %.1f um from the nearest spare cluster, over %s um" $far_flop [um $farthest] $::env(SPARE_REACH)]
} else {
    pass [format "every register outside the channels within %.1f um of a spare cluster (limit %s um)" [um $farthest] $::env(SPARE_REACH)]
}

# routing layers
set signal_top [lindex [split $::env(SIGNAL_LAYERS) -] 1]
set clock_top [lindex [split $::env(CLOCK_LAYERS) -] 1]
if {$signal_top ne "M7" || $clock_top ne "M7"} {
    fail "signals and clocks are routed up to $signal_top and $clock_top, not M7"
} else {
    pass "signals and clocks are routed up to M7"
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                dict set supply_layers [$layer getName] 1
            }
        }
    }
}
foreach layer {M8 M9} {
    if {![dict exists $supply_layers $layer]} {
        fail "the supply grid has no straps on $layer"
    }
}
pass "supply layers: [lsort [dict keys $supply_layers]]"

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"
