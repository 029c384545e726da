# Damaged scan chains for the check of the clock tree stage

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Trace a chain from its scan input into a list of scan flops and latches.
proc chain_cells {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set cells {}
    while {1} {
        set next [scan_input $net]
        if {$next eq ""} break
        set inst [$next getInst]
        lappend cells $inst
        set net [[$inst findITerm [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Q"}]] getNet]
    }
    return $cells
}

# The next SI or latch D pin after a net, through buffers and inverters.
proc scan_input {net {depth 0}} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
            return $iterm
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend cells [$iterm getInst]
        }
    }
    if {$depth < 20} {
        foreach cell $cells {
            set found [scan_input [[$cell findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Move a flop from the middle of chain 3 to the middle of chain 4.
set from [chain_cells 3]
set to [chain_cells 4]
set flop [lindex $from 100]
set after [lindex $from 101]
move_pin [$after findITerm SI] [[$flop findITerm SI] getNet]
set host [lindex $to 100]
move_pin [$flop findITerm SI] [[$host findITerm SI] getNet]
move_pin [$host findITerm SI] [[$flop findITerm QN] getNet]
puts "moved [$flop getName] from chain 3 to chain 4"

# Put a lockup latch between two flops of one tree in chain 5.
set cells [chain_cells 5]
set before [lindex $cells 200]
set behind [lindex $cells 201]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LOCKUP_CELL)] scan_lockup_stray]
[$latch findITerm CLK] connect [[$before findITerm CLK] getNet]
[$latch findITerm D] connect [[$behind findITerm SI] getNet]
set latch_out [odb::dbNet_create $block scan_lockup_stray_q]
[$latch findITerm Q] connect $latch_out
move_pin [$behind findITerm SI] $latch_out
$latch setLocation {*}[$behind getLocation]
$latch setPlacementStatus PLACED
puts "added [$latch getName] between [$before getName] and [$behind getName] in chain 5"

# End chain 6 on a synchronizer's first stage, swapped with its last flop.
set cells [chain_cells 6]
set last [lindex $cells end]
set first_stage ""
foreach inst [$block getInsts] {
    if {[string match *sync_meta* [$inst getName]] && $inst ni $cells} {
        set first_stage $inst
        break
    }
}
if {$first_stage eq ""} {
    error "no synchronizer first stage outside chain 6"
}
set next [scan_input [[$first_stage findITerm QN] getNet]]
set port_buffer [[[[$block findBTerm "scan_out\[6\]"] getNet] getFirstOutput] getInst]
set first_stage_in [[$first_stage findITerm SI] getNet]
move_pin [$first_stage findITerm SI] [[$last findITerm SI] getNet]
move_pin [$last findITerm SI] $first_stage_in
move_pin $next [[$last findITerm QN] getNet]
move_pin [$port_buffer findITerm A] [[$first_stage findITerm QN] getNet]
puts "swapped [$first_stage getName] with [$last getName] at the end of chain 6"

write_def $::env(BAD_DEF)
