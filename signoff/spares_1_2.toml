# release 1.2: the spare-cell pool added to the routed 1.1 layouts, judged against the RTL of rtl/ (release 1.1's) and its
# synthesized netlist
include = ["signoff/liskeard_vd.limits.toml", "signoff/block.toml", "signoff/spares_1_2_$variant.toml"]
design = "design.json"
name = "liskeard_vd-spares_1_2-$variant"

[vars]
variant = "base"

[files]
synth = "build/eco/synth/liskeard_vd.v"
def = "build/spares/$variant/final.def"
gds = "build/spares/$variant/final.gds"
