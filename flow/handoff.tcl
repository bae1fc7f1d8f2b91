source flow/settings.tcl
set out_dir $::env(HANDOFF_DIR)

# A Liberty view is written in a session of its own with only its corner loaded, because with
# several corners loaded every view takes the slow corner's clock-to-output.
set view_corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set session_corners $corners
if {$view_corner ne ""} {
  set corner_code(typical) TT
  set session_corners {}
  foreach corner [array names corner_code] {
    if {$corner_code($corner) eq $view_corner} {
      lappend session_corners $corner
    }
  }
  if {[llength $session_corners] != 1} {
    error "handoff: no corner with code $view_corner"
  }
}

# libraries
define_corners {*}$session_corners
foreach corner $session_corners {
  foreach lib [concat [corner_libs $corner_code($corner)] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/9_eco.odb

# parasitics
if {$view_corner eq ""} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$design.spef
  read_spef $out_dir/$design.spef
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# constraints after the tree; the port budgets take their reference pins from the extracted tree
set ::clock_tree_built 1
read_sdc [expr {$view_corner eq "" ? $sdc_file : $::env(HANDOFF_SDC)}]
set_propagated_clock [all_clocks]

if {$view_corner ne ""} {
  write_timing_model -corner $session_corners -library_name ${design}_$view_corner -cell_name $design \
    $out_dir/${design}_$view_corner.lib
  puts "handoff: wrote ${design}_$view_corner.lib at corner $session_corners"
} else {
  write_sdc $out_dir/$design.sdc
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

  # netlist without fill, decap and tap cells
  set physical [concat $fill_masters $tap_master]
  set removed 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
      incr removed
    } else {
      incr kept
    }
  }
  write_verilog -remove_cells $physical $out_dir/$design.v
  puts "handoff: netlist cells $kept, physical-only cells left out $removed"
}
