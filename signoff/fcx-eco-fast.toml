include = ["signoff/fcx-fast.limits.toml", "signoff/fcx.common.toml", "signoff/grade-fast.toml", "signoff/fcx-eco.common.toml"]
name = "fcx-eco-fast"
