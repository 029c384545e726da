# Layout with hold buffers on scan shift hops over the count

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set site [[lindex [$block getRows] 0] getSite]

# Take the scan flops whose SI is driven by a cell, in name order. Spare flops tie SI low and are left out.
set targets {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    foreach iterm [[$scan_in getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend targets [list [$inst getName] $scan_in]
            break
        }
    }
}
set count [expr {$::env(SCAN_HOP_BUFFERS_MAX) + 1}]
if {[llength $targets] < $count} {
    error "only [llength $targets] scan flops with a driven SI, fewer than $count"
}

# Put one buffer named like a hold buffer in front of each of the first SI pins, beside the pin. The count
# alone is over the limit, whatever the layout held before.
set added 0
foreach target [lrange [lsort -dictionary -index 0 $targets] 0 [expr {$count - 1}]] {
    lassign $target flop scan_in
    set name hold_scan_hop_[incr added]
    set buffer [odb::dbInst_create $block $master $name]
    set net [$scan_in getNet]
    set output_net [odb::dbNet_create $block ${name}_net]
    $scan_in disconnect
    $scan_in connect $output_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
    lassign [$scan_in getAvgXY] found x y
    $buffer setLocation [expr {$x / [$site getWidth] * [$site getWidth]}] \
        [expr {$y / [$site getHeight] * [$site getHeight]}]
    $buffer setPlacementStatus PLACED
}
set first [lindex [lsort -dictionary -index 0 $targets] 0 0]
puts "added $added hold buffers on scan shift hops, first in front of $first/SI"

# Drop the wires, which no longer reach the new pins, so that the damaged copy is timed from placement.
foreach each [$block getNets] {
    if {[$each getWire] ne "NULL"} {
        odb::dbWire_destroy [$each getWire]
    }
}
write_def $::env(BAD_DEF)
