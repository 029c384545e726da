# Metal-only ECO on a routed layout

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/metal_eco_patch.tcl
open_stage $::env(STAGE_IN)
set_layers
stage_hook metal_eco
set block [ord::get_db_block]
set reports $::env(STAGE_OUT)

# read the patch
# The patch is read in full before anything is changed, so that a patch that fails leaves no edit behind.
if {[catch {read_eco_patch $::env(ECO_PATCH)} edits]} {
    puts "metal eco: FAIL $edits"
    exit 1
}

# Place, master and status of every cell, to show that none of them changes.
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# Every shape of every routed net, to find the nets whose wires change.
proc net_wires {} {
    set wires [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set text {}
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lappend text [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]
            } else {
                lappend text [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
        dict set wires [$net getName] $text
    }
    return $wires
}

# Sum the routed wire length in um, each segment along its longer side.
proc wire_length {} {
    set total 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                incr total [expr {max([$shape getDX], [$shape getDY])}]
            }
        }
    }
    return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# time the start layout with its own parasitics
load_mode func $::env(FUNC_SDC) {ss tt ff}
load_mode shift $::env(SHIFT_SDC) {ss ff}
read_spef $::env(ECO_START_SPEF)
report_scenes start
set places [cell_places]
set wires [net_wires]
set start_length [wire_length]
puts "metal eco: start has [dict size $places] cells and [dict size $wires] routed nets"

# make the edits
# They run inside an incremental routing session, so that only the nets that lose their wires here are
# routed again at its end. Every net that gains or loses a pin loses its whole wire, the tie nets of the
# spares too, because an old wire would still reach a pin that is now on another net. The spares taken and
# their tie nets are kept from repair in the start layout, so that is lifted for the edits and set again
# after them.
global_route -start_incremental
set changed [dict create]
set kept {}
foreach edit $edits {
    switch [lindex $edit 0] {
        spare {
            set inst [$block findInst [lindex $edit 1]]
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend kept $inst
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                    lappend kept $net
                }
            }
            puts "metal eco: spare [lindex $edit 1] taken"
        }
        net {
            set net [odb::dbNet_create $block [lindex $edit 1]]
            $net setSigType SIGNAL
            dict set changed [lindex $edit 1] 1
            puts "metal eco: new net [lindex $edit 1]"
        }
        cut {
            lassign $edit command inst_name pin_name
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            dict set changed [[$iterm getNet] getName] 1
            $iterm disconnect
            puts "metal eco: $inst_name/$pin_name cut"
        }
        connect {
            lassign $edit command inst_name pin_name net_name
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            if {[$iterm getNet] ne "NULL"} {
                dict set changed [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect [$block findNet $net_name]
            dict set changed $net_name 1
            puts "metal eco: $inst_name/$pin_name on $net_name"
        }
    }
}
foreach object $kept {
    $object setDoNotTouch 1
}
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal eco: [dict size $changed] nets to route: [join [lsort [dict keys $changed]]]"

# route the changed nets
set start [clock seconds]
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $reports/drc.rpt -verbose 1
puts "metal eco: routed in [expr {[clock seconds] - $start}] s"
check_antennas -report_file $reports/antenna.rpt

# check that no cell moved
set failures 0
set after [cell_places]
if {[dict size $after] != [dict size $places]} {
    puts "metal eco: FAIL [dict size $places] cells before and [dict size $after] after"
    incr failures
}
dict for {name place} $places {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
        puts "metal eco: FAIL cell $name changed from {$place}"
        incr failures
    }
}
if {[file size $reports/drc.rpt] > 0} {
    puts "metal eco: FAIL the router left violations, listed in $reports/drc.rpt"
    incr failures
}

# count the rerouted nets
set rerouted [dict create]
dict for {name text} [net_wires] {
    if {![dict exists $wires $name] || [dict get $wires $name] ne $text} {
        dict set rerouted $name 1
    }
}
dict for {name text} $wires {
    if {[$block findNet $name] eq "NULL" || [[$block findNet $name] getWire] eq "NULL"} {
        dict set rerouted $name 1
    }
}
set others {}
foreach name [lsort [dict keys $rerouted]] {
    if {![dict exists $changed $name]} {
        lappend others $name
    }
}
puts "metal eco: [dict size $rerouted] nets rerouted, [llength $others] of them not changed by the patch"
set patched_length [wire_length]
puts [format "metal eco: signal wire %.1f um at the start, %.1f um patched, %.1f um added" $start_length \
    $patched_length [expr {$patched_length - $start_length}]]
foreach name $others {
    puts "metal eco: rerouted beside the patch: $name"
}
if {[llength $others] > $::env(ECO_OTHER_NETS_MAX)} {
    puts "metal eco: FAIL the router moved [llength $others] nets that the patch did not change, over $::env(ECO_OTHER_NETS_MAX)"
    incr failures
}
if {$failures} {
    exit 1
}

# Write the routed design before extraction, which drops the router's patches.
save_stage $::top

# time the patched layout
extract_wires $reports/$::top.spef
report_scenes patched
set setup_report [open $reports/patch_setup.rpt w]
set hold_report [open $reports/patch_hold.rpt w]
foreach name [lsort [dict keys $changed]] {
    with_output_to_variable setup {
        report_checks -path_delay max -through [get_nets $name] -scene func_ss -digits 1
    }
    with_output_to_variable hold {
        report_checks -path_delay min -through [get_nets $name] -scene func_ff -digits 1
    }
    puts $setup_report "net $name\n$setup"
    puts $hold_report "net $name\n$hold"
}
close $setup_report
close $hold_report
report_checks -path_delay max -scene func_ss -group_path_count 5 -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scene func_ff -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "metal eco: PASS $::env(ECO_PATCH) on $::env(STAGE_IN)"
