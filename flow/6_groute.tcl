source flow/load.tcl
read_db $build_dir/5_cts.odb
keep_closed_logic
read_built_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_wire_rc -clock -layer M5

file delete -force $build_dir/6_groute.congestion.rpt
global_route -congestion_report_file $build_dir/6_groute.congestion.rpt -verbose

# repair on global-route parasitics, then the touched nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete -force $build_dir/6_groute.congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/6_groute.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/6_groute.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/6_groute.hold.rpt

# gcell edges left over capacity, as the congestion report lists them
set overflow 0
if {[file exists $build_dir/6_groute.congestion.rpt]} {
  set file [open $build_dir/6_groute.congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
record_figures 6_groute overflow $overflow
save_stage 6_groute
