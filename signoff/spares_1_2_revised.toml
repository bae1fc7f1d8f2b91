include = "signoff/power_revised.toml"

# The revised outline carries the same pool, by names and masters, placed to its own layout, so its
# logic stays equal to the base's 1.2 layout and its pins keep their edges and order.
[frozen]
start = "build/spares/base/final.def"
keep = ["logic", "pin_order"]
reason = "the revised outline carries the base's closed netlist, its 1.1 patch and the same spare pool; sizing and buffering only"
