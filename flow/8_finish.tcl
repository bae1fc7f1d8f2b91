source flow/load.tcl
read_db $build_dir/7_droute.odb
read_built_constraints

# fill, decap first where room allows
filler_placement $fill_masters
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/8_finish.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/8_finish.hold.rpt
record_figures 8_finish
save_stage 8_finish
