# Hold cells stacked on each other off the sites

source $::env(HOLD_TRIAL_DIR)/trial.tcl

# open an incremental routing session
global_route -start_incremental

# add hold cells on flop inputs beside the first dense block
lassign [add_near stacked 155 118 [list HB1xp67_ASAP7_75t_R] 20] cells targets

# Stack them all on one point half a site off the grid, and fix them there so that no legalizer mends it.
set site [[lindex [$block getRows] 0] getSite]
set x [expr {[dbu 155] / [$site getWidth] * [$site getWidth] + [$site getWidth] / 2}]
set y [expr {[dbu 118] / [$site getHeight] * [$site getHeight]}]
foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
puts [format "stacked %d cells at x %.3f y %.3f" [llength $cells] [microns $x] [microns $y]]

finish_part stacked
