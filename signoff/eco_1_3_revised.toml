include = "signoff/power_revised.toml"

# The revised outline takes the same edits by name, each routed to its own layout, so its logic stays
# equal to the base's 1.3 layout and its pins keep their edges and order.
[frozen]
start = "build/eco_1_3/base/final.def"
keep = ["logic", "pin_order"]
reason = "the revised outline carries the base's netlist, its 1.1 patch, the same spare pool and the same 1.3 edits; sizing and buffering only"
