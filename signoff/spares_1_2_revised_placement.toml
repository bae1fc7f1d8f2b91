# The revised outline's whole run holds its logic to the base's 1.2 layout, so its placement against its own
# routed 1.1 layout is judged by this second configuration, run with --only
# lock,design,bench,placement,frozen,goals, since the locked goals need the bench's and the placement's figures.
include = ["signoff/liskeard_vd.limits.toml", "signoff/block.toml", "signoff/power_revised.toml"]
design = "design.json"
name = "liskeard_vd-spares_1_2_placement-revised"

[vars]
variant = "revised"

[files]
synth = "build/eco/synth/liskeard_vd.v"
def = "build/spares/revised/final.def"
gds = "build/spares/revised/final.gds"

[frozen]
start = "build/eco/revised/final.def"
keep = ["logic", "placement", "clock_tree", "pins", "outline"]
except = ["spare_*"]
reason = "release 1.2 adds only the spare cells (named spare_*), with their inputs tied and their outputs open"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
