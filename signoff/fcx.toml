include = ["signoff/fcx.limits.toml", "signoff/fcx.common.toml"]

[files]
synth = "build/fcx/synth/fcx.v"
def = "build/fcx/final/fcx.def"
gds = "build/fcx/final/fcx.gds"
