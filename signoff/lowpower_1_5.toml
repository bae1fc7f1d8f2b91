# Release 1.5, the power recovery of the 1.175 GHz product: release 1.3's function with the register files'
# clocks gated by access, its own synthesis and layouts of both outlines, timed at 851/1702 ps
include = ["signoff/liskeard_vd.limits.toml", "signoff/lowpower_1_5.limits.toml", "signoff/block.toml",
  "signoff/modes.toml", "signoff/lowpower_1_5_$variant.toml"]
design = "lowpower_1_5/design.json"
name = "liskeard_vd-lowpower_1_5-$variant"

[vars]
variant = "base"

[files]
synth = "build/lowpower_1_5/synth/liskeard_vd.v"
def = "build/lowpower_1_5/$variant/final.def"
gds = "build/lowpower_1_5/$variant/final.gds"

# Release 1.3's routed layout of the same outline, without the register-file gates, in 1.5's place. Sign-off
# takes no fault in its goals or its record, so equivalence with the 1.5 synthesized netlist catches it, at
# the 48 register-file clock pins; make lp15-goal-fails shows the power goal failing on the same layouts.
[[fault]]
name = "layout_of_1_3"
build = "make lp15-fault-layout-1-3 FAULT_VARIANT=$variant"
needs = ["build/eco_1_3/$variant/final.def", "build/eco_1_3/$variant/final.gds", "build/eco_1_3/$variant/final.v"]
fails = "equiv"
