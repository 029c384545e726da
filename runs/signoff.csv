name,figure,value
fcx,bench_bench_payload_gbps,132.8
fcx,bench_frame_latency_cycles,8
fcx,bench_payload_gbps,132.8
fcx,bench_rrdy_latency_cycles,2
fcx,cell_area_um2,7751.89
fcx,core_area_um2,40339.4
fcx,die_area_um2,42198.6
fcx,excepted_endpoints,284
fcx,exceptions,12
fcx,hold_slack_ns,0.003011
fcx,max_delays_ns,0.941176
fcx,period_ns,0.941176
fcx,power_mw,64.0559
fcx,setup_slack_ns,0.039228
fcx,standard_cell_power_mw,11.992
fcx,synth_cells,35135
fcx,timed_endpoints,55016
fcx,wire_length_um,513750
fcx-eco,bench_bench_payload_gbps,132.8
fcx-eco,bench_frame_latency_cycles,8
fcx-eco,bench_payload_gbps,132.8
fcx-eco,bench_rrdy_latency_cycles,2
fcx-eco,cell_area_um2,7751.89
fcx-eco,core_area_um2,40339.4
fcx-eco,die_area_um2,42198.6
fcx-eco,excepted_endpoints,284
fcx-eco,exceptions,12
fcx-eco,hold_slack_ns,0.003011
fcx-eco,max_delays_ns,0.941176
fcx-eco,period_ns,0.941176
fcx-eco,power_mw,64.0559
fcx-eco,setup_slack_ns,0.039228
fcx-eco,synth_cells,35135
fcx-eco,timed_endpoints,55016
fcx-eco,wire_length_um,513762
fcx-overrun,bench_bench_payload_gbps,132.8
fcx-overrun,bench_frame_latency_cycles,8
fcx-overrun,bench_payload_gbps,132.8
fcx-overrun,bench_rrdy_latency_cycles,2
fcx-overrun,cell_area_um2,8509.75
fcx-overrun,core_area_um2,40339.4
fcx-overrun,die_area_um2,42198.6
fcx-overrun,excepted_endpoints,284
fcx-overrun,exceptions,12
fcx-overrun,hold_slack_ns,0.009488
fcx-overrun,max_delays_ns,0.941176
fcx-overrun,period_ns,0.941176
fcx-overrun,power_mw,66.7297
fcx-overrun,setup_slack_ns,0.052125
fcx-overrun,synth_cells,37674
fcx-overrun,timed_endpoints,56892
fcx-overrun,wire_length_um,537934
