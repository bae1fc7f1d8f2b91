# Release 1.3's routed layouts judged as release 1.5 (--only power,goals): the power goal must fail on them
include = ["signoff/liskeard_vd.limits.toml", "signoff/lowpower_1_5.limits.toml", "signoff/block.toml",
  "signoff/modes.toml", "signoff/power_$variant.toml"]
design = "lowpower_1_5/design.json"
name = "liskeard_vd-lowpower_1_5_on_1_3-$variant"

[vars]
variant = "base"

[files]
synth = "build/lowpower_1_5/synth/liskeard_vd.v"
def = "build/eco_1_3/$variant/final.def"
gds = "build/eco_1_3/$variant/final.gds"
