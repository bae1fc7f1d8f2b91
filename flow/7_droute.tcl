source flow/load.tcl
read_db $build_dir/6_groute.odb
read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

file delete -force $build_dir/7_droute.drc.rpt

# the guides come from a fresh global route of the saved placement
global_route
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $build_dir/7_droute.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -or_seed $seed -verbose 1

set violations 0
if {[file exists $build_dir/7_droute.drc.rpt]} {
  set file [open $build_dir/7_droute.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/7_droute.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/7_droute.hold.rpt
record_figures 7_droute router_violations $violations
save_stage 7_droute
