# Hold slack by parasitics source

# One session times one layout in one mode at one corner, with its wires taken from one source: the placement
# estimate that the clock tree stage repairs on, the global route estimate of the global route stage, or an
# extracted SPEF. Every hold endpoint below MARGIN_SLACK_MAX ps gets a row, so that the sessions can be joined.
source [file dirname [info script]]/timing_session.tcl
set source $::env(MARGIN_SOURCE)
set limit $::env(MARGIN_SLACK_MAX)

# read the layout, and take its wires from the source
if {$source eq "placement" || $source eq "global_route"} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_def $::env(CHECK_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$source eq "placement"} {
        estimate_parasitics -placement
        set wires "placement estimate"
    } else {
        # The router keeps the wires of a routed layout, so they go first.
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
        set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
        global_route
        estimate_parasitics -global_routing
        set wires "global route estimate"
    }
} elseif {[file readable $::env(CHECK_SPEF)]} {
    set wires [open_corner]
} else {
    fail "no SPEF at $::env(CHECK_SPEF) for source $source"
    finish
}
puts "$check_name: $source, wires $wires"

# collect the worst hold slack of every endpoint below the limit
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
if {![llength $paths]} {
    fail "no hold endpoint below $limit ps"
    finish
}
file mkdir $::env(CHECK_OUT)
set table [open $::env(CHECK_OUT)/slack_$::env(CHECK_MODE)_$::env(CHECK_CORNER)_$source.csv w]
puts $table "endpoint,slack_ps"
foreach path $paths {
    puts $table [format "%s,%.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $table
puts "$check_name: [llength $paths] endpoints below $limit ps, worst [format %.2f [worst_slack -min]] ps"
finish
