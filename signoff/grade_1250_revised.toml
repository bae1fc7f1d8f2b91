include = "signoff/power_revised.toml"

# The revised grade lays out the base grade's closed netlist, scan chains included, and takes the same
# spare pool, so its logic and pin order stay those of the base grade.
[frozen]
start = "build/grade_1250/base/final.def"
keep = ["logic", "pin_order"]
reason = "the revised grade carries the base grade's closed netlist and the same spare pool; sizing and buffering only"
