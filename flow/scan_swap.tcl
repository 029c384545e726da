# Scan flop swap

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(STAGE_IN)
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Replace each flop that has a scan twin by the twin under the same name, with its clock, data and output
# nets and the scan enable. The flops of fcx_reset_sync have an asynchronous clear and no twin, so they stay.
# The scan inputs are joined when the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        lappend kept "[$inst getName] ([$master getName])"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops"
puts "kept [llength $kept] flops without a scan twin:"
foreach line $kept {
    puts "  $line"
}

save_stage scan_swap
