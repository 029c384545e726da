# Layout with hold buffers over the area share

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set site [[lindex [$block getRows] 0] getSite]

# standard-cell area as the hold report takes it
set cell_area 0.0
foreach inst [$block getInsts] {
    set each [$inst getMaster]
    if {[$each isBlock] || [$each getType] eq "CORE_SPACER" || [string match FILLER* [$each getName]] ||
            [string match DECAP* [$each getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$each getWidth] * [$each getHeight] / 1.0e6}]
}

# Add enough buffers that they alone are 1.2 times the limit of the grown area, whatever the layout held.
set share [expr {1.2 * $::env(HOLD_BUFFER_SHARE_MAX)}]
set buffer_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
set count [expr {int(ceil($share * $cell_area / ($buffer_area * (1.0 - $share))))}]

# Take the registers whose D pin is driven by a cell, leaving out spares and synchronizer first stages, so
# that every new buffer serves a functional class.
set targets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [string match *sync_meta* $name]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend targets [list $name $data]
            break
        }
    }
}
if {[llength $targets] < $count} {
    error "only [llength $targets] registers with a driven D pin, fewer than $count"
}

# Put one buffer named like a hold buffer in front of each D pin, beside the pin.
set added 0
foreach target [lrange [lsort -dictionary -index 0 $targets] 0 [expr {$count - 1}]] {
    lassign $target flop data
    set name hold_share_[incr added]
    set buffer [odb::dbInst_create $block $master $name]
    set net [$data getNet]
    set output_net [odb::dbNet_create $block ${name}_net]
    $data disconnect
    $data connect $output_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
    lassign [$data getAvgXY] found x y
    $buffer setLocation [expr {$x / [$site getWidth] * [$site getWidth]}] \
        [expr {$y / [$site getHeight] * [$site getHeight]}]
    $buffer setPlacementStatus PLACED
}
puts [format "added %d hold buffers (%.2f um2) in front of D pins, against %.1f um2 of standard cells" $added \
    [expr {$added * $buffer_area}] $cell_area]

# Drop the wires, which no longer reach the new pins, so that the damaged copy is timed from placement.
foreach each [$block getNets] {
    if {[$each getWire] ne "NULL"} {
        odb::dbWire_destroy [$each getWire]
    }
}
write_def $::env(BAD_DEF)
