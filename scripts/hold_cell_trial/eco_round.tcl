# Hold cells added at the ECO stage

source [file dirname [info script]]/trial.tcl

# open an incremental routing session with every routed cell held, as the ECO stage does
global_route -start_incremental
set held [hold_placed]

# add cells on the channel's SRAM inputs
lassign [channel_pins $::env(HOLD_TRIAL_CHANNEL)] pins channel
set cells {}
set targets {}
foreach pin [lrange $pins 0 [expr {$::env(HOLD_TRIAL_ECO_CHANNEL) - 1}]] {
    lassign [pin_xy $pin] x y
    foreach inst [buffer_pin $pin $::env(HOLD_TRIAL_ECO_CHANNEL_CHAIN) $x $y hold_trial_eco_channel] {
        lappend cells $inst
        lappend targets [list $x $y]
    }
}
set parts [list eco_channel $cells $targets]

# add cells beside each dense block
foreach {master count x y} $::env(HOLD_TRIAL_BLOCKS) {
    set label eco_[lindex [split $master _] 0]
    set x [expr {$x + [lindex $::env(HOLD_TRIAL_ECO_OFFSET) 0]}]
    set y [expr {$y + [lindex $::env(HOLD_TRIAL_ECO_OFFSET) 1]}]
    set masters [lrepeat $::env(HOLD_TRIAL_BLOCK_CHAIN) $master]
    lappend parts $label {*}[add_near $label $x $y $masters $::env(HOLD_TRIAL_ECO_BLOCK)]
}

# legalize the new cells and let the rest go
detailed_placement
release_placed $held
foreach {label cells targets} $parts {
    report_cells $label $cells $targets
}

finish_part eco
