include = ["signoff/fcx.limits.toml", "signoff/fcx.common.toml", "signoff/grade-base.toml", "signoff/fcx-eco.common.toml"]
name = "fcx-eco"
