# Placed setup slack against the placement gates

source $::env(FLOW_DIR)/common.tcl
set input $::env(STAGE_IN)
set failures 0
if {![file readable $input]} {
    puts "placed slack: FAIL no placed design at $input"
    exit 1
}

# Each functional clock has its own gate.
set gates [dict create]
foreach {clock variable} {fc_clk PLACE_SLACK_GATE_FC_CLK fc_clk2 PLACE_SLACK_GATE_FC_CLK2} {
    if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
        puts "placed slack: FAIL no gate for $clock ($variable)"
        exit 1
    }
    dict set gates $clock $::env($variable)
}

open_stage $input
read_constraints
set_layers
puts [format "placed slack: %s at the %s grade, ideal clocks, gates fc_clk %.1f ps and fc_clk2 %.1f ps" $input \
    $::env(FCX_GRADE) [dict get $gates fc_clk] [dict get $gates fc_clk2]]

# Estimate the wires from the placement. A fresh global route of a placed design moves by tens of ps from one
# run to the next where the wide channels are crowded, and on release 1.6's fcxw it ran a FIFO head net of 27 um
# round the context SRAM in 98 um, which no later stage kept.
estimate_parasitics -placement

# Report each functional clock's worst slack and the endpoints below 0 and below its gate.
set table [open $::env(CHECK_OUT)/placed_slack.csv w]
puts $table "grade,clock,worst_slack_ps,endpoints_below_0,endpoints_below_gate,gate_ps"
dict for {clock gate} $gates {
    if {![llength [find_timing_paths -path_group $clock -path_delay max]]} {
        puts "placed slack: FAIL no setup path in group $clock"
        incr failures
        continue
    }
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $gate]
    set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max] 0] slack]
    set below_zero 0
    foreach path $paths {
        if {[get_property $path slack] < 0} {
            incr below_zero
        }
    }
    puts $table [format "%s,%s,%.1f,%d,%d,%.1f" $::env(FCX_GRADE) $clock $worst $below_zero [llength $paths] $gate]
    puts [format "placed slack: %s worst %.1f ps, %d endpoints below 0, %d below its gate of %.1f ps" $clock $worst \
        $below_zero [llength $paths] $gate]
    if {$worst < $gate} {
        puts [format "placed slack: FAIL %s worst slack %.1f ps is below its gate of %.1f ps" $clock $worst $gate]
        incr failures
    }
}
close $table
if {$failures} {
    puts "placed slack: FAIL ($failures)"
    exit 1
}
puts "placed slack: PASS"
