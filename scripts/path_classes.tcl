# Setup (or hold) slack of a routed layout by path class, for the closure record of a speed grade.
# One corner a session. Environment:
#   CLASS_DB      the routed database
#   CLASS_SDC     the functional constraints to time it with
#   CLASS_CORNER  slow (setup, default) or fast (hold)
#   CLASS_SPEF    parasitics to read; without it the wires are extracted here
#   CLASS_ESTIMATE  set for a stage before detailed routing: wires estimated from the placement
#   CLASS_OUT     the report to write
# Each endpoint is counted once, with its worst path, in the first class whose rule it meets (the order
# of class_rules). The report gives WNS, TNS and failing endpoints of each class, and the worst path of
# each class stage by stage. A path that meets no rule falls in "other", which is listed too.
source flow/settings.tcl
set corner [expr {[info exists ::env(CLASS_CORNER)] ? $::env(CLASS_CORNER) : "slow"}]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set out $::env(CLASS_OUT)

define_corners $corner
foreach lib [corner_libs $corner_code($corner)] {
  read_liberty -corner $corner $lib
}
foreach lib $macro_libs {
  read_liberty -corner $corner $lib
}
read_db $::env(CLASS_DB)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $layer_resistance($layer) -capacitance 0
}
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} elseif {[info exists ::env(CLASS_ESTIMATE)] && $::env(CLASS_ESTIMATE) ne ""} {
  # an unrouted stage: wires estimated from the placement
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# class name, then a rule on the start pin ($start), end pin ($finish), launch and capture clocks
set class_rules {
  core_axi_crossing {$launch ne $capture && $launch ne "" && $capture ne ""}
  input_ports       {[is_port $start]}
  output_ports      {[is_port $finish]}
  traceback_after_survivor_read {[string match *survivors.regfile* $start] || [string match *.traceback.* $finish]}
  acs_loop          {[string match *.acs.* $finish]}
  reslice_assembly  {[string match *.reslice.* $finish]}
  ring_read_into_branch_metrics {[string match *ring.regfile* $start] || [string match *.metrics.* $finish]}
  sample_bus_across_band {[string match u_distributor* $start]}
  macro_pins        {[on_macro $finish]}
  other             {1}
}

proc is_port {name} {
  return [expr {[string first / $name] < 0 && [[ord::get_db_block] findBTerm $name] ne "NULL"}]
}
proc on_macro {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
  -sort_by_slack]
set unit [sta::unit_scale time]
foreach {class rule} $class_rules {
  set wns($class) ""
  set tns($class) 0.0
  set failing($class) 0
  set count($class) 0
}
set unread 0
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set launch [expr {$launch eq "" ? "" : [get_full_name $launch]}]
  set capture [expr {$capture eq "" ? "" : [get_full_name $capture]}]
  set slack [get_property $end slack]
  if {$slack eq "" || ![string is double $slack]} {
    incr unread
    continue
  }
  foreach {class rule} $class_rules {
    if $rule break
  }
  incr count($class)
  if {$wns($class) eq "" || $slack < $wns($class)} {
    set wns($class) $slack
    set worst($class) $end
  }
  if {$slack < 0} {
    set tns($class) [expr {$tns($class) + $slack}]
    incr failing($class)
  }
}
if {$unread} {
  error "path_classes: $unread path ends without a slack"
}

set file [open $out w]
puts $file "# $side slack by path class, corner $corner, of $::env(CLASS_DB) timed with $::env(CLASS_SDC)"
puts $file "# written by scripts/path_classes.tcl; ps; each endpoint counted once, in the first class whose rule it meets"
puts $file [format "%-32s %10s %12s %8s %9s" class wns_ps tns_ps failing endpoints]
foreach {class rule} $class_rules {
  set shown [expr {$wns($class) eq "" ? "-" : [format %.1f $wns($class)]}]
  puts $file [format "%-32s %10s %12.1f %8d %9d" $class $shown $tns($class) $failing($class) $count($class)]
}
puts $file [format "%-32s %10.1f %12.1f" all [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
close $file
foreach {class rule} $class_rules {
  if {$wns($class) eq ""} continue
  set start [get_full_name [get_property $worst($class) startpoint]]
  set finish [get_full_name [get_property $worst($class) endpoint]]
  set file [open $out a]
  puts $file "\n## worst path of $class"
  close $file
  if {[string first / $start] < 0} {
    set from [get_ports $start]
  } else {
    set from [get_pins $start]
  }
  if {[string first / $finish] < 0} {
    set to [get_ports $finish]
  } else {
    set to [get_pins $finish]
  }
  report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $out
}
puts "path_classes: wrote $out"
