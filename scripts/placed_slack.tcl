# Placed setup slack against the placement gate

source $::env(FLOW_DIR)/common.tcl
set gate $::env(PLACE_SLACK_GATE)
set input $::env(STAGE_IN)
set failures 0
if {![file readable $input]} {
    puts "placed slack: FAIL no placed design at $input"
    exit 1
}
open_stage $input
read_constraints
set_layers
puts "placed slack: $input at the $::env(FCX_GRADE) grade, ideal clocks, gate [format %.1f $gate] ps"

# Estimate the wires from global routes, as placement's last repair saw them.
global_route
estimate_parasitics -global_routing

# Report each functional clock's worst slack and the endpoints below 0 and below the gate.
set table [open $::env(CHECK_OUT)/placed_slack.csv w]
puts $table "grade,clock,worst_slack_ps,endpoints_below_0,endpoints_below_gate,gate_ps"
foreach clock {fc_clk fc_clk2} {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $gate]
    if {![llength [find_timing_paths -path_group $clock -path_delay max]]} {
        puts "placed slack: FAIL no setup path in group $clock"
        incr failures
        continue
    }
    set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max] 0] slack]
    set below_zero 0
    foreach path $paths {
        if {[get_property $path slack] < 0} {
            incr below_zero
        }
    }
    puts $table [format "%s,%s,%.1f,%d,%d,%.1f" $::env(FCX_GRADE) $clock $worst $below_zero [llength $paths] $gate]
    puts [format "placed slack: %s worst %.1f ps, %d endpoints below 0, %d below the gate" $clock $worst $below_zero \
        [llength $paths]]
    if {$worst < $gate} {
        puts [format "placed slack: FAIL %s worst slack %.1f ps is below the gate of %.1f ps" $clock $worst $gate]
        incr failures
    }
}
close $table
if {$failures} {
    puts "placed slack: FAIL ($failures)"
    exit 1
}
puts "placed slack: PASS"
