# Layout with a hold buffer on the fc_rst_n reset

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Follow the reset port through its buffers to the net that reaches the reset synchronizer. Both modes make
# its hold false, so a buffer there serves no class.
set net [[$block findBTerm fc_rst_n] getNet]
for {set depth 0} {$depth < 20} {incr depth} {
    set next ""
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set next [$pin getNet]
                }
            }
        } else {
            set next ""
            break
        }
    }
    if {$next eq ""} break
    set net $next
}
set loads {}
foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
        lappend loads $load
    }
}
if {![llength $loads]} {
    error "fc_rst_n reaches no logic"
}

# Put a buffer named like a hold buffer between that net and its loads, beside the first load.
set name hold_unserved_reset
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
set output_net [odb::dbNet_create $block ${name}_net]
foreach load $loads {
    $load disconnect
    $load connect $output_net
}
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $output_net
lassign [[lindex $loads 0] getAvgXY] found x y
set site [[lindex [$block getRows] 0] getSite]
set x [expr {$x / [$site getWidth] * [$site getWidth]}]
set y [expr {$y / [$site getHeight] * [$site getHeight]}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts [format "added %s on %s before %d loads, at x %.3f y %.3f" $name [$net getName] [llength $loads] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

# Drop the wires, which no longer reach the new pins, so that the damaged copy is timed from placement.
foreach each [$block getNets] {
    if {[$each getWire] ne "NULL"} {
        odb::dbWire_destroy [$each getWire]
    }
}
write_def $::env(BAD_DEF)
