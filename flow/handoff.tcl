source flow/settings.tcl
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# The session writes one of: the layout views with the functional constraints (views), the shift
# constraints (shift), or one corner's timing model (SS, TT or FF).
set step $::env(HANDOFF_STEP)

# A Liberty view is written in a session of its own with only its corner loaded, because with
# several corners loaded every view takes the slow corner's clock-to-output.
set session_corners $corners
if {$step ni {views shift}} {
  set corner_code(typical) TT
  set session_corners {}
  foreach corner [array names corner_code] {
    if {$corner_code($corner) eq $step} {
      lappend session_corners $corner
    }
  }
  if {[llength $session_corners] != 1} {
    error "handoff: no corner with code $step"
  }
}

# libraries
define_corners {*}$session_corners
foreach corner $session_corners {
  foreach lib [concat [corner_libs $corner_code($corner)] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/$design.odb

# parasitics
if {$step eq "views"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$design.spef
  read_spef $out_dir/$design.spef
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# constraints after the tree; the port budgets take their reference pins from the extracted tree
set ::clock_tree_built 1
switch $step {
  views {read_sdc $sdc_file}
  shift {read_sdc $::env(HANDOFF_SHIFT_SDC)}
  default {read_sdc $::env(HANDOFF_SDC)}
}
set_propagated_clock [all_clocks]

if {$step eq "shift"} {
  write_sdc -no_timestamp $out_dir/${design}_shift.sdc
  puts "handoff: wrote ${design}_shift.sdc"
  exit
}
if {$step ne "views"} {
  write_timing_model -corner $session_corners -library_name ${design}_$step -cell_name $design \
    $out_dir/${design}_$step.lib
  puts "handoff: wrote ${design}_$step.lib at corner $session_corners"
  exit
}

write_sdc -no_timestamp $out_dir/${design}_func.sdc
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# netlist without fill, decap and tap cells
set block [ord::get_db_block]
set physical [concat $fill_masters $tap_master]
set removed 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  } else {
    incr kept
  }
}
write_verilog -remove_cells $physical $out_dir/$design.v
puts "handoff: netlist cells $kept, physical-only cells left out $removed"

# figures of the database that the read-backs compare with
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
set ports {}
set unread_inputs {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend ports [$term getName] [$term getIoType]
  if {[$term getIoType] eq "INPUT" && [llength [$net getITerms]] == 0} {
    lappend unread_inputs [$term getName]
  }
}
set file [open $work_dir/figures.tcl w]
puts $file [list set expected(die) [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {$value / double($dbu)}}]]
puts $file [list set expected(instances) [llength [$block getInsts]]]
puts $file [list set expected(netlist_cells) $kept]
puts $file [list set expected(signal_nets) $signal_nets]
puts $file [list set expected(wired_nets) $wired_nets]
puts $file [list set expected(ports) $ports]
puts $file [list set expected(unread_inputs) $unread_inputs]
close $file
puts "handoff: instances [llength [$block getInsts]], signal nets $signal_nets, wired $wired_nets,\
  ports [expr {[llength $ports] / 2}], inputs that drive nothing [llength $unread_inputs]"
