source flow/settings.tcl
source flow/outline/$variant.tcl
set_thread_count $threads

# libraries
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner_code($corner)] {
    read_liberty -corner $corner $lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file

  # the flow times shift paths in the functional mode too, so that scan inputs get hold repair; sign-off holds
  # scan_en at 0 in the functional mode and times it from its port in the shift mode
  unset_case_analysis [get_ports scan_en]
  if {$::scan_en_setup eq "shift"} {
    set_false_path -setup -from [get_ports scan_en]
  }

  source $::platform/setRC.tcl
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance $::layer_resistance($layer) -capacitance 0
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# figures of a stage, one line each into the variant's figures file
proc utilization {} {
  set block [ord::get_db_block]
  set area 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    incr cells
  }
  set core [$block getCoreArea]
  return [list $cells [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
}

proc record_figures {stage args} {
  lassign [utilization] cells percent
  set line [format "%-10s setup_wns %s setup_tns %s hold_wns %s cells %d utilization %.1f" $stage \
    [format %.1f [sta::worst_slack -max]] [format %.1f [sta::total_negative_slack -max]] \
    [format %.1f [sta::worst_slack -min]] $cells $percent]
  foreach {key value} $args {
    append line " $key $value"
  }
  puts "figures: $line"
  set file [open $::build_dir/figures.txt a]
  puts $file $line
  close $file
}

# after the tree: propagated clocks and port budgets from the mean register arrival
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# a cell drives nothing when none of its outputs reaches an input pin or a port
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# a closed netlist keeps its logic, so that repair only sizes and buffers
proc keep_closed_logic {} {
  if {$::from_closed_netlist} {
    source $::env(FLOW_KEEP_LOGIC)
  }
}
