# Flow checks on a placed design

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures 0

# constraints
# A pattern of the constraints that finds nothing is reported by the timer as a warning, which the make
# recipe looks for in this log.
puts "flow check: reading $::env(FUNC_SDC)"
read_sdc $::env(FUNC_SDC)
with_output_to_variable setup { check_setup -unconstrained_endpoints -no_clock -verbose }
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup -> count]} {
    puts "FAIL $count unconstrained endpoints"
    incr failures
} else {
    puts "pass no unconstrained endpoint"
}
# Spare flops have their clock pins tied low until an ECO uses them, so they are counted apart.
set unclocked 0
set spare_flops 0
if {[regexp {There (?:is|are) [0-9]+ unclocked register[^\n]*\n((?:  \S+\n?)*)} $setup -> pins]} {
    foreach pin $pins {
        if {[regexp {^spare_[0-9]+_[0-9]+/CLK$} $pin] && [[[$block findInst [file dirname $pin]] findITerm CLK] getNet] ne "NULL" &&
                [string match tie_spare_* [[[[$block findInst [file dirname $pin]] findITerm CLK] getNet] getName]]} {
            incr spare_flops
        } else {
            incr unclocked
        }
    }
}
if {$unclocked} {
    puts "FAIL $unclocked unclocked register or latch pins"
    incr failures
} else {
    puts "pass every register clocked but the $spare_flops spare flops, which are tied off"
}
if {$failures} {
    puts $setup
}

# macros
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL macro [$inst getName] is [$inst getPlacementStatus]"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro [$inst getName] lies outside the core"
        incr failures
    }
    if {[$box xMin] % 1 || [$box yMin] % 1} {
        puts "FAIL macro [$inst getName] is off the manufacturing grid"
        incr failures
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set second [$other getBBox]
        if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
            puts "FAIL macros [$inst getName] and [$other getName] overlap"
            incr failures
        }
    }
}
puts "flow check: $macros macros checked"

# supplies
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open < 5} {
                puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
            }
            incr open
        }
    }
}
if {$open} {
    puts "FAIL $open supply pins unconnected"
    incr failures
} else {
    puts "pass every supply pin connected"
}

if {$failures} {
    puts "flow check: $failures failures"
    exit 1
}
puts "flow check: passed"
