include = "signoff/power_revised.toml"

# The revised outline takes the same netlist patch as the base, so its logic stays equal to the base's
# final layout and its pins keep their edges and order.
[frozen]
start = "build/eco/base/final.def"
keep = ["logic", "pin_order"]
reason = "the revised outline carries the base's closed netlist with the same ECO; sizing and buffering only"
