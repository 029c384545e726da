# Layout with a shift hold buffer in an SRAM channel

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# find the channels
# A channel runs from the pin edge of a mirrored SRAM to the next SRAM on its right.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lsort -integer -index 0 $macros]
set channels {}
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    set left_inst [lindex $left 1]
    if {[$left_inst getOrient] ne "MY"} continue
    set left_box [$left_inst getBBox]
    lappend channels [list [$left_box xMax] [$left_box yMin] [[[lindex $right 1] getBBox] xMin] [$left_box yMax]]
}
if {![llength $channels]} {
    error "no SRAM channel found"
}

proc inside {inst box} {
    lassign $box lx ly ux uy
    set cell [$inst getBBox]
    expr {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy}
}

# Pick the first hold buffer outside every channel whose output drives a scan input, so that it is on a shift
# path whatever else it serves.
set buffers [dict create]
foreach inst [$block getInsts] {
    if {[string match $::env(HOLD_BUFFER_PATTERN) [$inst getName]]} {
        dict set buffers [$inst getName] $inst
    }
}
set chosen ""
foreach name [lsort -dictionary [dict keys $buffers]] {
    set inst [dict get $buffers $name]
    set outside 1
    foreach box $channels {
        if {[inside $inst $box]} {
            set outside 0
        }
    }
    if {!$outside} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                set chosen $inst
            }
        }
    }
    if {$chosen ne ""} break
}
if {$chosen eq ""} {
    error "no hold buffer outside the channels drives a scan input"
}

# Move it to the middle of the easternmost channel, on a row.
lassign [lindex $channels end] lx ly ux uy
set master [$chosen getMaster]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set x [expr {($lx + $ux - [$master getWidth]) / 2 / $site_width * $site_width}]
set y [expr {($ly + $uy) / 2 / $row_height * $row_height}]
lassign [$chosen getLocation] old_x old_y
$chosen setLocation $x $y
puts [format "moved %s from x %.3f y %.3f to x %.3f y %.3f, inside the channel at x %.3f to %.3f" [$chosen getName] \
    [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {$lx / 1000.0}] [expr {$ux / 1000.0}]]

# Drop the wires, which no longer reach the moved pins, so that the damaged copy is timed from placement.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $::env(BAD_DEF)
