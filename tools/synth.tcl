# Synthesis of fcx

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
# Flops without a scan twin, scan flops and clock gates are barred: flops are swapped for scan flops in
# layout, and the only clock gates are those that fcx_clock_gate instantiates.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design
read_rtl -top $top -language 1800-2017 {*}$::env(SYNTH_FILES)

# Registers keep their names and are never joined or stored inverted, so that the gate-level checks can pair
# them with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)
link_design $top

# constraints
foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

# build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# results
write_netlist $out/$top.v
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_results
