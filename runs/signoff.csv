name,figure,value
fcx,bench_bench_payload_gbps,132.8
fcx,bench_frame_latency_cycles,9
fcx,bench_payload_gbps,132.8
fcx,bench_rrdy_latency_cycles,2
fcx,cell_area_um2,7949.79
fcx,core_area_um2,40339.4
fcx,die_area_um2,42198.6
fcx,excepted_endpoints,284
fcx,exceptions,12
fcx,hold_slack_ns,0.001952
fcx,max_delays_ns,0.941176
fcx,period_ns,0.941176
fcx,power_mw,64.5624
fcx,setup_slack_ns,0.13125
fcx,standard_cell_power_mw,12.5074
fcx,synth_cells,35828
fcx,timed_endpoints,55520
fcx,wire_length_um,523607
fcx-eco,bench_bench_payload_gbps,132.8
fcx-eco,bench_frame_latency_cycles,8
fcx-eco,bench_payload_gbps,132.8
fcx-eco,bench_rrdy_latency_cycles,2
fcx-eco,cell_area_um2,7770.83
fcx-eco,core_area_um2,40339.4
fcx-eco,die_area_um2,42198.6
fcx-eco,excepted_endpoints,284
fcx-eco,exceptions,12
fcx-eco,hold_slack_ns,0.003644
fcx-eco,max_delays_ns,0.941176
fcx-eco,period_ns,0.941176
fcx-eco,power_mw,64.2393
fcx-eco,setup_slack_ns,0.129779
fcx-eco,synth_cells,35144
fcx-eco,timed_endpoints,55256
fcx-eco,wire_length_um,502788
fcx-eco-fast,bench_bench_payload_gbps,132.8
fcx-eco-fast,bench_frame_latency_cycles,8
fcx-eco-fast,bench_payload_gbps,132.8
fcx-eco-fast,bench_rrdy_latency_cycles,2
fcx-eco-fast,cell_area_um2,7770.83
fcx-eco-fast,core_area_um2,40339.4
fcx-eco-fast,die_area_um2,42198.6
fcx-eco-fast,excepted_endpoints,284
fcx-eco-fast,exceptions,12
fcx-eco-fast,hold_slack_ns,0.003644
fcx-eco-fast,max_delays_ns,1.79679
fcx-eco-fast,period_ns,0.855615
fcx-eco-fast,power_mw,67.8658
fcx-eco-fast,setup_slack_ns,0.046788
fcx-eco-fast,synth_cells,35144
fcx-eco-fast,timed_endpoints,55256
fcx-eco-fast,wire_length_um,502788
fcx-fast,bench_bench_payload_gbps,132.8
fcx-fast,bench_frame_latency_cycles,9
fcx-fast,bench_payload_gbps,132.8
fcx-fast,bench_rrdy_latency_cycles,2
fcx-fast,cell_area_um2,7949.79
fcx-fast,core_area_um2,40339.4
fcx-fast,die_area_um2,42198.6
fcx-fast,excepted_endpoints,284
fcx-fast,exceptions,12
fcx-fast,hold_slack_ns,0.001952
fcx-fast,max_delays_ns,1.79679
fcx-fast,period_ns,0.855615
fcx-fast,power_mw,68.2013
fcx-fast,setup_slack_ns,0.040764
fcx-fast,synth_cells,35828
fcx-fast,timed_endpoints,55520
fcx-fast,wire_length_um,523607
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
fcxc,bench_bench_payload_gbps,132.8
fcxc,bench_frame_latency_cycles,9
fcxc,bench_payload_gbps,132.8
fcxc,bench_rrdy_latency_cycles,2
fcxc,cell_area_um2,7822.11
fcxc,core_area_um2,31931.4
fcxc,die_area_um2,33592.3
fcxc,excepted_endpoints,284
fcxc,exceptions,12
fcxc,hold_slack_ns,0.004302
fcxc,max_delays_ns,0.941176
fcxc,period_ns,0.941176
fcxc,power_mw,64.4214
fcxc,setup_slack_ns,0.094743
fcxc,standard_cell_power_mw,12.3619
fcxc,synth_cells,35828
fcxc,timed_endpoints,55520
fcxc,wire_length_um,481554
fcxc-fast,bench_bench_payload_gbps,132.8
fcxc-fast,bench_frame_latency_cycles,9
fcxc-fast,bench_payload_gbps,132.8
fcxc-fast,bench_rrdy_latency_cycles,2
fcxc-fast,cell_area_um2,7822.11
fcxc-fast,core_area_um2,31931.4
fcxc-fast,die_area_um2,33592.3
fcxc-fast,excepted_endpoints,284
fcxc-fast,exceptions,12
fcxc-fast,hold_slack_ns,0.004302
fcxc-fast,max_delays_ns,1.79679
fcxc-fast,period_ns,0.855615
fcxc-fast,power_mw,68.0518
fcxc-fast,setup_slack_ns,0.011752
fcxc-fast,synth_cells,35828
fcxc-fast,timed_endpoints,55520
fcxc-fast,wire_length_um,481554
fcxw,bench_bench_payload_gbps,132.89
fcxw,bench_frame_latency_cycles,9
fcxw,bench_payload_gbps,132.89
fcxw,bench_rrdy_latency_cycles,2
fcxw,cell_area_um2,8079.67
fcxw,core_area_um2,40339.4
fcxw,die_area_um2,42198.6
fcxw,excepted_endpoints,284
fcxw,exceptions,12
fcxw,hold_slack_ns,0.005437
fcxw,max_delays_ns,0.941176
fcxw,period_ns,0.941176
fcxw,power_mw,52.3604
fcxw,setup_slack_ns,0.088657
fcxw,standard_cell_power_mw,12.2601
fcxw,synth_cells,36257
fcxw,timed_endpoints,57780
fcxw,wire_length_um,577867
