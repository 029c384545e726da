# Layout with its hold repair undone

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Bypass every hold buffer: move its loads onto its input net, then remove it.
set removed 0
foreach inst [$block getInsts] {
    if {![string match $::env(HOLD_BUFFER_PATTERN) [$inst getName]]} continue
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    if {$input_net eq "" || $output_net eq ""} continue
    foreach load [$output_net getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $input_net
    }
    foreach bterm [$output_net getBTerms] {
        $bterm disconnect
        $bterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
}
puts "removed $removed hold buffers"

# Drop the wires, which no longer reach every pin, so that the damaged copy is timed from placement.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $::env(BAD_DEF)
