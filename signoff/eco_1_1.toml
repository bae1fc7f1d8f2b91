# release 1.1: the ECO of eco/1_1 on the routed 1.0 databases, judged against the RTL of rtl/ and its
# synthesized netlist
include = ["signoff/liskeard_vd.limits.toml", "signoff/block.toml", "signoff/eco_1_1_$variant.toml"]
design = "design.json"
name = "liskeard_vd-eco_1_1-$variant"

[vars]
variant = "base"

[files]
synth = "build/eco/synth/liskeard_vd.v"
def = "build/eco/$variant/final.def"
gds = "build/eco/$variant/final.gds"
