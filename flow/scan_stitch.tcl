# Scan chain stitching

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(STAGE_IN)
read_constraints
set_layers
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set domains $::env(SCAN_DOMAINS)

# scan flops by clock domain
set domain_of [dict create]
set members [dict create]
foreach clock $domains {
    dict set members $clock {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        dict set domain_of [$inst getName] $clock
        dict lappend members $clock $inst
    }
    puts "domain $clock: [llength [dict get $members $clock]] scan flops"
}
set strays 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
        puts "scan flop [$inst getName] is in none of the domains $domains"
        incr strays
    }
}
if {$strays} {
    error "$strays scan flops have no scan domain"
}

# Order each domain's flops along a serpentine of horizontal bands, so that neighbours in a chain are
# neighbours on the die.
set band [expr {int($::env(SCAN_BAND) * 1000)}]
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
# Run each later domain's serpentine from the end nearer the previous domain's last flop, so that the step
# across the lockup latch stays short.
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
set order {}
foreach clock $domains {
    set path [serpentine [dict get $members $clock] $band]
    if {[llength $order] && [llength $path] &&
            [distance [lindex $order end] [lindex $path end]] < [distance [lindex $order end] [lindex $path 0]]} {
        set path [lreverse $path]
    }
    lappend order {*}$path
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

# Move a flop that may not end a run of the chain's domain to an earlier place within that run.
proc safe_end {chain first last} {
    for {set swap $last} {$swap >= $first} {incr swap -1} {
        if {![samples_other_domain [lindex $chain $swap]]} break
    }
    if {$swap < $first} {
        error "no flop of [[lindex $chain $first] getName] .. [[lindex $chain $last] getName] may end a chain run"
    }
    if {$swap != $last} {
        set moved [lindex $chain $swap]
        set chain [lreplace $chain $swap $swap]
        set chain [linsert $chain $last $moved]
        puts "  moved [$moved getName] to the end of its run"
    }
    return $chain
}

# Join a pin to a net, making the net if the pin has none.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Cut the order into balanced chains.
set total [llength $order]
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
set report [open $::env(STAGE_OUT)/chains.txt w]
set start 0
set lockups 0
for {set index 0} {$index < $chains} {incr index} {
    set size [expr {($total - $start) / ($chains - $index)}]
    set chain [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size

    # runs of one domain, each ending on a flop that samples no other domain
    set runs {}
    set run_start 0
    for {set position 1} {$position <= [llength $chain]} {incr position} {
        set here [expr {$position < [llength $chain] ? [dict get $domain_of [[lindex $chain $position] getName]] : ""}]
        set before [dict get $domain_of [[lindex $chain [expr {$position - 1}]] getName]]
        if {$here ne $before} {
            set chain [safe_end $chain $run_start [expr {$position - 1}]]
            lappend runs [list $run_start [expr {$position - 1}] $before]
            set run_start $position
        }
    }

    # stitch
    set previous [port_net "scan_in\[$index\]"]
    set previous_domain ""
    foreach run $runs {
        lassign $run first last clock
        if {$previous_domain ne ""} {
            set tail [lindex $chain [expr {$first - 1}]]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$lockups"]
            incr lockups
            [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [output_net $latch Q]
            $latch setLocation {*}[$tail getLocation]
            $latch setPlacementStatus PLACED
            puts $report "$index lockup [$latch getName] $previous_domain"
        }
        foreach inst [lrange $chain $first $last] {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            puts $report "$index flop [$inst getName] $clock"
        }
        set previous_domain $clock
    }

    # Drive scan_out through its port buffer, which synthesis left on a constant.
    set out_net [port_net "scan_out\[$index\]"]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set constant [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous
        if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
            set tie [[lindex [$constant getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $constant
        }
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        [$block findBTerm "scan_out\[$index\]"] disconnect
        [$block findBTerm "scan_out\[$index\]"] connect $previous
    }
    puts [format "chain %d: %d flops in %d runs" $index [llength $chain] [llength $runs]]
}
close $report
puts "stitched $total scan flops into $chains chains with $lockups lockup latches"

# supplies of the new cells
global_connect

save_stage scan_stitch
