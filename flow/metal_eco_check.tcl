# Metal ECO patch check

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/metal_eco_patch.tcl

set start $::env(ECO_START)
if {![file exists $start]} {
    puts "metal eco patch: FAIL no start layout at $start"
    exit 1
}
open_stage $start

# Change the start layout first where a bad case needs a spare in use.
if {[info exists ::env(ECO_DAMAGE)] && $::env(ECO_DAMAGE) ne ""} {
    puts "metal eco patch: changing the start layout with $::env(ECO_DAMAGE)"
    source $::env(ECO_DAMAGE)
}

# read the patch
if {[catch {read_eco_patch $::env(ECO_PATCH)} result]} {
    puts "metal eco patch: FAIL $result"
    exit 1
}
foreach edit $result {
    puts "  [join $edit]"
}
puts "metal eco patch: PASS $::env(ECO_PATCH)"
