# Timing session for the hold and clock reports

set failures 0
set check_name $::env(CHECK_NAME)

proc fail {text} {
    global failures check_name
    puts "$check_name: FAIL $text"
    incr failures
}

proc finish {} {
    global failures check_name
    if {$failures} {
        puts "$check_name: FAIL ($failures)"
        exit 1
    }
    puts "$check_name: PASS"
    exit 0
}

# Read one corner's cells, the layout and the parasitics, and one mode's constraints with propagated clocks.
# Only one corner is loaded, because generated clock latencies mix corners when several are.
proc open_corner {} {
    global check_name
    set corner $::env(CHECK_CORNER)
    set def_file $::env(CHECK_DEF)
    if {![file readable $def_file]} {
        fail "no layout at $def_file"
        finish
    }
    puts "$check_name: corner $corner, mode $::env(CHECK_MODE), layout $def_file"
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CHECK_LIBS) {
        if {![file readable $lib]} {
            fail "no Liberty file $lib"
            finish
        }
        read_liberty $lib
    }
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    if {[info exists ::env(CHECK_SPEF)] && [file readable $::env(CHECK_SPEF)]} {
        puts "$check_name: parasitics from $::env(CHECK_SPEF)"
        read_spef $::env(CHECK_SPEF)
        return "extracted"
    }
    # Extract a routed layout that has no SPEF with the kit's rules, and estimate a placed one. The kit's layer
    # values go in first, because its LEF gives no resistance.
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            puts "$check_name: no SPEF, parasitics extracted from the routed layout"
            extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
            set spef $::env(CHECK_OUT)/extracted_$::env(CHECK_MODE)_$corner.spef
            file mkdir $::env(CHECK_OUT)
            write_spef $spef
            read_spef $spef
            return "extracted from the routed layout"
        }
    }
    puts "$check_name: no SPEF, parasitics estimated from placement"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "estimated from placement"
}

# A built tree leaves no net that drives more than a leaf's worth of clock pins. Before the tree, the clock
# mux or a clock gate drives hundreds of them on one net.
proc has_clock_tree {clock sinks limit} {
    set counts [dict create]
    foreach pin $sinks {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict incr counts [$net getName]
    }
    set widest 0
    set widest_net ""
    dict for {net count} $counts {
        if {$count > $widest} {
            set widest $count
            set widest_net $net
        }
    }
    puts "$::check_name: $clock has [llength $sinks] clock pins, at most $widest on one net"
    if {$widest > $limit} {
        fail "no clock tree for $clock: net $widest_net drives $widest clock pins (a leaf drives at most $limit)"
        return 0
    }
    return 1
}
