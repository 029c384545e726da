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

# Interface of a port by its name: west, east, north, south or scan, and clock for the functional clocks.
# In shift mode the functional clocks are held as data, and reach only the clock muxes.
proc port_interface {name} {
    foreach {interface patterns} {
        clock {fc_clk fc_clk2 ring_clk}
        west {rx0_* rx1_*}
        east {wc_*}
        north {evt_*}
        south {ring_in_* ring_out_* fc_rst_n fc2_rst_n ring_rst_n}
        scan {scan_*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $interface
            }
        }
    }
    return ""
}

# Find the path classes of the mode and the objects that define them. Sets the lookups that classes_of_path
# uses, and returns each class with its selections for find_timing_paths. A class may have several
# selections. A path found by them belongs to the class where classes_of_path names the class.
# Paths into a synchronizer's first stage come from an asynchronous clock and have no hold check, so that
# class is the path from the first stage to the second. The register classes start at registers, so that a
# port timed against a clock counts in its interface class and in no register class.
# The SI pins of spare flops stay tied, so they are no shift endpoints. A spare flop that a metal fix clocks
# is a register of its clock and joins that clock's class.
proc load_path_classes {mode} {
    global class_lookup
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
    set shift_ends {}
    foreach pin [concat [get_pins -quiet */SI] [get_pins -quiet scan_lockup_*/D] [get_ports -quiet scan_out*]] {
        if {![string match spare_* [get_full_name $pin]]} {
            lappend shift_ends $pin
        }
    }

    # name lookups
    set class_lookup [dict create sram_pins {} scan_shift {} first_stages {}]
    foreach pin $sram_pins {
        dict set class_lookup sram_pins [get_full_name $pin] 1
    }
    foreach pin $shift_ends {
        dict set class_lookup scan_shift [get_full_name $pin] 1
    }
    foreach cell $first_stages {
        dict set class_lookup first_stages [get_full_name $cell] 1
    }

    # ports by interface
    set unknown {}
    foreach interface {west east north south scan} {
        set inputs($interface) {}
        set outputs($interface) {}
    }
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_sources || [get_property $port direction] ni {input output}} continue
        set interface [port_interface $name]
        if {$interface eq "clock"} continue
        if {$interface eq ""} {
            lappend unknown $name
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs($interface) $port
        } else {
            lappend outputs($interface) $port
        }
    }
    if {[llength $unknown]} {
        fail "[llength $unknown] ports in no interface, for example [lindex $unknown 0]"
    }

    if {$mode eq "func"} {
        if {![llength $sram_pins]} {
            fail "no SRAM input pins found"
        }
        if {![llength $first_stages]} {
            fail "no synchronizer first stages (*sync_meta*) found"
        }
        foreach clock {fc_clk fc_clk2 ring_clk} {
            set registers($clock) [all_registers -clock [get_clocks $clock] -cells]
            dict set class_lookup $clock {}
            foreach cell $registers($clock) {
                dict set class_lookup $clock [get_full_name $cell] 1
            }
        }
        set classes [list \
            fc_clk_to_fc_clk [list [list -from $registers(fc_clk) -to [get_clocks fc_clk]]] \
            fc_clk2_to_fc_clk2 [list [list -from $registers(fc_clk2) -to [get_clocks fc_clk2]]] \
            ring_clk_to_ring_clk [list [list -from $registers(ring_clk) -to [get_clocks ring_clk]]] \
            fc_clk_to_fc_clk2 [list [list -from $registers(fc_clk) -to [get_clocks fc_clk2]]] \
            fc_clk2_to_fc_clk [list [list -from $registers(fc_clk2) -to [get_clocks fc_clk]]] \
            sram_pins [list [list -to $sram_pins]] \
            ring_sync_first_stage [list [list -from $first_stages]]]
        foreach interface {west east north south scan} {
            set selections {}
            if {[llength $inputs($interface)]} {
                lappend selections [list -from $inputs($interface)]
            }
            if {[llength $outputs($interface)]} {
                lappend selections [list -to $outputs($interface)]
            }
            lappend classes ${interface}_ports $selections
        }
        return $classes
    }
    if {$mode eq "shift"} {
        if {![llength $shift_ends]} {
            fail "no scan inputs, lockup latches or scan outputs found"
        }
        # Every other hold path of the mode ends at a functional end: a data or enable input of a register, latch,
        # clock gate or SRAM, or a functional output.
        return [list scan_shift [list [list -to $shift_ends]] shift_functional [list [list -to [get_clocks scan_clk]]]]
    }
    fail "unknown mode $mode"
    return {}
}

# Name the classes of a path found by find_timing_paths, by the same rules as their selections. A path in no
# class is named by its launch and capture clocks.
proc classes_of_path {mode path} {
    global class_lookup
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_cell ""
    set start_port ""
    if {[sta::Pin_is_top_level_port $start]} {
        set start_port [get_full_name $start]
    } else {
        set start_cell [get_full_name [$start instance]]
    }
    set end_name [get_full_name $end]
    set capture ""
    if {[set clock [get_property $path endpoint_clock]] ne ""} {
        set capture [get_property $clock name]
    }
    set classes {}
    if {$mode eq "func"} {
        foreach {launch_clock capture_clock class} {
            fc_clk fc_clk fc_clk_to_fc_clk
            fc_clk2 fc_clk2 fc_clk2_to_fc_clk2
            ring_clk ring_clk ring_clk_to_ring_clk
            fc_clk fc_clk2 fc_clk_to_fc_clk2
            fc_clk2 fc_clk fc_clk2_to_fc_clk
        } {
            if {[dict exists $class_lookup $launch_clock $start_cell] && $capture eq $capture_clock} {
                lappend classes $class
            }
        }
        if {[dict exists $class_lookup sram_pins $end_name]} {
            lappend classes sram_pins
        }
        if {[dict exists $class_lookup first_stages $start_cell]} {
            lappend classes ring_sync_first_stage
        }
        set port_classes {}
        if {$start_port ne "" && [port_interface $start_port] ni {"" clock}} {
            lappend port_classes [port_interface $start_port]_ports
        }
        if {[sta::Pin_is_top_level_port $end] && [port_interface $end_name] ni {"" clock}} {
            lappend port_classes [port_interface $end_name]_ports
        }
        foreach class $port_classes {
            if {$class ni $classes} {
                lappend classes $class
            }
        }
    } elseif {[dict exists $class_lookup scan_shift $end_name]} {
        lappend classes scan_shift
    } elseif {$capture eq "scan_clk"} {
        lappend classes shift_functional
    }
    if {[llength $classes]} {
        return [join $classes " "]
    }
    set launch "port"
    if {[set clock [get_property $path startpoint_clock]] ne ""} {
        set launch [get_property $clock name]
    }
    if {$start_cell eq ""} {
        set launch "input port ($launch)"
    }
    if {$capture eq ""} {
        set capture "unclocked"
    }
    if {[sta::Pin_is_top_level_port $end]} {
        set capture "output port ($capture)"
    }
    return "other: $launch to $capture"
}
