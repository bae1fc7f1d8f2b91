# run in the place-and-route shell with VARIANT, FLOW_BUILD, FLOW_NETLIST and FLOW_SDC set and CHECK_DB
# naming the routed database; CHECK_SLEW_PS may lower the limit, for the failing case
source flow/settings.tcl
source flow/outline/$variant.tcl
set_thread_count $threads

# sign-off's clock-pin slew limit at the typical corner (ASAP7), which it applies to register clock pins
set limit 60.0
if {[info exists ::env(CHECK_SLEW_PS)] && $::env(CHECK_SLEW_PS) ne ""} {
  set limit $::env(CHECK_SLEW_PS)
}

# typical and slow corners
define_corners typical slow
foreach {corner code} {typical TT slow SS} {
  foreach lib [corner_libs $code] {
    read_liberty -corner $corner $lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $layer_resistance($layer) -capacitance 0
}
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# every register-file clock pin
set pins 0
set over 0
set worst(typical) 0.0
set worst(slow) 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    incr pins
    foreach corner {typical slow} {
      with_output_to_variable text { report_slews -corner $corner $pin }
      set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] "\n"] 0]]
      if {[llength $values] != 4} {
        puts "macro_clock_slew: FAIL, unread slews of $name: $text"
        exit 1
      }
      set slew [tcl::mathfunc::max {*}$values]
      if {$slew > $worst($corner)} {
        set worst($corner) $slew
        set worst_pin($corner) $name
      }
      if {$corner eq "typical" && $slew > $limit} {
        incr over
        if {$over <= 5} {
          puts [format "macro_clock_slew: %s %.1f ps at the typical corner, over %.0f ps" $name $slew $limit]
        }
      }
    }
  }
}
if {$pins == 0} {
  puts "macro_clock_slew: FAIL, no register-file clock pin found"
  exit 1
}
foreach corner {typical slow} {
  puts [format "macro_clock_slew: %-7s worst %.1f ps at %s" $corner $worst($corner) $worst_pin($corner)]
}
if {$over} {
  puts "macro_clock_slew: FAIL, $over of $pins pins over $limit ps at the typical corner"
  exit 1
}
puts "macro_clock_slew: PASS, $pins pins within $limit ps at the typical corner"
