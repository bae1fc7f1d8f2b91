# A metal-only change rehearsed on a scratch copy of the 1.2 base layout, and not released: two spare
# inverters wired as a buffer into one register-port net. Run with --only frozen; the damaged copies of
# tests/cases/rehearsal_*.tcl are read with -D layout=NAME and must fail.
include = ["signoff/liskeard_vd.limits.toml", "signoff/block.toml", "signoff/modes.toml", "signoff/power_base.toml"]
design = "design.json"
name = "liskeard_vd-rehearsal_1_2-$layout"

[vars]
variant = "base"
layout = "base"

[files]
synth = "build/eco/synth/liskeard_vd.v"
def = "build/rehearsal/$layout/final.def"

[frozen]
start = "build/spares/base/final.def"
keep = ["base_layers"]
reason = "a metal-only change: spare cells are rewired and no cell, place or fill may change"
