# the base outline, laid out from the synthesized netlist
include = "signoff/power_base.toml"
