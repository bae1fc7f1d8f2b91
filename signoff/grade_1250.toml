# The 1.25 GHz grade of release 1.3's function: its own synthesis and layouts of both outlines, timed at
# 800 ps (core_clk) and 1600 ps (axi_clk)
include = ["signoff/liskeard_vd.limits.toml", "signoff/grade_1250.limits.toml", "signoff/block.toml",
  "signoff/grade_1250_$variant.toml"]
design = "grade_1250/design.json"
name = "liskeard_vd-grade_1250-$variant"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/grade_1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1250/shift.sdc"]

[files]
synth = "build/grade_1250/synth/liskeard_vd.v"
def = "build/grade_1250/$variant/final.def"
gds = "build/grade_1250/$variant/final.gds"

# release 1.3's routed layout of the same outline, closed at 851 ps, in the grade's place must fail timing
[[fault]]
name = "layout_of_1_3"
build = "make grade-fault-layout-1-3 FAULT_VARIANT=$variant"
needs = ["build/eco_1_3/$variant/final.def", "build/eco_1_3/$variant/final.gds", "build/eco_1_3/$variant/final.v"]
fails = "slack"
