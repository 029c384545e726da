# Placed design with a stretched register path, for the placement gate

source $::env(FLOW_DIR)/common.tcl
read_db $::env(GOOD_DB)
read_constraints
set block [ord::get_db_block]

# Move the register at the end of the worst fc_clk path to the far corner of the core.
set path [lindex [find_timing_paths -path_group fc_clk -path_delay max] 0]
set end [get_property $path endpoint]
set inst [sta::sta_to_db_inst [$end instance]]
set core [$block getCoreArea]
lassign [$inst getLocation] x y
if {$x < ([$core xMin] + [$core xMax]) / 2} {
    set x [expr {[$core xMax] - 20000}]
} else {
    set x [expr {[$core xMin] + 20000}]
}
set y [expr {[$core yMax] - 20000}]
$inst setLocation $x $y
puts "moved [$inst getName] to $x $y"
detailed_placement
write_db $::env(BAD_DB)
