include = "signoff/power_base.toml"

# The ECO places only the cells that the netlist patch adds, in the whitespace of the routed 1.0 base
# layout, and moves no other cell.
[frozen]
start = "build/flow/base/final.def"
keep = ["placement", "pins", "outline"]
reason = "release 1.1 is a netlist ECO on the routed 1.0 base layout"
