include = ["signoff/fcx.limits.toml", "signoff/fcx.common.toml"]

[files]
synth = "build/fcx/synth/fcx.v"
def = "build/fcx/final/fcx.def"
gds = "build/fcx/final/fcx.gds"

# Release 1.3 recovers area and power in a respin of the release 1.2 function. Both bounds are 3% below run
# 15, the respin before any recovery: 8,523.96 um2 of standard cells, and 66.769 mW of workload power of which
# the SRAMs took 52.062 mW.
[[goal]]
figure = "cell_area_um2"
max = 8268.24

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 14.2662
