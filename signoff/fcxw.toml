include = ["signoff/fcxw.limits.toml", "signoff/fcxw.common.toml", "signoff/grade-base.toml"]

# the build folder of the layout, which a trial can point elsewhere with -D
[vars]
layout = "build/fcxw"

[files]
synth = "$layout/synth/fcx.v"
def = "$layout/final/fcx.def"
gds = "$layout/final/fcx.gds"

# fcx's payload rate on the workload run: the shared formatter's ceiling is about 131.1 cycles a 2,048-byte
# frame (132.8 Gbit/s), and one beat lost in every frame would give about 131.8, so the goal lets at most one
# beat in three frames go
[[goal]]
figure = "bench_payload_gbps"
min = 132.5

# release 1.4's 7,770.8 um2 of standard cells at the base grade, plus 5%
[[goal]]
figure = "cell_area_um2"
max = 8159.3

# release 1.4's 12.180 mW of workload power without the SRAMs' share at the base grade, plus 5%
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.789
