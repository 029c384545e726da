# Spare cells

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(STAGE_IN)
read_constraints
set_layers
stage_hook spares

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double($::dbu)}
}

# commonest functions of the netlist
# Printed for the record: the spare mix is chosen from these counts.
set functions [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] {} function
    dict incr functions $function
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $functions]
puts "cells by function: [lrange $ranked 0 39]"
puts [format "standard-cell area %.1f um2" $cell_area]

# spare masters
set mix {}
set cluster_area 0.0
foreach {name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no spare master $name"
    }
    lappend mix $master $count
    set cluster_area [expr {$cluster_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    $mterm getName
}] 0]
set tie_fanout $::env(SPARE_TIE_FANOUT)

# SRAMs, pairs and the regions between them
# SRAMs sort from west to east and pair up as placed. The channel inside a pair is left to the hold
# buffers at the SRAM pins. Clusters go in the band north of the SRAM row and in the gaps between pairs.
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]]
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set band_ly [expr {[[[lindex $srams 0] getBBox] yMax] + $halo_y}]
set regions [list [list band [$core xMin] $band_ly [$core xMax] [$core yMax]]]
for {set pair 0} {$pair < [llength $srams] / 2 - 1} {incr pair} {
    set west [lindex $srams [expr {2 * $pair + 1}]]
    set east [lindex $srams [expr {2 * $pair + 2}]]
    lappend regions [list "gap [expr {$pair + 1}]" [expr {[[$west getBBox] xMax] + $halo_x}] [$core yMin] \
        [expr {[[$east getBBox] xMin] - $halo_x}] $band_ly]
}

# registers by place
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    lassign [$inst getLocation] x y
    lappend registers [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# grid of cluster targets
# Each region is cut into cells of about the pitch, and a cluster aims at the centroid of the registers in
# its cell, or at the cell's centre where it has none.
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set targets {}
foreach region $regions {
    lassign $region label lx ly ux uy
    set columns [expr {max(1, int(ceil(($ux - $lx) / double($pitch))))}]
    set rows [expr {max(1, int(ceil(($uy - $ly) / double($pitch))))}]
    set step_x [expr {($ux - $lx) / double($columns)}]
    set step_y [expr {($uy - $ly) / double($rows)}]
    puts [format "%s: %.1f x %.1f um, %d x %d clusters" $label [microns [expr {$ux - $lx}]] [microns [expr {$uy - $ly}]] \
        $columns $rows]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set cell_lx [expr {$lx + $column * $step_x}]
            set cell_ly [expr {$ly + $row * $step_y}]
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach register $registers {
                lassign $register x y
                if {$x < $cell_lx || $x >= $cell_lx + $step_x || $y < $cell_ly || $y >= $cell_ly + $step_y} continue
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            if {$count} {
                set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            } else {
                set target [list [expr {$cell_lx + $step_x / 2}] [expr {$cell_ly + $step_y / 2}]]
            }
            lappend targets [list $label $region {*}$target $count]
        }
    }
}
puts "[llength $targets] clusters over [llength $regions] regions at a pitch of $::env(SPARE_PITCH) um"

# rows and what already stands in them
# Taps, SRAMs and placement blockages are fixed before placement. The spares themselves join as they are
# placed.
set site_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend site_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        lappend obstacles [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
proc row_obstacles {row_ly row_uy} {
    set spans {}
    foreach box $::obstacles {
        if {[$box yMax] <= $row_ly || [$box yMin] >= $row_uy} continue
        lappend spans [list [$box xMin] [$box xMax]]
    }
    foreach span $::spare_spans {
        lassign $span ly uy lx ux
        if {$uy <= $row_ly || $ly >= $row_uy} continue
        lappend spans [list $lx $ux]
    }
    return $spans
}
set spare_spans {}

# Place one cluster's cells on the rows nearest its target, in runs of a share of its width, and fix them
# there. A cell that would overlap anything steps past it.
proc place_cluster {cells target_x target_y region} {
    lassign $region label region_lx region_ly region_ux region_uy
    set total 0
    set widest 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        incr total $width
        set widest [expr {max($widest, $width)}]
    }
    set run [expr {$total / $::env(SPARE_ROWS) + $widest}]
    set candidates {}
    foreach row $::site_rows {
        lassign $row object lx ly ux uy site
        if {$ly < $region_ly || $uy > $region_uy} continue
        if {min($ux, $region_ux) - max($lx, $region_lx) < $run} continue
        lappend candidates [list [expr {abs(($ly + $uy) / 2 - $target_y)}] $row]
    }
    set queue $cells
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign [lindex $candidate 1] object row_lx row_ly row_ux row_uy site
        set lx [expr {max($row_lx, $region_lx)}]
        set ux [expr {min($row_ux, $region_ux)}]
        set start [expr {max($lx, min($ux - $run, $target_x - $run / 2))}]
        set x [expr {$row_lx + int(ceil(($start - $row_lx) / double($site))) * $site}]
        set spans [row_obstacles $row_ly $row_uy]
        set limit [expr {min($ux, $x + $run)}]
        while {[llength $queue]} {
            set inst [lindex $queue 0]
            set width [[$inst getMaster] getWidth]
            set moved 1
            while {$moved} {
                set moved 0
                foreach span $spans {
                    lassign $span span_lx span_ux
                    if {$x < $span_ux && $x + $width > $span_lx} {
                        set x [expr {$row_lx + int(ceil(($span_ux - $row_lx) / double($site))) * $site}]
                        set moved 1
                    }
                }
            }
            if {$x + $width > $limit} break
            $inst setOrient [$object getOrient]
            $inst setLocation $x $row_ly
            $inst setPlacementStatus FIRM
            lappend ::spare_spans [list $row_ly $row_uy $x [expr {$x + $width}]]
            set x [expr {$x + $width}]
            set queue [lrange $queue 1 end]
        }
        if {![llength $queue]} {
            return
        }
    }
    error "cluster at [microns $target_x] [microns $target_y] in $label has no room for [llength $queue] cells"
}

# create, tie and place the clusters
# Every input is tied low. A tie cell drives a few spares' inputs and stands just west of them. Outputs are
# left open. Spare gates and their ties are kept from repair. Spare flops are not, because the tree builder
# refuses a kept flop, and no clock reaches them.
set index 0
set kept {}
set spare_count 0
set tie_count 0
set centres {}
foreach target $targets {
    lassign $target label region target_x target_y count
    set cells {}
    set slot 0
    set tie ""
    set tie_loads 0
    set tie_index 0
    foreach {master copies} $mix {
        for {set copy 0} {$copy < $copies} {incr copy} {
            set inst [odb::dbInst_create $block $master spare_${index}_$slot]
            incr slot
            set inputs [lmap iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set iterm
            }]
            if {$tie eq "" || $tie_loads + [llength $inputs] > $tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master tie_spare_${index}_$tie_index]
                set tie_net [odb::dbNet_create $block tie_spare_low_${index}_$tie_index]
                incr tie_index
                [$tie findITerm $tie_pin] connect $tie_net
                lappend kept $tie $tie_net
                lappend cells $tie
                set tie_loads 0
                incr tie_count
            }
            foreach iterm $inputs {
                $iterm connect $tie_net
            }
            incr tie_loads [llength $inputs]
            if {![$master isSequential]} {
                lappend kept $inst
            }
            lappend cells $inst
            incr spare_count
        }
    }
    place_cluster $cells $target_x $target_y $region
    set lx 1e18
    set ly 1e18
    set ux -1e18
    set uy -1e18
    foreach inst $cells {
        set box [$inst getBBox]
        set lx [expr {min($lx, [$box xMin])}]
        set ly [expr {min($ly, [$box yMin])}]
        set ux [expr {max($ux, [$box xMax])}]
        set uy [expr {max($uy, [$box yMax])}]
    }
    lappend centres [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
    puts [format "cluster %d in %s: %d registers in its cell, at %.1f %.1f um, %.1f x %.1f um" $index $label $count \
        [microns [expr {($lx + $ux) / 2}]] [microns [expr {($ly + $uy) / 2}]] [microns [expr {$ux - $lx}]] [microns [expr {$uy - $ly}]]]
    incr index
}
foreach object $kept {
    $object setDoNotTouch 1
}
set spare_area [expr {$index * $cluster_area}]
puts [format "%d spare cells and %d tie cells in %d clusters, %.1f um2 of spares, %.2f%% of the standard-cell area" \
    $spare_count $tie_count $index $spare_area [expr {100.0 * $spare_area / $cell_area}]]

# reach of the clusters
# Every register in the band or a gap must lie within the reach of a cluster's centre.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set farthest 0.0
set far_register ""
foreach register $registers {
    lassign $register x y
    set inside 0
    foreach region $regions {
        lassign $region label lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
            set inside 1
        }
    }
    if {!$inside} continue
    set nearest 1e18
    foreach centre $centres {
        lassign $centre centre_x centre_y
        set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set far_register [list [microns $x] [microns $y]]
    }
}
puts [format "farthest register from a cluster: %.1f um, at %s" [expr {$farthest / $dbu}] $far_register]
if {$farthest > $reach} {
    error [format "a register at %s is %.1f um from the nearest cluster, over %s um" $far_register \
        [expr {$farthest / $dbu}] $::env(SPARE_REACH)]
}

# supplies of the new cells
global_connect

save_stage spares
