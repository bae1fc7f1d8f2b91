# release 1.3: a metal-only change on the routed 1.2 layouts (CONTROL[1] MARGIN_CLEAR and ID[23:16]
# REVISION, built from spare cells), judged against the RTL of rtl/ (release 1.3's) and its synthesized netlist
include = ["signoff/liskeard_vd.limits.toml", "signoff/block.toml", "signoff/modes.toml", "signoff/eco_1_3_$variant.toml"]
design = "design.json"
name = "liskeard_vd-eco_1_3-$variant"

[vars]
variant = "base"

[files]
synth = "build/eco_1_3/synth/liskeard_vd.v"
def = "build/eco_1_3/$variant/final.def"
gds = "build/eco_1_3/$variant/final.gds"

# the register port of release 1.2, without MARGIN_CLEAR or REVISION, must fail the bench
[[fault]]
patch = "tests/faults/release_1_2_registers.patch"
fails = "bench"

# an edit list with mask bit 1's select on decoder 2's decode, applied in place of the released one
[[fault]]
name = "edit_wrong_net"
build = "make eco13-wrong-net WRONG_VARIANT=$variant"
needs = ["build/spares/$variant/9_eco.odb", "build/spares/$variant/final.v", "build/spares/$variant/final.def"]
fails = "equiv"
