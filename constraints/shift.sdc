# Okeechobee-FCX scan shift mode

# scan_clk
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Shift mode selects scan_clk in every clock mux and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_clk_ports [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$scan_clk_ports -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clk_ports -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clk_ports -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clk_ports -min 0 [get_ports {scan_out[*]}]

# functional ports
# Every register runs on scan_clk while shifting, so the functional ports are timed against it with the
# scan budget. The tester holds the inputs, the functional clocks among them, and ignores the outputs.
set functional_inputs [get_ports {fc_clk fc_clk2 ring_clk rx*_valid rx*_start rx*_end rx*_error rx*_data[*] rx*_byte_en[*] wc_ready evt_ready ring_in_valid ring_in_data[*]}]
set functional_outputs [get_ports {rx*_rrdy_req wc_valid wc_addr[*] wc_data[*] wc_byte_en[*] evt_valid evt_data[*] ring_out_valid ring_out_data[*]}]
set_input_delay {*}$scan_clk_ports -max 2000 $functional_inputs
set_input_delay {*}$scan_clk_ports -min 0 $functional_inputs
set_output_delay {*}$scan_clk_ports -max 2000 $functional_outputs
set_output_delay {*}$scan_clk_ports -min 0 $functional_outputs

# asynchronous resets
# The resets are asserted asynchronously at the clear pins of fcx_reset_sync and released through its flops.
# Their wires are bounded to 941.176 ps, one fc_clk period of the base grade, at both speed grades, since no
# functional clock runs while shifting. Hold has no meaning for an asynchronous assertion.
set reset_inputs [get_ports {fc_rst_n fc2_rst_n ring_rst_n}]
set_max_delay 941.176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# synchronizer first stages
# The D pins of the first stages keep their hold check. No session holds scan_en low, so this check stands
# in for capture hold, and in capture every domain runs on scan_clk, where these paths are synchronous.
