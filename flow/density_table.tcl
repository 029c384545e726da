# Cell density by bin and by region

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($::env(DENSITY_BIN) * $dbu)}]
set die [$block getDieArea]
set core [$block getCoreArea]

# SRAMs west to east, and the regions between and above them
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]]
if {![llength $srams] || [llength $srams] % 2} {
    error "[llength $srams] SRAMs found, not a row of pairs"
}
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set band_ly [expr {[[[lindex $srams 0] getBBox] yMax] + $halo_y}]
set regions [list [list band [$core xMin] $band_ly [$core xMax] [$core yMax]]]
for {set pair 0} {$pair < [llength $srams] / 2} {incr pair} {
    set west [[lindex $srams [expr {2 * $pair}]] getBBox]
    set east [[lindex $srams [expr {2 * $pair + 1}]] getBBox]
    lappend regions [list "channel $pair" [expr {[$west xMax] + $halo_x}] [$core yMin] [expr {[$east xMin] - $halo_x}] $band_ly]
    if {$pair < [llength $srams] / 2 - 1} {
        set next [[lindex $srams [expr {2 * $pair + 2}]] getBBox]
        lappend regions [list "gap $pair" [expr {[$east xMax] + $halo_x}] [$core yMin] [expr {[$next xMin] - $halo_x}] $band_ly]
    }
}

# Add each cell's area to its bin and region by its centre; taps count, fillers do not.
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set rows [expr {([$die yMax] + $bin - 1) / $bin}]
set area [dict create]
set region_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    dict set area $key [expr {[dict exists $area $key] ? [dict get $area $key] + $cell_area : $cell_area}]
    foreach region $regions {
        lassign $region name lx ly ux uy
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            dict set region_area $name [expr {[dict exists $region_area $name] ? [dict get $region_area $name] + $cell_area : $cell_area}]
            break
        }
    }
}

# table of bins, in the congestion table's columns
set bin_um [expr {double($bin) / $dbu}]
set table [open $::env(DENSITY_TABLE) w]
puts $table "x0,y0,x1,y1,value (%)"
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set used [expr {[dict exists $area $column,$row] ? [dict get $area $column,$row] : 0.0}]
        puts $table [format "%.3f,%.3f,%.3f,%.3f,%.2f" [expr {$column * $bin_um}] [expr {$row * $bin_um}] \
            [expr {($column + 1) * $bin_um}] [expr {($row + 1) * $bin_um}] [expr {100.0 * $used / ($bin_um * $bin_um)}]]
    }
}
close $table

# density by region
foreach region $regions {
    lassign $region name lx ly ux uy
    set room [expr {double($ux - $lx) * ($uy - $ly) / ($dbu * $dbu)}]
    set used [expr {[dict exists $region_area $name] ? [dict get $region_area $name] : 0.0}]
    puts [format "density: %-10s %6.1f x %5.1f um %8.1f um2 of cells, density %.3f" $name \
        [expr {($ux - $lx) / double($dbu)}] [expr {($uy - $ly) / double($dbu)}] $used [expr {$used / $room}]]
}
puts "density: table in $::env(DENSITY_TABLE)"
