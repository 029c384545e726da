# Okeechobee-FCX derivative fcxc sign-off limits of the fast speed grade
# The derivative's limits with fc_clk at eleven times the FC reference in place of ten, as fcx's fast grade.
# Only the periods and setup uncertainties of fc_clk and fc_clk2 differ from the base grade's.
# fcx's function, netlist, SRAMs, clocks and port budgets in the compact slot of the level above.
kind = "block"
kit = "asap7"

# planned size: a ceiling at twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# full-load SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 2.5

# clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "fc_clk"
modes = ["func"]
period_ns = 0.855615
uncertainty_ns = [0.008, 0.02567]

[[timing.clock]]
name = "fc_clk2"
modes = ["func"]
period_ns = 1.71123
uncertainty_ns = [0.008, 0.05134]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west: both ingress ports and their R_RDY requests, fc_clk
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# east: egress to the write cache, fc_clk
[[timing.port]]
name = "wc_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# north: event queue, fc_clk2
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

# south: register ring, ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# payload delivered to the write cache with both ports at full rate
[[goal]]
figure = "bench_payload_gbps"
min = 108.8

# frame end at the west pins to its first beat at the east pins, without contention
[[goal]]
figure = "bench_max_frame_latency_cycles"
max = 9

# freed slot to its R_RDY request
[[goal]]
figure = "bench_max_rrdy_latency_cycles"
max = 5

# the level above's slot: die 259.200 x 129.600 um, 2:1, long side west to east
[[goal]]
figure = "die_area_um2"
max = 33592.4
