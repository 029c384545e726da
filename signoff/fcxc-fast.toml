include = ["signoff/fcxc-fast.limits.toml", "signoff/fcxc.common.toml", "signoff/grade-fast.toml"]
name = "fcxc-fast"

# the build folder of the layout, which a trial can point elsewhere with -D
[vars]
layout = "build/fcxc"

[files]
synth = "$layout/synth/fcx.v"
def = "$layout/final/fcx.def"
gds = "$layout/final/fcx.gds"
