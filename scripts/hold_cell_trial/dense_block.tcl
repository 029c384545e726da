# Dense blocks of hold cells in the north band

source [file dirname [info script]]/trial.tcl

# open an incremental routing session
global_route -start_incremental
set held [hold_placed]

# pack each master into a block of its own
set blocks {}
foreach {master count x y} $::env(HOLD_TRIAL_BLOCKS) {
    set label [lindex [split $master _] 0]
    set masters [lrepeat $::env(HOLD_TRIAL_BLOCK_CHAIN) $master]
    lassign [add_near $label $x $y $masters $count] cells targets
    lappend blocks $label $cells $targets
}

# legalize the new cells beside the held ones
detailed_placement
release_placed $held
foreach {label cells targets} $blocks {
    report_cells $label $cells $targets
}

finish_part dense_block
