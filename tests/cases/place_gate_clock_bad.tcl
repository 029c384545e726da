# Placed design with an fc_clk2 path slowed under that clock's gate

source $::env(FLOW_DIR)/common.tcl
read_db $::env(GOOD_DB)
read_constraints
set_layers
set target [expr {$::env(PLACE_SLACK_GATE_FC_CLK2) - $::env(BAD_DEPTH)}]
set tolerance 3.0

# Time the design on the placement's wire estimate, as the gate does. Only threshold voltages change, so the
# cells keep their places.
estimate_parasitics -placement

proc worst_slack {clock} {
    return [get_property [lindex [find_timing_paths -path_group $clock -path_delay max] 0] slack]
}

puts [format "start: fc_clk worst %.1f ps, fc_clk2 worst %.1f ps, target %.1f ps" [worst_slack fc_clk] \
    [worst_slack fc_clk2] $target]

# Swap cells of the worst fc_clk2 path, from its end, for their regular threshold twins until the clock's worst
# slack lies within the tolerance of the target. A swap that overshoots is taken back.
set db [ord::get_db]
set swaps 0
set slack [worst_slack fc_clk2]
while {$slack > $target + $tolerance} {
    set path [lindex [find_timing_paths -path_group fc_clk2 -path_delay max] 0]
    set swapped 0
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(SL|L)$} $master {_ASAP7_75t_R} twin]} continue
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} continue
        $inst swapMaster $twin_master
        set next [worst_slack fc_clk2]
        if {$next < $target - $tolerance} {
            $inst swapMaster [$db findMaster $master]
            continue
        }
        puts [format "swapped %s from %s to %s: fc_clk2 worst %.1f ps" [$inst getName] $master $twin $next]
        incr swaps
        set swapped 1
        set slack $next
        break
    }
    if {!$swapped} {
        puts [format "FAIL no swap on the worst fc_clk2 path brings it from %.1f ps towards %.1f ps" $slack $target]
        exit 1
    }
}
puts [format "slowed fc_clk2 to %.1f ps worst with %d swaps, fc_clk at %.1f ps" $slack $swaps [worst_slack fc_clk]]
write_db $::env(BAD_DB)
