# Worst path report

source [file dirname [info script]]/timing_session.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set delay $::env(PATH_DELAY)
set path_count $::env(PATH_COUNT)
set stage_count $::env(PATH_STAGES)
set parasitics [open_corner]

# Time on-chip variation with the common clock path credited, as sign-off does.
set_operating_conditions -analysis_type on_chip_variation

# clock tree
foreach clock [all_clocks] {
    has_clock_tree [get_property $clock name] [all_registers -clock $clock -clock_pins] $::env(CLOCK_LEAF_MAX)
}
set check [dict get {max setup min hold} $delay]
set group ${check}_${mode}_$corner
load_path_classes $mode
if {$failures} {
    finish
}

# Take the worst path to each endpoint, in every path group, and keep the worst few endpoints overall.
puts "$check_name: $path_count worst $check paths at $corner in $mode mode"
set found {}
foreach path [find_timing_paths -path_delay $delay -group_path_count [expr {2 * $path_count}] -endpoint_path_count 1] {
    lappend found [list [get_property $path slack] $path]
}
set worst {}
set ends [dict create]
foreach entry [lsort -real -index 0 $found] {
    set path [lindex $entry 1]
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $ends $end]} continue
    dict set ends $end 1
    lappend worst $path
    if {[llength $worst] == $path_count} break
}
if {[llength $worst] < $path_count} {
    fail "$group: only [llength $worst] timed endpoints, not $path_count"
    finish
}

# Write each path with its largest steps: the delay that each cell or wire adds to the arrival.
file mkdir $::env(CHECK_OUT)
set text [open $::env(CHECK_OUT)/$group.txt w]
set table [open $::env(CHECK_OUT)/paths_$group.csv w]
puts $text "$path_count worst $check paths at $corner in $mode mode, one for each endpoint"
puts $text "layout $::env(CHECK_DEF), parasitics $parasitics"
set rank 0
foreach path $worst {
    incr rank
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set classes [classes_of_path $mode $path]
    set points [get_property $path points]
    if {![llength $points]} {
        fail "$group: path $rank to $end has no points"
        continue
    }
    set steps {}
    set previous ""
    foreach point $points {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$previous ne ""} {
            if {[get_property $pin direction] eq "output"} {
                set kind "cell [get_property [$pin instance] ref_name]"
            } else {
                set kind wire
            }
            lappend steps [list [expr {$arrival - $previous}] [get_full_name $pin] $kind $arrival]
        }
        set previous $arrival
    }
    set last [get_property [lindex $points end] arrival]
    set required [get_property [lindex $points end] required]
    set first [get_property [lindex $points 0] arrival]

    puts $text ""
    puts $text [format "%d. slack %.1f ps, class %s" $rank $slack $classes]
    puts $text "   from $start"
    puts $text "   to   $end"
    puts $text [format "   data leaves at %.1f ps and arrives at %.1f ps, required at %.1f ps, %d points" $first $last \
        $required [llength $points]]
    set largest {}
    foreach step [lrange [lsort -real -decreasing -index 0 $steps] 0 [expr {$stage_count - 1}]] {
        lassign $step increment pin kind arrival
        puts $text [format "   %+8.1f ps  at %8.1f ps  %s (%s)" $increment $arrival $pin $kind]
        lappend largest [format "%s %.1f ps" $pin $increment]
    }
    set row [format "%s,%d,%s,%s,%s,%.1f,%s" $group $rank $start $end $classes $slack [join $largest "; "]]
    puts $table $row
    puts [format "%s: %s %d, slack %.1f ps, %s to %s" $check_name $group $rank $slack $start $end]
}
close $text
close $table
finish
