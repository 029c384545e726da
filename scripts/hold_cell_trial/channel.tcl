# SRAM channel filled with hold cells

source [file dirname [info script]]/trial.tcl

# open an incremental routing session
global_route -start_incremental
set held [hold_placed]

# put a chain before every input pin of the SRAMs beside the channel
lassign [channel_pins $::env(HOLD_TRIAL_CHANNEL)] pins channel
set cells {}
set targets {}
foreach pin $pins {
    lassign [pin_xy $pin] x y
    foreach inst [buffer_pin $pin $::env(HOLD_TRIAL_CHANNEL_CHAIN) $x $y hold_trial_channel] {
        lappend cells $inst
        lappend targets [list $x $y]
    }
}
lassign $channel left bottom right top
puts [format "hold cell trial: channel %d from x %.3f to %.3f, %d cells on %d SRAM inputs" $::env(HOLD_TRIAL_CHANNEL) \
    [microns $left] [microns $right] [llength $cells] [llength $pins]]

# legalize the new cells beside the held ones
detailed_placement
release_placed $held
report_cells channel $cells $targets

finish_part channel
