run,variant,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,basis
synth_d6_aim1,base,synthesis,3,,,,,8543,36123,synthesis estimate; DECODERS=6; aim 1
synth_d8_aim1,base,synthesis,0,,,,,11385,47754,synthesis estimate; DECODERS=8; aim 1
synth_d8,base,synthesis,129,,,,,11604,49749,synthesis estimate; DECODERS=8; aim 0.85
