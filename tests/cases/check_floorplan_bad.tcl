# Damaged floorplan for the floorplan check

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Turn the westmost SRAM so that its pins face away from its channel.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [lindex [$inst getLocation] 0] $inst]
    }
}
set west [lindex [lsort -integer -index 0 $macros] 0 1]
$west setPlacementStatus PLACED
$west setOrient R0
puts "turned [$west getName] to R0"

# Widen the channel of the second pair by ten sites.
set east [lindex [lsort -integer -index 0 $macros] 3 1]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 540}] $y
$east setPlacementStatus FIRM
puts "moved [$east getName] 0.54 um east"

# Move an ingress pin to the east edge.
set pin [lindex [[$block findBTerm rx0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] 20000 [$die xMax] 20100
puts "moved rx0_valid to the east edge"

# Cut the first link of scan chain 0.
set link [[$block findBTerm "scan_in\[0\]"] getNet]
foreach iterm [$link getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        puts "cut scan_in\[0\] from [[$iterm getInst] getName]"
    }
}

# Move a spare cell into the channel of the second SRAM pair.
set pair [lsort -integer -index 0 $macros]
set west_sram [lindex $pair 2 1]
set spare [$block findInst spare_0_0]
$spare setPlacementStatus PLACED
$spare setLocation [expr {[[$west_sram getBBox] xMax] + 2160}] [[$west_sram getBBox] yMin]
$spare setPlacementStatus FIRM
puts "moved spare_0_0 into the channel beside [$west_sram getName]"

write_def $::env(BAD_DEF)
