include = "signoff/fcx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fcx/synth/fcx.v"
def = "build/fcx/final/fcx.def"
gds = "build/fcx/final/fcx.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
