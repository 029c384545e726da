# Okeechobee-FCX functional mode

# speed grade
# Both grades run the same layout. The base grade takes fc_clk at ten times the 106.25 MHz FC reference and
# the fast grade at eleven; FCX_GRADE chooses one, and the base grade stands when it is unset. The setup
# uncertainty is 3% of each period, rounded up to 0.01 ps.
set grade base
if {[info exists ::env(FCX_GRADE)] && $::env(FCX_GRADE) ne ""} {
    set grade $::env(FCX_GRADE)
}
switch -- $grade {
    base {
        set fc_period 941.176
        set fc_setup_uncertainty 28.24
        set fc2_setup_uncertainty 56.48
    }
    fast {
        set fc_period 855.615
        set fc_setup_uncertainty 25.67
        set fc2_setup_uncertainty 51.34
    }
    default {
        error "func.sdc: unknown speed grade '$grade', expected base or fast"
    }
}
set fc2_period [expr {2 * $fc_period}]

# fc_clk
create_clock -name fc_clk -period $fc_period -waveform [list 0 [expr {$fc_period / 2}]] [get_ports fc_clk]
set_clock_uncertainty -setup $fc_setup_uncertainty [get_clocks fc_clk]
set_clock_uncertainty -hold 8 [get_clocks fc_clk]

# fc_clk2
# fc_clk2 comes from the same PLL as fc_clk with its rising edges on every other fc_clk edge. Both clocks
# start at 0 on their own ports, so the timer times the 2:1 crossings in both directions as synchronous paths.
create_clock -name fc_clk2 -period $fc2_period -waveform [list 0 $fc_period] [get_ports fc_clk2]
set_clock_uncertainty -setup $fc2_setup_uncertainty [get_clocks fc_clk2]
set_clock_uncertainty -hold 8 [get_clocks fc_clk2]

# ring_clk
create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Functional mode holds every scan clock mux on its functional clock and every clock gate's test enable low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set fc_clk_ports [at_mean_arrival fc_clk]
set fc_clk2_ports [at_mean_arrival fc_clk2]
set ring_clk_ports [at_mean_arrival ring_clk]

# west, ingress ports
set west_inputs [get_ports {rx*_valid rx*_start rx*_end rx*_error rx*_data[*] rx*_byte_en[*]}]
set west_outputs [get_ports {rx*_rrdy_req}]
set_input_delay {*}$fc_clk_ports -max 380 $west_inputs
set_input_delay {*}$fc_clk_ports -min 0 $west_inputs
set_output_delay {*}$fc_clk_ports -max 380 $west_outputs
set_output_delay {*}$fc_clk_ports -min 0 $west_outputs

# east, write cache
set east_inputs [get_ports {wc_ready}]
set east_outputs [get_ports {wc_valid wc_addr[*] wc_data[*] wc_byte_en[*]}]
set_input_delay {*}$fc_clk_ports -max 470 $east_inputs
set_input_delay {*}$fc_clk_ports -min 0 $east_inputs
set_output_delay {*}$fc_clk_ports -max 470 $east_outputs
set_output_delay {*}$fc_clk_ports -min 0 $east_outputs

# north, event queue
set north_inputs [get_ports {evt_ready}]
set north_outputs [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$fc_clk2_ports -max 750 $north_inputs
set_input_delay {*}$fc_clk2_ports -min 0 $north_inputs
set_output_delay {*}$fc_clk2_ports -max 750 $north_outputs
set_output_delay {*}$fc_clk2_ports -min 0 $north_outputs

# south, register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clk_ports -max 4000 $ring_inputs
set_input_delay {*}$ring_clk_ports -min 0 $ring_inputs
set_output_delay {*}$ring_clk_ports -max 4000 $ring_outputs
set_output_delay {*}$ring_clk_ports -min 0 $ring_outputs

# scan ports
# In functional mode the scan ports carry nothing, because scan_en holds every scan flop on its functional
# input and scan_mode keeps scan_clk out of the clock muxes. They get 188 ps, a fifth of the base grade's
# fc_clk period, at both grades, so that the ends of the chains stay constrained.
set scan_inputs [get_ports {scan_clk scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$fc_clk_ports -max 188 $scan_inputs
set_input_delay {*}$fc_clk_ports -min 0 $scan_inputs
set_output_delay {*}$fc_clk_ports -max 188 $scan_outputs
set_output_delay {*}$fc_clk_ports -min 0 $scan_outputs

# ring crossings
# ring_clk is asynchronous to the fast clocks, and every signal between them passes a two-flop fcx_sync or
# the data of a handshake that such a synchronizer qualifies. The wires are bounded to one fc_clk period of
# the grade, and hold is left to the synchronizers.
set_max_delay $fc_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {fc_clk fc_clk2}]
set_max_delay $fc_period -ignore_clock_latency -from [get_clocks {fc_clk fc_clk2}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {fc_clk fc_clk2}]
set_false_path -hold -from [get_clocks {fc_clk fc_clk2}] -to [get_clocks ring_clk]

# asynchronous resets
# The resets are asserted asynchronously at the clear pins of fcx_reset_sync and released through its flops.
# Their wires are bounded to one fc_clk period of the grade, and hold has no meaning for an asynchronous
# assertion.
set reset_inputs [get_ports {fc_rst_n fc2_rst_n ring_rst_n}]
set_max_delay $fc_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
