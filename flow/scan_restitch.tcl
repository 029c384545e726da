# Scan chains by clock leaf

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set scan_domains $::env(SCAN_DOMAINS)

# The next scan input after a net, through buffers and inverters: an SI pin, a lockup latch's D pin or the
# scan output port.
proc next_scan_input {net port {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return port
        }
    }
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
            return $iterm
        }
        if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
            lappend cells [$iterm getInst]
        }
    }
    if {$depth < 20} {
        foreach cell $cells {
            set out [[$cell findITerm Y] getNet]
            if {$out eq "NULL"} continue
            set found [next_scan_input $out $port [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# trace the chains as stitched
set old_chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set port "scan_out\[$index\]"
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set elements {}
    while {1} {
        set next [next_scan_input $net $port]
        if {$next eq "port"} break
        if {$next eq ""} {
            error "chain $index is broken after [llength $elements] cells, at net [$net getName]"
        }
        set inst [$next getInst]
        lappend elements $inst
        set net [[$inst findITerm [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Q"}]] getNet]
    }
    lappend old_chains $elements
}

# find the clock domain of each scan flop
set domain_of [dict create]
foreach clock $scan_domains {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set domain_of [$inst getName] $clock
        }
    }
}

# Collect the chained flops by domain, and each lockup latch with its data source.
set members [dict create]
foreach clock $scan_domains {
    dict set members $clock {}
}
set in_chain [dict create]
set latch_after [dict create]
set index 0
foreach elements $old_chains {
    set previous ""
    foreach inst $elements {
        set name [$inst getName]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            if {$previous eq "" || ![string match SDF* [[$previous getMaster] getName]]} {
                error "lockup latch $name in chain $index follows no scan flop"
            }
            dict set latch_after [dict get $domain_of [$previous getName]] [list $inst $previous $index]
        } else {
            if {![dict exists $domain_of $name]} {
                error "scan flop $name in chain $index is in none of the domains $scan_domains"
            }
            dict lappend members [dict get $domain_of $name] $inst
            dict set in_chain $name 1
        }
        set previous $inst
    }
    incr index
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $in_chain $name] && ![string match spare_* $name]} {
        error "scan flop $name is in no chain"
    }
}

proc clock_leaf {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Order points along a serpentine of horizontal bands. Each item is a list of x, y and a value.
proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item x y value
        set row [expr {int(floor($y / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $value]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# Turn a path round when its far end lies nearer a given flop.
proc start_near {path inst} {
    if {$inst ne "" && [llength $path] > 1 &&
            [distance $inst [lindex $path end]] < [distance $inst [lindex $path 0]]} {
        return [lreverse $path]
    }
    return $path
}

# order each domain by leaf
# Hops between leaves carry the skew between them, which hold repair would pad, so the leaves follow a
# serpentine of their centres and each leaf's flops a finer one, entered from the end nearer the flop before.
# A domain whose run feeds a lockup latch still ends on the latch's data source, with that flop's leaf last,
# so that the latch stays one level up that flop's tree.
set leaf_band [expr {$::env(SCAN_LEAF_BAND) * 1000}]
set flop_band [expr {$::env(SCAN_FLOP_BAND) * 1000}]
set order {}
foreach clock $scan_domains {
    set by_leaf [dict create]
    foreach inst [dict get $members $clock] {
        dict lappend by_leaf [clock_leaf $inst] $inst
    }
    set centres [dict values [dict map {leaf insts} $by_leaf {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $leaf
    }]]
    set leaves [serpentine $centres $leaf_band]
    set tail ""
    set tail_leaf ""
    if {[dict exists $latch_after $clock]} {
        set tail [lindex [dict get $latch_after $clock] 1]
        set tail_leaf [clock_leaf $tail]
        if {[lsearch -exact $leaves $tail_leaf] < [llength $leaves] / 2} {
            set leaves [lreverse $leaves]
        }
        set leaves [concat [lsearch -all -inline -exact -not $leaves $tail_leaf] [list $tail_leaf]]
    } elseif {[llength $order]} {
        set first [lindex [dict get $by_leaf [lindex $leaves 0]] 0]
        set last [lindex [dict get $by_leaf [lindex $leaves end]] 0]
        if {[distance [lindex $order end] $last] < [distance [lindex $order end] $first]} {
            set leaves [lreverse $leaves]
        }
    }
    foreach leaf $leaves {
        set path [serpentine [lmap inst [dict get $by_leaf $leaf] {
            list {*}[$inst getLocation] $inst
        }] $flop_band]
        set path [start_near $path [lindex $order end]]
        if {$leaf eq $tail_leaf} {
            set path [concat [lsearch -all -inline -exact -not $path $tail] [list $tail]]
        }
        lappend order {*}$path
    }
    puts "domain $clock: [llength [dict get $members $clock]] scan flops on [llength $leaves] leaves"
}

# A flop that samples another domain's register is the first stage of a synchronizer, and must never end a
# chain or feed a lockup latch.
proc samples_other_domain {inst} {
    global domain_of
    set own [dict get $domain_of [$inst getName]]
    set data [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "lib_pin_name == D"]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        if {[sta::Pin_is_top_level_port $start]} continue
        set source [[sta::sta_to_db_inst [$start instance]] getName]
        if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $own} {
            return 1
        }
    }
    return 0
}

# cut the order into balanced chains
set total [llength $order]
set start 0
set new_chains {}
set used_latches {}
for {set index 0} {$index < $chain_count} {incr index} {
    set size [expr {($total - $start) / ($chain_count - $index)}]
    set chain [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size

    # Put each change of domain behind its lockup latch.
    set elements {}
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set inst [lindex $chain $position]
        set clock [dict get $domain_of [$inst getName]]
        if {$position && $clock ne [dict get $domain_of [[lindex $chain [expr {$position - 1}]] getName]]} {
            set before [lindex $chain [expr {$position - 1}]]
            set previous_clock [dict get $domain_of [$before getName]]
            if {![dict exists $latch_after $previous_clock]} {
                error "chain $index changes from $previous_clock to $clock with no lockup latch"
            }
            lassign [dict get $latch_after $previous_clock] latch data_source
            if {$data_source ne $before} {
                error "chain $index leaves $previous_clock at [$before getName], not at [$data_source getName], the data source of [$latch getName]"
            }
            lappend elements $latch
            lappend used_latches [$latch getName]
        }
        lappend elements $inst
    }

    # Keep a synchronizer's first stage from ending the chain.
    set last [expr {[llength $elements] - 1}]
    set swap $last
    while {$swap > 0 && [string match SDF* [[[lindex $elements $swap] getMaster] getName]] &&
            [samples_other_domain [lindex $elements $swap]]} {
        incr swap -1
    }
    if {![string match SDF* [[[lindex $elements $swap] getMaster] getName]]} {
        error "no flop of the last run of chain $index may end the chain"
    }
    if {$swap != $last} {
        set moved [lindex $elements $swap]
        set elements [linsert [lreplace $elements $swap $swap] $last $moved]
        puts "  moved [$moved getName] to the end of chain $index"
    }
    lappend new_chains $elements
}
foreach clock [dict keys $latch_after] {
    set latch [lindex [dict get $latch_after $clock] 0]
    if {[$latch getName] ni $used_latches} {
        error "lockup latch [$latch getName] stands at no change of domain"
    }
}

# Follow buffers from a port net to the net that the chain starts from.
proc head_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

proc scan_output_net {inst} {
    set pin [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Q"}]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Count the flop-to-flop hops that change leaf in a list of chains.
proc leaf_changes {chains} {
    set changes 0
    foreach elements $chains {
        set previous ""
        foreach inst $elements {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            if {$previous ne "" && [clock_leaf $inst] ne [clock_leaf $previous]} {
                incr changes
            }
            set previous $inst
        }
    }
    return $changes
}

# stitch
# A scan input that moves leaves its old net behind, and with it any buffers that repair put on that net for
# the old hop alone. Those are collected and taken out after the stitch.
set left_nets {}
set moved_inputs 0
set index 0
set report [open $::env(STAGE_OUT)/chains.txt w]
foreach elements $new_chains {
    set previous [head_net [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set clock ""
    foreach inst $elements {
        if {[string match DLL* [[$inst getMaster] getName]]} {
            puts $report "$index lockup [$inst getName] $clock"
        } else {
            set clock [dict get $domain_of [$inst getName]]
            set input [$inst findITerm SI]
            if {[$input getNet] ne $previous} {
                lappend left_nets [[$input getNet] getName]
                $input disconnect
                $input connect $previous
                incr moved_inputs
            }
            puts $report "$index flop [$inst getName] $clock"
        }
        set previous [scan_output_net $inst]
    }

    # Hook the last flop to the port buffer of scan_out.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$index\] has no port buffer"
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] ne $previous} {
        lappend left_nets [[$input getNet] getName]
        $input disconnect
        $input connect $previous
    }

    set latches [llength [lsearch -all -glob [lmap inst $elements {[$inst getMaster] getName}] DLL*]]
    puts [format "chain %d: %d flops, %d lockup latches, %d leaf changes" $index \
        [expr {[llength $elements] - $latches}] $latches [leaf_changes [list $elements]]]
    incr index
}
close $report

# take out the buffers left without loads
set removed 0
set left_nets [lsort -unique $left_nets]
while {[llength $left_nets]} {
    set net [$block findNet [lindex $left_nets 0]]
    set left_nets [lrange $left_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$cell getMaster] getName]] || [$cell isDoNotTouch]} continue
    set input_net [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
        lappend left_nets [$input_net getName]
    }
}

# report the new order
puts "restitched $total scan flops into $chain_count chains by clock leaf: $moved_inputs scan inputs moved,\
 $removed buffers taken out, leaf changes [leaf_changes $old_chains] before and [leaf_changes $new_chains] after"
