include = ["signoff/fcx-fast.limits.toml", "signoff/fcx.common.toml", "signoff/grade-fast.toml"]
name = "fcx-fast"

# the build folder of the layout, which a trial can point elsewhere with -D
[vars]
layout = "build/fcx"

[files]
synth = "$layout/synth/fcx.v"
def = "$layout/final/fcx.def"
gds = "$layout/final/fcx.gds"
