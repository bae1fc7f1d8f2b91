source flow/settings.tcl
set out_dir $::env(HANDOFF_DIR)
set failures 0
proc fail {message} {
  puts "handoff_check: FAIL $message"
  incr ::failures
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

if {$::env(HANDOFF_CHECK) eq "views"} {
  # abstract against each corner's timing view, port by port
  read_lef $out_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL" || ![$master isBlock]} {
    fail "$design.lef holds no block named $design"
  }
  set signal_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend signal_pins [$term getName]
    }
  }
  set signal_pins [lsort $signal_pins]

  set clock_to_output {}
  foreach code {SS TT FF} {
    read_liberty $out_dir/${design}_$code.lib
    set cell [get_lib_cells -quiet ${design}_$code/$design]
    if {$cell eq ""} {
      fail "${design}_$code.lib holds no cell $design"
      continue
    }
    # bits only; a bus stands in the list beside its bits
    set names [lmap pin [get_lib_pins ${design}_$code/$design/*] {get_name $pin}]
    set lib_pins {}
    foreach name $names {
      if {[lsearch -glob $names "$name\\\[*"] < 0} {
        lappend lib_pins $name
      }
    }
    set lib_pins [lsort $lib_pins]
    if {$lib_pins ne $signal_pins} {
      fail "${design}_$code.lib has [llength $lib_pins] pins where $design.lef has [llength $signal_pins]"
    }

    # first entry of the first rising output arc from core_clk, as a check that the views differ by corner
    set file [open $out_dir/${design}_$code.lib]
    set text [read $file]
    close $file
    if {![regexp {pin\("pcs_valid"\).*?related_pin : "core_clk";.*?cell_rise\([^)]*\) \{\s*values\("([0-9.]+),} \
        $text -> delay]} {
      fail "${design}_$code.lib has no arc from core_clk to pcs_valid"
      continue
    }
    lappend clock_to_output $delay
    puts "handoff_check: ${design}_$code.lib pins [llength $lib_pins], core_clk to pcs_valid $delay ps"
  }
  if {[llength $clock_to_output] == 3 && !([lindex $clock_to_output 0] > [lindex $clock_to_output 1]
      && [lindex $clock_to_output 1] > [lindex $clock_to_output 2])} {
    fail "clock to output does not fall from SS to TT to FF: $clock_to_output"
  }
  puts "handoff_check: $design.lef pins [llength $signal_pins]"
} else {
  # netlist, constraints and parasitics at the slow corner
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $out_dir/$design.v
  link_design $design
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [concat $fill_masters $tap_master]} {
      incr physical
    }
  }
  if {$physical > 0} {
    fail "$design.v holds $physical fill, decap or tap cells"
  }
  puts "handoff_check: $design.v cells [llength [[ord::get_db_block] getInsts]]"

  read_sdc $out_dir/$design.sdc
  read_spef $out_dir/$design.spef
  # a driver whose net has no load has no wire, so only loaded nets must be annotated
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no count of unannotated drivers"
  }
  set loaded {}
  set unloaded 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    set loads {}
    if {$net ne ""} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads] > 0} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {$unloaded + [llength $loaded] != $unannotated} {
    fail "$unannotated unannotated drivers reported, [expr {$unloaded + [llength $loaded]}] listed"
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    fail "$design.spef leaves [llength $loaded] loaded drivers unannotated ([lrange $loaded 0 4]) and $partial in part"
  }
  puts "handoff_check: $design.spef unannotated drivers without a load $unloaded"
  puts "handoff_check: $design.spef nets [llength [get_nets *]]"
  report_checks -path_delay max -format end -group_path_count 3
}

if {$failures > 0} {
  error "handoff_check: FAIL"
}
puts "handoff_check: pass"
