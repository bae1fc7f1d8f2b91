# The revised outline's whole run holds its logic to the ECO'd base, so its placement against its own
# routed 1.0 layout is judged by this second configuration, run with --only
# lock,design,bench,placement,frozen,goals, since the locked goals need the bench's and the placement's figures.
include = ["signoff/liskeard_vd.limits.toml", "signoff/block.toml", "signoff/power_revised.toml",
  "signoff/eco_1_1_frozen_revised.toml"]
design = "design.json"
name = "liskeard_vd-eco_1_1_placement-revised"

[vars]
variant = "revised"

[files]
synth = "build/eco/synth/liskeard_vd.v"
def = "build/eco/revised/final.def"
gds = "build/eco/revised/final.gds"

# as on the base: no cell of the 1.0 layout moves or changes its size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
