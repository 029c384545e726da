# Common set-up for every layout stage

set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}

# Open a stage's database, or link the netlist for the first one.
proc open_stage {input} {
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_verilog $input
        link_design $::top
    }
}

# Read the functional constraints with the kit's wire values. The clock wires are estimated on M5, which
# carries the trunks, because the kit's average clock value is nearly three times M5's resistance.
proc read_constraints {} {
    read_sdc $::env(FUNC_SDC)
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Source the stage hook of the tools in use, where there is one.
proc stage_hook {name} {
    if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/$name.tcl]} {
        puts "stage hook $name"
        source $::env(STAGE_HOOKS)/$name.tcl
    }
}

# Write the stage's database, its DEF and its netlist.
proc save_stage {name} {
    set out $::env(STAGE_OUT)
    write_db $out/$name.odb
    write_def $out/$name.def
    write_verilog $out/$name.v
    puts "saved $out/$name.odb"
}

# Name the scan twin of a flop master, or nothing if it has none.
proc scan_twin {name} {
    if {[regsub {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name {SDFHx\1_ASAP7_75t_\2} twin]} {
        return $twin
    }
    if {[regsub {^DFFLQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name {SDFLx\1_ASAP7_75t_\2} twin]} {
        return $twin
    }
    return ""
}

# Route signals on M2 to M7; M1 holds the cells' pins and M8 and M9 the supply.
proc set_layers {} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
