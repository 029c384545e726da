# Settings of the compact derivative fcxc shared by its sign-off configurations
include = ["signoff/block.common.toml", "signoff/fcxc.bumps.toml"]
design = "design.json"

# the kit's SRAM, by name
[[macro]]
name = "fakeram_256x128"
