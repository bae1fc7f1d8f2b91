source flow/load.tcl
source flow/scan.tcl
read_db $build_dir/3_grid.odb
keep_closed_logic
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops and test enables; a closed netlist has its chains already
if {$from_closed_netlist} {
  check_closed_chains
} else {
  swap_scan_flops
  connect_test_enables
  free_scan_outputs
}

# port buffers
buffer_ports -inputs -outputs

# global placement, then chains by location
global_placement -timing_driven -density $place_density -random_seed $seed
if {!$from_closed_netlist} {
  stitch_scan_chains
}
global_connect

# the hold strips have served global placement; the legalizer refuses the taps beneath them
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# electrical repair, legal rows, setup repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build_dir/4_place.setup.rpt
report_design_area
record_figures 4_place
save_stage 4_place
