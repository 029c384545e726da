# Spare cells of a layout, and nets beside a cluster

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/metal_eco_patch.tcl
set start $::env(ECO_START)
if {![file exists $start]} {
    puts "metal eco spares: FAIL no start layout at $start"
    exit 1
}
open_stage $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count the free spares of each cluster
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $inst $x $y]
}
if {![dict size $clusters]} {
    puts "metal eco spares: FAIL the layout has no spare cells"
    exit 1
}
set centres [dict create]
foreach cluster [lsort -integer [dict keys $clusters]] {
    set free [dict create]
    set used 0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry [dict get $clusters $cluster] {
        lassign $entry inst x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[eco_patch::spare_use $inst] ne ""} {
            incr used
            continue
        }
        regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} function
        dict incr free $function
    }
    set count [llength [dict get $clusters $cluster]]
    set centre_x [expr {$sum_x / $count / $dbu}]
    set centre_y [expr {$sum_y / $count / $dbu}]
    dict set centres $cluster [list $centre_x $centre_y]
    puts [format "metal eco spares: cluster %d at %.1f %.1f um, %d of %d in use, free: %s" $cluster $centre_x $centre_y \
        $used $count [join [lmap {function number} $free {string cat $function " " $number}] ", "]]
}

if {$::env(ECO_CLUSTER) eq ""} {
    exit 0
}
set cluster $::env(ECO_CLUSTER)
if {![dict exists $centres $cluster]} {
    puts "metal eco spares: FAIL no cluster $cluster"
    exit 1
}
lassign [dict get $centres $cluster] centre_x centre_y
set radius $::env(ECO_RADIUS)

# time the layout with its own parasitics
load_mode func $::env(FUNC_SDC) {ss ff}
load_mode shift $::env(SHIFT_SDC) {ss ff}
read_spef [file rootname $start].spef

proc distance {iterm} {
    lassign [$iterm getAvgXY] found x y
    expr {hypot($x / double($::dbu) - $::centre_x, $y / double($::dbu) - $::centre_y)}
}

# Take the data inputs of logic cells beside the cluster, on nets that a logic cell beside it drives. Clock,
# scan and tie pins, kept nets and SRAM pins are left out, because a pair must not go on any of them.
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[eco_patch::is_tie_net [$net getName]] || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [distance $driver] > $radius} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {SE SI} || [[$inst getMaster] isBlock] || [eco_patch::is_spare_name [$inst getName]]} continue
        if {[distance $iterm] > $radius} continue
        set pin [get_pins "[$inst getName]/$pin_name"]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} continue
        lappend candidates [list [$inst getName]/$pin_name [$net getName] $setup $hold [distance $iterm] [distance $driver] \
            [expr {min($setup, $hold)}]]
    }
}

# list them by the smaller of their setup and hold slack
puts [format "metal eco spares: %d inputs within %s um of cluster %d, by the smaller slack" [llength $candidates] $radius $cluster]
puts [format "  %-56s %-14s %9s %9s %7s %7s" input net setup_ps hold_ps load_um drive_um]
foreach candidate [lrange [lsort -real -decreasing -index 6 $candidates] 0 19] {
    lassign $candidate input net setup hold load drive
    puts [format "  %-56s %-14s %9.1f %9.1f %7.1f %7.1f" $input $net $setup $hold $load $drive]
}
