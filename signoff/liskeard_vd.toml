# release 1.0, as frozen: the layouts of build/flow, from the RTL in rtl/
include = ["signoff/liskeard_vd.limits.toml", "signoff/block.toml", "signoff/$variant.toml"]
design = "design.json"
name = "liskeard_vd-$variant"

[vars]
variant = "base"

[files]
synth = "build/synth/liskeard_vd.v"
def = "build/flow/$variant/final.def"
gds = "build/flow/$variant/final.gds"
