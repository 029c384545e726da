# Clock insertion and skew

source [file dirname [info script]]/timing_session.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set parasitics [open_corner]
set insertion_limit $::env(CLOCK_INSERTION_MAX)
set skew_limit $::env(CLOCK_SKEW_MAX)
set leaf_limit $::env(CLOCK_LEAF_MAX)
set clocks $::env(CHECK_CLOCKS)
set insertion_clocks $::env(CLOCK_INSERTION_CLOCKS)

# Late arrival of the edge that each clock pin acts on, in ps, less that edge's time in the waveform. That is
# the rising edge for a flop or an SRAM and the falling edge, which opens it, for a lockup latch. Skew is the
# spread of these arrivals over the whole domain, so both ends carry the same derate.
proc active_edge {pin} {
    set edge rise
    set vertex [lindex [$pin vertices] 0]
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
        set arc [$arcs next]
        if {[$arc role] eq "Latch En to Q"} {
            set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
        }
    }
    $arcs finish
    return $edge
}

proc arrival {pin clock} {
    set edge [active_edge $pin]
    set value [get_property $pin arrival_max_$edge]
    if {$value eq "" || abs($value) > 1.0e9} {
        return ""
    }
    return [expr {$value - [[sta::find_clock $clock] time $edge] * 1e12}]
}

file mkdir $::env(CHECK_OUT)
set table [open $::env(CHECK_OUT)/clock_${mode}_$corner.csv w]
set arrival_of [dict create]
set domain_of [dict create]
set trees 0

# Measure one group of clock pins, and judge its skew and, where asked, its insertion.
proc measure {clock label sinks judged judge_insertion} {
    global corner mode parasitics table arrival_of insertion_limit skew_limit check_name
    set latest -1.0e9
    set earliest 1.0e9
    set macros 0
    set unclocked 0
    foreach pin $sinks {
        set cell [$pin instance]
        set value [arrival $pin $clock]
        if {$value eq ""} {
            incr unclocked
            continue
        }
        dict set arrival_of [get_full_name $cell] $value
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            incr macros
        }
        if {$value > $latest} {
            set latest $value
            set latest_pin [get_full_name $pin]
        }
        if {$value < $earliest} {
            set earliest $value
            set earliest_pin [get_full_name $pin]
        }
    }
    if {$unclocked} {
        fail "$label: $unclocked clock pins have no arrival"
    }
    if {$latest < $earliest} {
        fail "$label: no clock pin has an arrival"
        return
    }
    set skew [expr {$latest - $earliest}]
    if {!$judged} {
        set note "information (the domain as a whole is judged)"
    } elseif {!$judge_insertion} {
        set note "parasitics $parasitics (skew judged only)"
    } else {
        set note "parasitics $parasitics"
    }
    set row [format "%s,%s,%s,%d,%d,%.1f,%.1f,%.1f,%s" $corner $mode $label [llength $sinks] $macros \
        $earliest $latest $skew $note]
    puts $table $row
    puts "$check_name: $row"
    puts "$check_name: $label earliest $earliest_pin, latest $latest_pin"
    if {!$judged} {
        return
    }
    if {$judge_insertion && $latest > $insertion_limit} {
        fail [format "%s at %s: insertion %.1f ps at %s, over %.0f ps" $label $corner $latest $latest_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "%s at %s: skew %.1f ps (%s to %s), over %.0f ps" $label $corner $skew $earliest_pin \
            $latest_pin $skew_limit]
    }
}

# Walk up the clock net from a clock pin, through buffers, inverters and clock gates, to the clock mux that
# feeds it, and name the mux.
proc clock_mux_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    for {set level 0} {$level < 64} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match u_*_clk_mux.u_select [$inst getName]]} {
            return [lindex [split [$inst getName] .] 0]
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# each domain
# In shift mode scan_clk reaches the registers through the clock mux of each functional tree. The skew limit
# holds across the whole domain, and the rows of each tree are given for information.
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "$clock is not a clock of mode $mode"
        continue
    }
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
    if {![llength $sinks]} {
        fail "$clock clocks nothing"
        continue
    }
    if {![has_clock_tree $clock $sinks $leaf_limit]} continue
    incr trees
    foreach pin $sinks {
        dict lappend domain_of [get_full_name [$pin instance]] $clock
    }
    if {$mode eq "func"} {
        measure $clock $clock $sinks 1 [expr {$clock in $insertion_clocks}]
        continue
    }
    measure $clock $clock $sinks 1 0
    set tree_of [dict create]
    foreach pin $sinks {
        set root [clock_mux_of $pin]
        if {$root eq ""} {
            fail "[get_full_name $pin] is behind no clock mux"
            continue
        }
        dict lappend tree_of $root $pin
    }
    dict for {root pins} $tree_of {
        measure $clock "$clock via $root" $pins 0 0
    }
}

# crossing registers
# These are the fc_clk registers of the context pipeline that capture from or launch to fc_clk2 registers,
# paired with those fc_clk2 registers. The skew of a pair is the capture arrival less the launch arrival.
if {$mode eq "func" && $trees == [llength $clocks]} {
    set pairs 0
    set worst 0.0
    set worst_pair ""
    set crossing [dict create]
    foreach clock {fc_clk fc_clk2} other {fc_clk2 fc_clk} {
        foreach cell [all_registers -clock [get_clocks $clock] -cells] {
            set capture [get_full_name $cell]
            set data [get_pins -of_objects $cell -filter "direction == input"]
            set data [lsearch -all -inline -not -regexp [lmap pin $data {get_full_name $pin}] {/(SI|SE|CLK|clk)$}]
            if {![llength $data]} continue
            foreach start [get_fanin -to [get_pins $data] -flat -startpoints_only] {
                if {[sta::Pin_is_top_level_port $start]} continue
                set launch [get_full_name [$start instance]]
                if {![dict exists $domain_of $launch] || $other ni [dict get $domain_of $launch]} continue
                set fast_side [expr {$clock eq "fc_clk" ? $capture : $launch}]
                if {![string match u_ctx_pipe.* $fast_side]} continue
                if {![dict exists $arrival_of $capture] || ![dict exists $arrival_of $launch]} continue
                dict set crossing $capture 1
                dict set crossing $launch 1
                incr pairs
                set skew [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
                if {abs($skew) > abs($worst)} {
                    set worst $skew
                    set worst_pair "$launch to $capture"
                }
            }
        }
    }
    if {!$pairs} {
        fail "no register pairs cross between fc_clk and fc_clk2 in u_ctx_pipe"
    } else {
        set row [format "%s,%s,crossing,%d,,,,%.1f,worst pair %s" $corner $mode [dict size $crossing] $worst $worst_pair]
        puts $table $row
        puts "$check_name: $row ($pairs pairs)"
        if {abs($worst) > $skew_limit} {
            fail [format "crossing at %s: skew %.1f ps from %s, over %.0f ps" $corner $worst $worst_pair $skew_limit]
        }
    }
}
close $table
finish
