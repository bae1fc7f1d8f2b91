run,variant,die_um,netlist_cells,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_and_macro_area_um2,utilization_pct,decided
first_pass,base,234.000 x 117.000,49749,9_eco,18.5,0,8.8,0,0,13602,51.1,outline size from the routed area
first_pass,revised,234.000 x 106.056,49749,9_eco,23.9,0,11.5,0,0,13602,56.2,revised strip of 0.192 um steps
outline_216_trial,base,216.000 x 108.000,49749,9_eco,16.1,0,11.9,0,582,,59.7,router faults at the 128x64 pins of decoders 0 and 3
outline_216_trial,revised,216.000 x 98.400,49749,9_eco,11.9,0,10.5,0,594,,65.6,same faults in the revised outline
strap_clearance_trial,base,216.000 x 108.000,49831,9_eco,15.7,0,12.3,0,1366,,60.1,spines kept off the M5 straps: faults moved to decoders 0 to 3
pin_track_trial,base,216.000 x 108.000,49831,7_droute,39.0,0,3.4,0,0,,60.1,spines put the 128x64 pins clear of M5 tracks: no faults
outline_216,base,216.000 x 108.000,49831,9_eco,38.9,0,3.4,0,0,13613,60.1,first sign-off: static drop 8.92 and 9.22%
outline_216,revised,216.000 x 98.400,49831,9_eco,15.6,0,4.4,0,0,13537,65.9,first sign-off: static drop 7.82 and 7.75%
supply_grid,base,216.000 x 108.000,49831,9_eco,7.4,0,17.0,1,0,13713,60.6,dense grid for the static drop; hold repaired under 5 ps
supply_grid,revised,216.000 x 98.400,49831,9_eco,16.3,0,9.5,2,0,13589,66.1,dense grid for the static drop
relayout_logic_free,revised,216.000 x 98.400,49807,9_eco,8.4,0,12.2,0,0,,66.0,from the base's closed netlist; frozen logic failed on 1557 rebuilt cones
relayout,revised,216.000 x 98.400,49807,9_eco,27.2,0,12.7,0,0,13348,65.5,from the base's closed netlist with its logic kept; frozen passed
relayout,base,216.000 x 108.000,49807,9_eco,7.4,0,17.0,1,0,13597,60.6,unloaded cells removed in the ECO stage
release_1.0,base,216.000 x 108.000,49807,9_eco,7.4,0,17.0,1,0,13597,60.6,clean build of c706659: SIGNOFF PASS and --release PASS
release_1.0,revised,216.000 x 98.400,49807,9_eco,27.2,0,12.7,0,0,13348,65.5,clean build of c706659: SIGNOFF PASS and --release PASS
eco_1_1,base,216.000 x 108.000,49739,9_eco,7.3,0,12.4,4,0,13590,60.6,netlist ECO on the routed 1.0 layout: 25 cells added and 47 removed; SIGNOFF PASS
eco_1_1,revised,216.000 x 98.400,49739,9_eco,27.2,0,12.7,1,0,13341,65.4,netlist ECO on the routed 1.0 layout: 25 cells added and 45 removed; SIGNOFF PASS
release_1.1,base,216.000 x 108.000,49739,9_eco,7.3,0,12.4,4,0,13590,60.6,clean build of 6369347: SIGNOFF PASS and --release PASS
release_1.1,revised,216.000 x 98.400,49739,9_eco,27.2,0,12.7,1,0,13341,65.4,clean build of 6369347: SIGNOFF PASS; --release PASS on its second run
spares_trial,base,216.000 x 108.000,49739,spares,7.3,0,12.4,4,0,13666,60.9,first spare placement in the nearest fill: 59 routed 1.1 nets moved by the router; spots under M2 wires and V1 or V2 vias then left out
spares_1_2,base,216.000 x 108.000,49739,spares,7.3,0,12.4,4,0,13666,60.9,576 spares in the routed 1.1 layout: 0 cells moved and 0 1.1 nets changed; SIGNOFF PASS
spares_1_2,revised,216.000 x 98.400,49739,spares,27.0,0,12.7,1,0,13417,65.8,the same pool in the routed 1.1 layout: 0 cells moved and 0 1.1 nets changed; SIGNOFF PASS
rehearsal_1_2,base,216.000 x 108.000,49739,metal_eco,7.3,0,12.4,4,0,13666,60.9,two spare inverters as a buffer on a register-port net: base_layers kept and proved equal to the RTL; not released
eco_1_3_trial,base,216.000 x 108.000,49729,metal_eco,7.3,0,12.4,-,0,13666,60.9,"the 1.3 edits by hand before the bench was updated: sign-off's layout checks, equiv and the wrong-net fault passed, the bench, still release 1.2's, failed on the ID read"
eco_1_3,base,216.000 x 108.000,49729,metal_eco,7.3,0,12.4,-,0,13666,60.9,MARGIN_CLEAR and REVISION from 19 spares of b1 and d1r0: 37 nets rerouted and no other changed; SIGNOFF PASS
eco_1_3,revised,216.000 x 98.400,49729,metal_eco,27.0,0,12.7,-,0,13417,65.8,the same 139 edits: 37 nets rerouted and net963 moved by the router's repair; SIGNOFF PASS
grade_1250_start,base,216.000 x 108.000,49729,1.3 layout,-41.0,-7262.0,12.4,-,0,13666,60.9,"release 1.3's routed layout timed at 800/1600 ps: ACS loop, re-slice, traceback and monitor short; sign-off reads -33.2 ps"
grade_1250_start,revised,216.000 x 98.400,49729,1.3 layout,-24.0,-900.7,12.7,-,0,13417,65.8,release 1.3's routed layout timed at 800/1600 ps
grade_1250_run1,base,216.000 x 108.000,51763,6_groute,-45.4,-1211.8,15.0,2,-,13829,61.1,"synthesis at 680 ps with 1.0's flow: repair chased scan_en's functional setup into the clock gates; area over budget; stopped at global route"
grade_1250_run2,base,216.000 x 108.000,50460,9_eco,12.0,0,12.1,1,0,13491,59.6,"scan_en's setup left to the shift mode, synthesis at 720 ps: met 800 ps; pool placed; SIGNOFF PASS (+22.0 ps)"
grade_1250_run2,revised,216.000 x 98.400,50460,9_eco,10.5,0,11.8,3,0,13543,65.9,"the base grade's closed netlist laid out again: met 800 ps; pool placed; SIGNOFF PASS (+16.7 ps)"
lowpower_1_5_run1,base,216.000 x 108.000,49715,9_eco,11.8,0,13.6,0,0,13595,60.6,"every register-file gate fed from the leaf level: whole sign-off run 108.5 mW (1.3: 226.2), setup +23.7 ps, 5,335 hold buffers"
lowpower_1_5_run1,revised,216.000 x 98.400,49715,9_eco,29.9,0,11.7,0,0,-,66.5,"the base's closed netlist laid out again; not signed off, superseded by run 2"
lowpower_1_5_wclk_all,base,216.000 x 108.000,49715,6_groute,14.3,0,15.0,0,-,-,58.7,"every write gate one level above the leaf: about 59.0% with the pool, at the band's lower edge; stopped at global route"
lowpower_1_5_wclk_ring_survivor,base,216.000 x 108.000,49715,9_eco,14.5,0,12.0,0,0,-,59.0,"ring and survivor write gates one level up: 269 cells fewer than ring alone, 5 ps less setup; not taken"
lowpower_1_5_run2,base,216.000 x 108.000,49715,9_eco,19.6,0,13.6,0,0,13333,59.4,"ring write gates one level up: 3,971 hold buffers; pool placed; SIGNOFF PASS 107.8 mW (+28.4 ps)"
lowpower_1_5_run2,revised,216.000 x 98.400,49715,9_eco,20.1,0,14.1,0,0,13430,65.9,"the base's closed netlist laid out again; pool placed; SIGNOFF PASS 108.3 mW (+30.2 ps)"
