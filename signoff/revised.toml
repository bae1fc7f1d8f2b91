# the revised outline, laid out again from the base's closed netlist
include = "signoff/power_revised.toml"

# Placement, clock tree and routing are redone, and only sizes and buffers may change, so the
# logic is proved equal to the base's final netlist and the pins keep their edges and order.
[frozen]
start = "build/flow/base/final.def"
keep = ["logic", "pin_order"]
reason = "the revised outline relays the base's closed netlist; sizing and buffering only"
