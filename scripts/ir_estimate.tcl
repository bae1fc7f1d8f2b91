proc fail {message} {
  puts "ir_estimate: $message"
  puts "ir_estimate: FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# first nom_voltage of a Liberty file, gzipped or not
proc library_voltage {file} {
  set channel [open $file rb]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $channel
  }
  set voltage ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;} $line -> voltage]} break
  }
  close $channel
  if {$voltage eq ""} {
    fail "no nom_voltage in $file"
  }
  return $voltage
}

# section and key of each line of a flat TOML file, as a dict of section.key to the raw value
proc read_toml {file} {
  set values [dict create]
  set section ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\[\[(.+)\]\]$} $line -> section]} continue
    if {[regexp {^\[(.+)\]$} $line -> section]} continue
    if {![regexp {^([A-Za-z0-9_.]+)\s*=\s*(.+)$} $line -> key value]} {
      close $channel
      fail "unparsed line in $file: $line"
    }
    dict set values $section.$key [string trim $value]
  }
  close $channel
  return $values
}

# the IR report that analyze_power_grid prints, one figure
proc report_figure {text label net} {
  if {![regexp "$label\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
    fail "no '$label' in the grid analysis of $net"
  }
  return $value
}

if {[catch {

  # inputs
  set layout [setting IR_DB]
  set constraints [setting IR_SDC]
  set sources_file [setting IR_SOURCES]
  set macro_scale [setting IR_MACRO_SCALE]
  set report_file [setting IR_OUT]
  set limits_file signoff/liskeard_vd.limits.toml
  foreach file [list $layout $constraints $sources_file $limits_file flow/settings.tcl] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }

  # The flow's settings read the run variables of the flow, which the estimate has no use for.
  foreach name {VARIANT FLOW_BUILD FLOW_NETLIST FLOW_SDC} {
    if {![info exists ::env($name)]} {
      set ::env($name) ""
    }
  }
  source flow/settings.tcl

  # limits and register-file figures
  set limits [read_toml $limits_file]
  set macro_mw [dict create]
  dict for {key value} $limits {
    if {![regexp {^power\.macro_mw\.(\w+)$} $key -> master]} continue
    if {![string is double -strict $value] || $value < 0} {
      fail "macro_mw.$master in $limits_file is not a power: $value"
    }
    dict set macro_mw $master $value
  }
  foreach master $macro_masters {
    if {![dict exists $macro_mw $master]} {
      fail "$limits_file gives no macro_mw for $master"
    }
  }
  foreach key {limits.ir_drop_pct routing.top_supply_layer} {
    if {![dict exists $limits $key]} {
      fail "$limits_file has no $key"
    }
  }
  set feed_layer [string trim [dict get $limits routing.top_supply_layer] {"}]
  set limit_pct [setting IR_LIMIT_PCT [dict get $limits limits.ir_drop_pct]]
  foreach {name value} [list IR_MACRO_SCALE $macro_scale IR_LIMIT_PCT $limit_pct] {
    if {![string is double -strict $value] || $value <= 0} {
      fail "$name is not a positive number: $value"
    }
  }

  # feed points: [power] sources.NET = [["LAYER", x, y], ...]
  set sources [read_toml $sources_file]
  set point_pattern {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
  set feeds [dict create]
  dict for {key value} $sources {
    if {![regexp {^power\.sources\.(\w+)$} $key -> net]} {
      fail "unexpected key $key in $sources_file"
    }
    if {![regexp {^\[(.*)\]$} $value -> body]} {
      fail "sources.$net in $sources_file is not a list: $value"
    }
    set rest [string trim [regsub -all $point_pattern $body ""] ", "]
    set points {}
    foreach {match layer x y} [regexp -all -inline $point_pattern $body] {
      if {$layer ne $feed_layer} {
        fail "feed point $match of $net is not on $feed_layer"
      }
      lappend points [list $x $y]
    }
    if {$rest ne "" || [llength $points] == 0} {
      fail "feed points of $net in $sources_file are not all \[\"$feed_layer\", x, y\]: $value"
    }
    dict set feeds $net $points
  }
  foreach net {VDD VSS} {
    if {![dict exists $feeds $net]} {
      fail "$sources_file feeds no $net"
    }
  }

  # supply from the typical libraries
  set corner typical
  set libraries [concat [corner_libs TT] $macro_libs]
  set supply ""
  foreach library $libraries {
    if {![file readable $library]} {
      fail "cannot read $library"
    }
    set voltage [library_voltage $library]
    if {$supply eq ""} {
      set supply $voltage
    } elseif {$voltage != $supply} {
      fail "$library is at $voltage V, the other libraries at $supply V"
    }
  }

  define_corners $corner
  foreach library $libraries {
    read_liberty $library
  }
  read_db $layout
  read_sdc $constraints
  source $platform/setRC.tcl
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance $layer_resistance($layer) -capacitance 0
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # each feed point must lie on a top strap of its rail
  set vsrc_files [dict create]
  set report_stem [file rootname $report_file]
  file mkdir [file dirname $report_file]
  foreach net {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $feed_layer} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set vsrc_file ${report_stem}_$net.vsrc
    set channel [open $vsrc_file w]
    foreach point [dict get $feeds $net] {
      lassign $point x y
      set found 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
          set found 1
          break
        }
      }
      if {!$found} {
        close $channel
        fail "feed point $x $y of $net lies on no $feed_layer strap of $net"
      }
      # each point feeds a square as wide as the strap
      puts $channel "$x, $y, [dict get $strap($feed_layer) width], $voltage"
    }
    close $channel
    dict set vsrc_files $net $vsrc_file
  }

  # parasitics and cell power
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set activity 0.2
  set_power_activity -global -activity $activity
  set scene [sta::cmd_scene]
  set total_power [lindex [sta::design_power $scene] 3]

  # register files: Liberty power at the clocks of the SDC plus the specified figure, scaled
  set macro_count 0
  set macro_liberty 0.0
  set macro_added 0.0
  dict for {master figure} $macro_mw {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
      set liberty [lindex [sta::instance_power $cell $scene] 3]
      set added [expr {$figure * 1e-3 * $macro_scale}]
      set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$liberty + $added}] -corner $corner
      set macro_liberty [expr {$macro_liberty + $liberty}]
      set macro_added [expr {$macro_added + $added}]
      incr macro_count
    }
  }
  set blocks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr blocks
    }
  }
  if {$macro_count == 0 || $macro_count != $blocks} {
    fail "$blocks macros in the layout, $macro_count with a power figure"
  }
  set cell_power [expr {$total_power - $macro_liberty}]
  set macro_power [expr {$macro_liberty + $macro_added}]
  set rail_power [expr {$cell_power + $macro_power}]

  # drop of each rail from its feed points
  set results [dict create]
  foreach net {VDD VSS} {
    set voltage_file ${report_stem}_$net.voltage.csv
    file delete -force $voltage_file ${report_stem}_$net.errors
    utl::teeStringBegin
    analyze_power_grid -net $net -corner $corner -vsrc [dict get $vsrc_files $net] \
      -voltage_file $voltage_file -error_file ${report_stem}_$net.errors
    set text [utl::teeStringEnd]
    if {[file exists ${report_stem}_$net.errors]} {
      fail "the grid of $net has faults, see ${report_stem}_$net.errors"
    }
    set grid_power [report_figure $text "Total power" $net]
    set grid_drop [report_figure $text "Worstcase IR drop" $net]
    set grid_supply [report_figure $text "Supply voltage" $net]
    if {abs($grid_power - $rail_power) > 0.01 * $rail_power} {
      fail "the grid analysis of $net took [format %.4g $grid_power] W, the estimate [format %.4g $rail_power] W"
    }
    if {abs($grid_supply - ($net eq "VDD" ? $supply : 0.0)) > 0.005} {
      fail "the grid analysis of $net took a supply of $grid_supply V"
    }

    # worst instance pin of the rail
    set channel [open $voltage_file]
    gets $channel
    set worst_drop -1.0
    set pins 0
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6} {
        close $channel
        fail "unparsed line in $voltage_file: $line"
      }
      lassign $fields instance terminal layer x y volts
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      if {$drop > $worst_drop} {
        set worst_drop $drop
        set worst [list $instance $x $y]
      }
      incr pins
    }
    close $channel
    if {$pins == 0} {
      fail "no pins in $voltage_file"
    }

    # The solver gives its worst node to three digits, so the pin's figure stands unless the node is clearly worse.
    set drop $worst_drop
    if {$grid_drop > 1.005 * $worst_drop} {
      set drop $grid_drop
    }
    lassign $worst instance x y
    set inst [$block findInst $instance]
    set master [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
    dict set results $net [list $grid_power $drop [expr {100.0 * $drop / $supply}] $instance $master $x $y \
      $grid_drop $pins]
  }

  # report
  set clocks {}
  foreach clock [get_clocks *] {
    lappend clocks "[get_full_name $clock] [format %g [get_property $clock period]] ps"
  }
  set masters {}
  dict for {master figure} $macro_mw {
    lappend masters "$master $figure"
  }
  set lines {}
  lappend lines "static IR drop estimate of $design"
  lappend lines ""
  lappend lines "layout          $layout"
  lappend lines "constraints     $constraints ([join $clocks {, }])"
  lappend lines "feed points     $sources_file (VDD [llength [dict get $feeds VDD]], VSS [llength [dict get $feeds VSS]], on $feed_layer)"
  lappend lines "macro scale     $macro_scale"
  lappend lines ""
  lappend lines "Cells are timed with the asap7 TT libraries of corner_libs in flow/settings.tcl, the register"
  lappend lines "files with their own typical views. The supply is $supply V, the nom_voltage of every library."
  lappend lines "Wires are extracted with the platform's rcx_patterns.rules. The grid has the layer values of"
  lappend lines "setRC.tcl, and M8 and M9 those of flow/settings.tcl ($layer_resistance(M8) and $layer_resistance(M9))."
  lappend lines ""
  lappend lines "Cell power is the timer's at the clocks of the constraints, with a switching activity of"
  lappend lines "$activity on every net but the clocks. The add-compare-select and survivor logic of the decoders"
  lappend lines "works on most cycles of the workload, so its nets are taken to switch twice as often as the"
  lappend lines "timer's default of 0.1 assumes."
  lappend lines ""
  lappend lines "Each register file draws its Liberty power at the same clocks, plus its workload figure"
  lappend lines "(macro_mw of $limits_file: [join $masters {, }] mW) times the macro scale."
  lappend lines ""
  lappend lines "Each rail is solved alone and fed only at its points of the feed file, each a square of"
  lappend lines "[dict get $strap($feed_layer) width] um on $feed_layer. A rail's drop is that of its worst instance pin, or of the"
  lappend lines "solver's worst node where that is worse, in percent of the supply."
  lappend lines ""
  lappend lines [format "%-24s %10s" "power" "mW"]
  lappend lines [format "%-24s %10.3f" "cells" [expr {1e3 * $cell_power}]]
  lappend lines [format "%-24s %10.3f" "register files, Liberty" [expr {1e3 * $macro_liberty}]]
  lappend lines [format "%-24s %10.3f" "register files, added" [expr {1e3 * $macro_added}]]
  lappend lines [format "%-24s %10.3f" "register files" [expr {1e3 * $macro_power}]]
  lappend lines [format "%-24s %10.3f" "total" [expr {1e3 * $rail_power}]]
  lappend lines ""
  lappend lines [format "%-5s %10s %10s %8s %8s  %s" rail "power mW" "drop mV" "drop %" "limit %" "worst pin, x and y in um"]
  set failed {}
  foreach net {VDD VSS} {
    lassign [dict get $results $net] power drop percent instance master x y grid_drop pins
    lappend lines [format "%-5s %10.3f %10.3f %8.3f %8.3f  %s (%s) at %s, %s" $net [expr {1e3 * $rail_power}] \
      [expr {1e3 * $drop}] $percent $limit_pct [string map {\\ ""} $instance] $master $x $y]
    if {$percent > $limit_pct} {
      lappend failed $net
    }
  }
  lappend lines ""
  foreach net {VDD VSS} {
    lassign [dict get $results $net] power drop percent instance master x y grid_drop pins
    lappend lines "$net: $pins pins, the solver's worst node at [format %.1f [expr {1e3 * $grid_drop}]] mV and its total power [format %.1f [expr {1e3 * $power}]] mW"
  }
  lappend lines ""
  foreach net $failed {
    lappend lines "ir_estimate: $net drops [format %.3f [lindex [dict get $results $net] 2]] %, over the limit of $limit_pct %"
  }
  lappend lines [expr {[llength $failed] ? "ir_estimate: FAIL" : "ir_estimate: PASS"}]

  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  if {[llength $failed]} {
    exit 1
  }

} message]} {
  fail $message
}
