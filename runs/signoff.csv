name,figure,value
liskeard_vd-base,bench_symbols_per_cycle,2
liskeard_vd-base,cell_area_um2,8659.86
liskeard_vd-base,core_area_um2,22632.8
liskeard_vd-base,die_area_um2,23328
liskeard_vd-base,excepted_endpoints,8
liskeard_vd-base,exceptions,6
liskeard_vd-base,hold_slack_ns,0.016578
liskeard_vd-base,max_delays_ns,0.851
liskeard_vd-base,period_ns,0.851
liskeard_vd-base,power_mw,227.498
liskeard_vd-base,setup_slack_ns,0.017798
liskeard_vd-base,synth_cells,49807
liskeard_vd-base,timed_endpoints,43492
liskeard_vd-base,wire_length_um,288191
liskeard_vd-eco_1_1-base,bench_symbols_per_cycle,2
liskeard_vd-eco_1_1-base,cell_area_um2,8653.1
liskeard_vd-eco_1_1-base,core_area_um2,22632.8
liskeard_vd-eco_1_1-base,die_area_um2,23328
liskeard_vd-eco_1_1-base,excepted_endpoints,8
liskeard_vd-eco_1_1-base,exceptions,6
liskeard_vd-eco_1_1-base,hold_slack_ns,0.012281
liskeard_vd-eco_1_1-base,max_delays_ns,0.851
liskeard_vd-eco_1_1-base,period_ns,0.851
liskeard_vd-eco_1_1-base,power_mw,226.227
liskeard_vd-eco_1_1-base,setup_slack_ns,0.017797
liskeard_vd-eco_1_1-base,synth_cells,49739
liskeard_vd-eco_1_1-base,timed_endpoints,43428
liskeard_vd-eco_1_1-base,wire_length_um,288019
liskeard_vd-eco_1_1-revised,bench_symbols_per_cycle,2
liskeard_vd-eco_1_1-revised,cell_area_um2,8404.47
liskeard_vd-eco_1_1-revised,core_area_um2,20554.3
liskeard_vd-eco_1_1-revised,die_area_um2,21254.4
liskeard_vd-eco_1_1-revised,excepted_endpoints,8
liskeard_vd-eco_1_1-revised,exceptions,6
liskeard_vd-eco_1_1-revised,hold_slack_ns,0.011903
liskeard_vd-eco_1_1-revised,max_delays_ns,0.851
liskeard_vd-eco_1_1-revised,period_ns,0.851
liskeard_vd-eco_1_1-revised,power_mw,224.851
liskeard_vd-eco_1_1-revised,setup_slack_ns,0.032898
liskeard_vd-eco_1_1-revised,synth_cells,49739
liskeard_vd-eco_1_1-revised,timed_endpoints,43428
liskeard_vd-eco_1_1-revised,wire_length_um,288412
liskeard_vd-eco_1_3-base,bench_symbols_per_cycle,2
liskeard_vd-eco_1_3-base,cell_area_um2,8728.68
liskeard_vd-eco_1_3-base,core_area_um2,22632.8
liskeard_vd-eco_1_3-base,die_area_um2,23328
liskeard_vd-eco_1_3-base,excepted_endpoints,8
liskeard_vd-eco_1_3-base,exceptions,5
liskeard_vd-eco_1_3-base,hold_slack_ns,0.012281
liskeard_vd-eco_1_3-base,max_delays_ns,0.851
liskeard_vd-eco_1_3-base,period_ns,0.851
liskeard_vd-eco_1_3-base,power_mw,226.229
liskeard_vd-eco_1_3-base,setup_slack_ns,0.01779
liskeard_vd-eco_1_3-base,synth_cells,49729
liskeard_vd-eco_1_3-base,timed_endpoints,53137
liskeard_vd-eco_1_3-base,wire_length_um,289007
liskeard_vd-eco_1_3-revised,bench_symbols_per_cycle,2
liskeard_vd-eco_1_3-revised,cell_area_um2,8480.05
liskeard_vd-eco_1_3-revised,core_area_um2,20554.3
liskeard_vd-eco_1_3-revised,die_area_um2,21254.4
liskeard_vd-eco_1_3-revised,excepted_endpoints,8
liskeard_vd-eco_1_3-revised,exceptions,5
liskeard_vd-eco_1_3-revised,hold_slack_ns,0.012055
liskeard_vd-eco_1_3-revised,max_delays_ns,0.851
liskeard_vd-eco_1_3-revised,period_ns,0.851
liskeard_vd-eco_1_3-revised,power_mw,224.853
liskeard_vd-eco_1_3-revised,setup_slack_ns,0.032781
liskeard_vd-eco_1_3-revised,synth_cells,49729
liskeard_vd-eco_1_3-revised,timed_endpoints,53137
liskeard_vd-eco_1_3-revised,wire_length_um,289480
liskeard_vd-grade_1250-base,bench_symbols_per_cycle,2
liskeard_vd-grade_1250-base,cell_area_um2,8438.1
liskeard_vd-grade_1250-base,core_area_um2,22632.8
liskeard_vd-grade_1250-base,die_area_um2,23328
liskeard_vd-grade_1250-base,excepted_endpoints,12
liskeard_vd-grade_1250-base,exceptions,7
liskeard_vd-grade_1250-base,hold_slack_ns,0.012131
liskeard_vd-grade_1250-base,max_delays_ns,0.8
liskeard_vd-grade_1250-base,period_ns,0.8
liskeard_vd-grade_1250-base,power_mw,237.157
liskeard_vd-grade_1250-base,setup_slack_ns,0.022045
liskeard_vd-grade_1250-base,synth_cells,50436
liskeard_vd-grade_1250-base,timed_endpoints,53137
liskeard_vd-grade_1250-base,wire_length_um,295223
liskeard_vd-grade_1250-revised,bench_symbols_per_cycle,2
liskeard_vd-grade_1250-revised,cell_area_um2,8496
liskeard_vd-grade_1250-revised,core_area_um2,20554.3
liskeard_vd-grade_1250-revised,die_area_um2,21254.4
liskeard_vd-grade_1250-revised,excepted_endpoints,12
liskeard_vd-grade_1250-revised,exceptions,7
liskeard_vd-grade_1250-revised,hold_slack_ns,0.01251
liskeard_vd-grade_1250-revised,max_delays_ns,0.8
liskeard_vd-grade_1250-revised,period_ns,0.8
liskeard_vd-grade_1250-revised,power_mw,237.765
liskeard_vd-grade_1250-revised,setup_slack_ns,0.016717
liskeard_vd-grade_1250-revised,synth_cells,50436
liskeard_vd-grade_1250-revised,timed_endpoints,53137
liskeard_vd-grade_1250-revised,wire_length_um,297915
liskeard_vd-lowpower_1_5-base,bench_symbols_per_cycle,2
liskeard_vd-lowpower_1_5-base,cell_area_um2,8395.76
liskeard_vd-lowpower_1_5-base,cell_power_mw,30.5885
liskeard_vd-lowpower_1_5-base,core_area_um2,22632.8
liskeard_vd-lowpower_1_5-base,die_area_um2,23328
liskeard_vd-lowpower_1_5-base,excepted_endpoints,8
liskeard_vd-lowpower_1_5-base,exceptions,5
liskeard_vd-lowpower_1_5-base,hold_slack_ns,0.013441
liskeard_vd-lowpower_1_5-base,max_delays_ns,0.851
liskeard_vd-lowpower_1_5-base,period_ns,0.851
liskeard_vd-lowpower_1_5-base,power_mw,107.848
liskeard_vd-lowpower_1_5-base,setup_slack_ns,0.028423
liskeard_vd-lowpower_1_5-base,synth_cells,49715
liskeard_vd-lowpower_1_5-base,timed_endpoints,53281
liskeard_vd-lowpower_1_5-base,wire_length_um,290758
liskeard_vd-lowpower_1_5-revised,bench_symbols_per_cycle,2
liskeard_vd-lowpower_1_5-revised,cell_area_um2,8492.46
liskeard_vd-lowpower_1_5-revised,cell_power_mw,31.0548
liskeard_vd-lowpower_1_5-revised,core_area_um2,20554.3
liskeard_vd-lowpower_1_5-revised,die_area_um2,21254.4
liskeard_vd-lowpower_1_5-revised,excepted_endpoints,8
liskeard_vd-lowpower_1_5-revised,exceptions,5
liskeard_vd-lowpower_1_5-revised,hold_slack_ns,0.012605
liskeard_vd-lowpower_1_5-revised,max_delays_ns,0.851
liskeard_vd-lowpower_1_5-revised,period_ns,0.851
liskeard_vd-lowpower_1_5-revised,power_mw,108.301
liskeard_vd-lowpower_1_5-revised,setup_slack_ns,0.030153
liskeard_vd-lowpower_1_5-revised,synth_cells,49715
liskeard_vd-lowpower_1_5-revised,timed_endpoints,53281
liskeard_vd-lowpower_1_5-revised,wire_length_um,286704
liskeard_vd-revised,bench_symbols_per_cycle,2
liskeard_vd-revised,cell_area_um2,8411.06
liskeard_vd-revised,core_area_um2,20554.3
liskeard_vd-revised,die_area_um2,21254.4
liskeard_vd-revised,excepted_endpoints,8
liskeard_vd-revised,exceptions,6
liskeard_vd-revised,hold_slack_ns,0.011907
liskeard_vd-revised,max_delays_ns,0.851
liskeard_vd-revised,period_ns,0.851
liskeard_vd-revised,power_mw,226.106
liskeard_vd-revised,setup_slack_ns,0.032898
liskeard_vd-revised,synth_cells,49807
liskeard_vd-revised,timed_endpoints,43492
liskeard_vd-revised,wire_length_um,288540
liskeard_vd-spares_1_2-base,bench_symbols_per_cycle,2
liskeard_vd-spares_1_2-base,cell_area_um2,8728.68
liskeard_vd-spares_1_2-base,core_area_um2,22632.8
liskeard_vd-spares_1_2-base,die_area_um2,23328
liskeard_vd-spares_1_2-base,excepted_endpoints,8
liskeard_vd-spares_1_2-base,exceptions,6
liskeard_vd-spares_1_2-base,hold_slack_ns,0.012281
liskeard_vd-spares_1_2-base,max_delays_ns,0.851
liskeard_vd-spares_1_2-base,period_ns,0.851
liskeard_vd-spares_1_2-base,power_mw,226.229
liskeard_vd-spares_1_2-base,setup_slack_ns,0.01779
liskeard_vd-spares_1_2-base,synth_cells,49739
liskeard_vd-spares_1_2-base,timed_endpoints,43428
liskeard_vd-spares_1_2-base,wire_length_um,288520
liskeard_vd-spares_1_2-revised,bench_symbols_per_cycle,2
liskeard_vd-spares_1_2-revised,cell_area_um2,8480.05
liskeard_vd-spares_1_2-revised,core_area_um2,20554.3
liskeard_vd-spares_1_2-revised,die_area_um2,21254.4
liskeard_vd-spares_1_2-revised,excepted_endpoints,8
liskeard_vd-spares_1_2-revised,exceptions,6
liskeard_vd-spares_1_2-revised,hold_slack_ns,0.011925
liskeard_vd-spares_1_2-revised,max_delays_ns,0.851
liskeard_vd-spares_1_2-revised,period_ns,0.851
liskeard_vd-spares_1_2-revised,power_mw,224.852
liskeard_vd-spares_1_2-revised,setup_slack_ns,0.032781
liskeard_vd-spares_1_2-revised,synth_cells,49739
liskeard_vd-spares_1_2-revised,timed_endpoints,43428
liskeard_vd-spares_1_2-revised,wire_length_um,288993
