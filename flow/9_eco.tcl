source flow/load.tcl
read_db $build_dir/8_finish.odb
keep_closed_logic
read_built_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

file delete -force $build_dir/9_eco.drc.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup $hold]

# signal nets at the markers that the detailed route left
set marked {}
if {[file exists $build_dir/7_droute.drc.rpt]} {
  set file [open $build_dir/7_droute.drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend marked $name
      }
    }
  }
  close $file
}
set marked [lsort -unique $marked]
puts "eco: [llength $marked] nets at router markers"

proc unloaded_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[drives_nothing $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}
set unloaded [llength [unloaded_cells]]
puts "eco: $unloaded cells drive nothing"

# A round of repair on extracted parasitics, and the nets at markers routed anew. Sign-off read
# hold about 2 ps below the flow's extracted figure, so hold under hold_floor is repaired too.
set hold_floor 5
if {$setup < 0 || $hold < $hold_floor || [llength $marked] > 0 || $unloaded > 0} {
  remove_fillers
  global_route -start_incremental
  if {$setup < 0 || $hold < $hold_floor} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
  }

  # cells that drive nothing go, and the nets into them are routed again without the stubs
  set removed 0
  for {set cells [unloaded_cells]} {[llength $cells]} {set cells [unloaded_cells]} {
    foreach inst $cells {
      puts "eco: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          lappend outputs $net
        } else {
          lappend marked [$net getName]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
  set marked [lsort -unique $marked]
  puts "eco: $removed cells removed"
  detailed_placement
  foreach name $marked {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom top
  detailed_route -output_drc $build_dir/9_eco.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $seed -verbose 1
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# insertion match on extracted wires: delay buffers at the clock roots change threshold flavor,
# which keeps their footprint and their wires, one at a time while the larger corner gap shrinks
proc insertion_gaps {} {
  set gaps {}
  foreach corner $::corners {
    lappend gaps [expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival axi_clk $corner]}]
  }
  return $gaps
}
proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}
set delays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_clk_delay_* [$inst getName]]} {
    lappend delays $inst
  }
}
set gaps [insertion_gaps]
puts "eco: core_clk less axi_clk insertion, slow and fast: $gaps"
while {[worst_gap $gaps] > $clock_match_limit / 2.0} {
  set best {}
  set best_gap [worst_gap $gaps]
  foreach inst $delays {
    set master [[$inst getMaster] getName]
    regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavor
    foreach other $vts {
      if {$other eq $flavor} continue
      $inst swapMaster [[ord::get_db] findMaster $stem$other]
      set trial [insertion_gaps]
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {[worst_gap $trial] < $best_gap} {
        set best [list $inst $stem$other]
        set best_gap [worst_gap $trial]
      }
    }
  }
  if {$best eq {}} break
  lassign $best inst master
  $inst swapMaster [[ord::get_db] findMaster $master]
  set gaps [insertion_gaps]
  puts "eco: [$inst getName] to $master, insertion gaps $gaps"
}

set violations 0
foreach report [list $build_dir/9_eco.drc.rpt $build_dir/7_droute.drc.rpt] {
  if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
    break
  }
}

report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/9_eco.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/9_eco.hold.rpt
record_figures 9_eco router_violations $violations
save_stage 9_eco

# hand-off
write_def $build_dir/final.def
write_verilog $build_dir/final.v
