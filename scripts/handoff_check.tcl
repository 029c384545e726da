# Worst slack under one set of constraints

set label "$::env(CHECK_MODE) $::env(CHECK_CORNER) $::env(CHECK_SIDE)"

proc fail {text} {
    puts "handoff check: FAIL $::label: $text"
    exit 1
}

# technology, one corner's cells and the routed design
puts "handoff check: $label, constraints $::env(CHECK_SDC)"
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# The slack is compared in ps, the unit of the kit's Liberty and of both constraint files.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9} {
    fail "the session's time unit is not 1 ps"
}

# constraints
# The project's files build their port budgets on the tree, as sign-off reads them. The handed-over files
# are read as the level above would read them, with no tree flag and no sign-off installation.
if {$::env(CHECK_SIDE) eq "reference"} {
    set ::clock_tree_built 1
} elseif {[llength [glob -nocomplain -directory $::env(SIGNOFF_DIR) *]]} {
    fail "the sign-off installation at $::env(SIGNOFF_DIR) is in reach"
}
if {![file readable $::env(CHECK_SDC)]} {
    fail "no constraints at $::env(CHECK_SDC)"
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SIDE) ne "reference" && [info commands at_mean_arrival] ne ""} {
    fail "the constraints defined at_mean_arrival of the sign-off installation"
}

# worst setup and hold slack
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {kind slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        fail "no $kind slack ($slack)"
    }
}
puts [format "handoff check: %s setup %.4f hold %.4f" $label $setup $hold]
