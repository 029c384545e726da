# Damaged placement for the flow checks

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# Move the second SRAM onto the first.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [lindex [$inst getLocation] 0] $inst]
    }
}
set macros [lsort -integer -index 0 $macros]
set first [lindex $macros 0 1]
set second [lindex $macros 1 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
puts "moved [$second getName] onto [$first getName]"

# Take one cell off its supply.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "took [$inst getName] off VDD"
        break
    }
}

# Add a flop that no clock reaches.
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] unclocked_flop]
[$flop findITerm D] connect [[$block findBTerm rx0_valid] getNet]
$flop setLocation {*}[$first getLocation]
$flop setPlacementStatus PLACED
puts "added [$flop getName] without a clock"

# Add an output that no constraint times.
set net [[$block findBTerm rx0_valid] getNet]
set port [odb::dbBTerm_create $net spare_out]
$port setIoType OUTPUT
set pin [odb::dbBPin_create $port]
set die [$block getDieArea]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 30000 100 30100
$pin setPlacementStatus PLACED
puts "added output [$port getName] without a delay"

write_def $::env(BAD_DEF)
