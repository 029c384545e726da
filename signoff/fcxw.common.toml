# Settings of the derivative fcxw shared by its sign-off configurations
include = ["signoff/block.common.toml", "signoff/fcx.bumps.toml"]
design = "design-fcxw.json"

# the kit's SRAMs, by name
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"
