# Hand-off views

set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

# technology, cells and one corner's Liberty
# A view is written in a session with one corner alone, because with several corners loaded the fast view
# takes the slow clock-to-output and hides hold misses at the level above.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

# routed design with its extracted wires
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# one mode's constraints as the timer holds them
# The project's constraints count each port budget from the register nearest the mean clock arrival, which
# the sign-off installation's sdc.tcl finds. On the built tree the timer holds that register's clock pin as
# the delay's reference pin, so the written file needs nothing from that installation.
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
    set grade $::env(FCX_GRADE)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    # write_sdc keeps every kind of constraint that the project's files set, the SRAM's derate on its lib cell
    # and the propagated clocks among them. It leaves out the tree flag and the mean-arrival procedures,
    # which set_propagated_clock and the reference pins replace, so nothing is added back.
    set written $::env(HANDOFF_WORK)/${top}_${grade}_${mode}_$corner.written.sdc
    write_sdc -digits 6 $written
    puts "handoff: wrote $written from $::env(HANDOFF_SDC) at $corner, $grade grade"
} else {
    # functional constraints as handed over, without their driving cells
    # The views model functional mode alone. The level above drives the ports with its own cells, and a
    # driving cell's delay would count into every arc of the view.
    read_sdc $::env(HANDOFF_SDC)

    # timing view of this corner
    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
    puts "handoff: wrote $out/${top}_$corner.lib"

    # abstract and netlist, once
    # Every layer in use is blocked over the whole die, because the level above may route no signal over the
    # block, and an abstract of the block's own shapes would leave its free tracks open to that router.
    if {$corner eq "ss"} {
        write_abstract_lef -bloat_occupied_layers $out/$top.lef
        write_verilog $out/$top.v
        puts "handoff: wrote $out/$top.lef and $out/$top.v"
    }
}
