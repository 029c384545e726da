include = ["signoff/fcx.limits.toml", "signoff/fcx.common.toml", "signoff/grade-base.toml"]

# the build folder of the layout, which a trial can point elsewhere with -D
[vars]
layout = "build/fcx"

[files]
synth = "$layout/synth/fcx.v"
def = "$layout/final/fcx.def"
gds = "$layout/final/fcx.gds"

# Release 1.4 adds the fast speed grade on one layout, and the speed may cost at most 5% over release 1.3's
# measured figures at the base grade (run 24): 7,751.9 um2 of standard cells, and 11.992 mW of workload power
# without the SRAMs' share.
[[goal]]
figure = "cell_area_um2"
max = 8139.5

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.592
