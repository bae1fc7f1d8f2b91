include = "signoff/power_base.toml"
