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

# functional constraints on the built tree
# The copy has no set_driving_cell lines, since the driving cell's delay would count into every arc of the
# view and the level above drives the ports with its own cells.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# timing view of this corner
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
puts "handoff: wrote $out/${top}_$corner.lib"

# abstract and netlist, once
if {$corner eq "ss"} {
    write_abstract_lef $out/$top.lef
    write_verilog $out/$top.v
    puts "handoff: wrote $out/$top.lef and $out/$top.v"
}
