# Utilization and SLVT share

set def_file $::env(CHECK_DEF)
set out_dir $::env(CHECK_OUT)
set slvt_limit $::env(SLVT_SHARE_MAX)
set utilization_limit $::env(UTILIZATION_MAX)
set failures 0

proc fail {text} {
    global failures
    puts "cell report: FAIL $text"
    incr failures
}

proc finish {} {
    global failures
    if {$failures} {
        puts "cell report: FAIL ($failures)"
        exit 1
    }
    puts "cell report: PASS"
    exit 0
}

# read the layout
if {![file readable $def_file]} {
    fail "no layout at $def_file"
    finish
}
puts "cell report: reading $def_file"
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
    fail "the layout has no core rows"
    finish
}

# Sort every instance into macros, physical-only cells (taps, fill, decap) and logic cells, and count the
# Vt flavour of each logic cell from its master name.
set macro_area 0.0
set macros 0
set logic_area 0.0
set physical_area 0.0
set fill_area 0.0
array set flavour {R 0 L 0 SL 0}
set unplaced 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name] || [string match ENDCAP* [$master getType]]} {
        set physical_area [expr {$physical_area + $area}]
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        lappend unknown $name
        continue
    }
    incr flavour($vt)
    set logic_area [expr {$logic_area + $area}]
}

# sanity
if {[llength $unknown]} {
    fail "[llength $unknown] cells have no Vt flavour in their name, for example [lindex $unknown 0]"
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}
set logic_cells [expr {$flavour(R) + $flavour(L) + $flavour(SL)}]
if {$logic_cells == 0} {
    fail "the layout has no standard cells"
    finish
}

# figures
set utilization [expr {($logic_area + $physical_area + $macro_area) / $core_area}]
set slvt_share [expr {double($flavour(SL)) / $logic_cells}]
file mkdir $out_dir
set table [open $out_dir/cells.txt w]
puts $table "layout              $def_file"
foreach {label value} [list \
        "core area um2" [format %.1f $core_area] \
        "logic cells" $logic_cells \
        "  RVT" $flavour(R) \
        "  LVT" $flavour(L) \
        "  SLVT" $flavour(SL) \
        "logic cell area um2" [format %.1f $logic_area] \
        "tap cell area um2" [format %.1f $physical_area] \
        "macros" $macros \
        "macro area um2" [format %.1f $macro_area] \
        "fill area um2 (not counted)" [format %.1f $fill_area] \
        "utilization %" [format %.2f [expr {100 * $utilization}]] \
        "SLVT share %" [format %.2f [expr {100 * $slvt_share}]]] {
    puts $table [format "%-28s %s" $label $value]
    puts [format "cell report: %-28s %s" $label $value]
}
close $table

# limits
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT share %.2f%% is over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
if {$utilization > $utilization_limit} {
    fail [format "utilization %.2f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}
finish
