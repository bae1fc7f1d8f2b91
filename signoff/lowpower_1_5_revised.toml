include = "signoff/power_revised.toml"

# The revised 1.5 layout lays out the base 1.5 layout's closed netlist, scan chains included, and takes the same
# spare pool, so its logic and pin order stay those of the base.
[frozen]
start = "build/lowpower_1_5/base/final.def"
keep = ["logic", "pin_order"]
reason = "the revised 1.5 layout carries the base 1.5 layout's closed netlist and the same spare pool; sizing and buffering only"
