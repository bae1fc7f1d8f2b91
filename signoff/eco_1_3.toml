# release 1.3: a metal-only change on the routed 1.2 layouts (CONTROL[1] MARGIN_CLEAR and ID[23:16]
# REVISION, built from spare cells), judged against the RTL of rtl/ (release 1.3's) and its synthesized netlist
include = ["signoff/liskeard_vd.limits.toml", "signoff/block.toml", "signoff/eco_1_3_$variant.toml"]
design = "design.json"
name = "liskeard_vd-eco_1_3-$variant"

[vars]
variant = "base"

[files]
synth = "build/eco_1_3/synth/liskeard_vd.v"
def = "build/eco_1_3/$variant/final.def"
gds = "build/eco_1_3/$variant/final.gds"
