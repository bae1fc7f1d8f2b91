# The revised outline's whole run holds its logic to the base's 1.3 layout, so its base layers, pins and
# outline against its own routed 1.2 layout are judged by this second configuration, run with --only
# lock,design,bench,placement,frozen,goals, since the locked goals need the bench's and the placement's figures.
include = ["signoff/liskeard_vd.limits.toml", "signoff/block.toml", "signoff/modes.toml", "signoff/power_revised.toml"]
design = "design.json"
name = "liskeard_vd-eco_1_3_frozen-revised"

[vars]
variant = "revised"

[files]
synth = "build/eco_1_3/synth/liskeard_vd.v"
def = "build/eco_1_3/revised/final.def"
gds = "build/eco_1_3/revised/final.gds"

[frozen]
start = "build/spares/revised/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: spare cells of the 1.2 pool are rewired and only the touched nets are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
