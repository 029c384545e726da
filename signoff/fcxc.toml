include = ["signoff/fcxc.limits.toml", "signoff/fcxc.common.toml", "signoff/grade-base.toml"]

# the build folder of the layout, which a trial can point elsewhere with -D
[vars]
layout = "build/fcxc"

[files]
synth = "$layout/synth/fcx.v"
def = "$layout/final/fcx.def"
gds = "$layout/final/fcx.gds"

# The standard cells, with taps and the SRAMs, must stay within the flow's ceiling of 70% of the slot's core,
# which leaves 8,117 um2: release 1.4's 7,770.8 um2 plus 4.4%.
[[goal]]
figure = "cell_area_um2"
max = 8110.0

# release 1.4's 12.180 mW of workload power without the SRAMs' share at the base grade, plus 5%
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.789
