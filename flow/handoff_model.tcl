# timing model groups, read line by line: the table templates, and each timing group with its pin
proc read_model {path} {
  set file [open $path]
  set text [string map [list "\\\n" ""] [read $file]]
  close $file
  set stack {}
  set templates {}
  set arcs {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument]} {
      lappend stack [list $group [string trim $argument {"}] {}]
    } elseif {$line eq "\}"} {
      lassign [lindex $stack end] group argument attributes
      set stack [lrange $stack 0 end-1]
      if {$group eq "lu_table_template"} {
        dict set templates $argument $attributes
      } elseif {$group eq "timing"} {
        lappend arcs [dict replace $attributes pin [lindex [lsearch -inline -index 0 $stack pin] 1]]
      } elseif {$group in {rise_constraint fall_constraint}} {
        dict set attributes template $argument
        lset stack end 2 [dict replace [lindex $stack end 2] $group $attributes]
      }
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> name value]} {
      lset stack end 2 [dict replace [lindex $stack end 2] $name $value]
    } elseif {[regexp {^(index_1|index_2|values)\s*\((.*)\)\s*;$} $line -> name value]} {
      lset stack end 2 [dict replace [lindex $stack end 2] $name [split [string map {"\"" "" " " ""} $value] ","]]
    }
  }
  return [list $templates $arcs]
}

# a constraint table's entry where both pins switch in zero time; the table may name the pins in either order
proc zero_transition_entry {templates table} {
  set template [dict get $templates [dict get $table template]]
  foreach axis {1 2} {
    set variable [dict get $template variable_$axis]
    set index [dict get $template index_$axis]
    if {$variable ni {related_pin_transition constrained_pin_transition} || [lindex $index 0] != 0} {
      error "template [dict get $table template] has no zero on axis $axis ($variable $index)"
    }
  }
  return [lindex [dict get $table values] 0]
}

# The routed netlist with its parasitics at one corner, under the handed functional constraints less their
# driving cells and port budgets, after the technology LEF. Each checked input then starts at its clock's
# edge with no delay and no transition, as a model's entries at zero transition assume. Returns the
# driving cell lines that were left out.
proc time_flat_ports {dir code checked_inputs} {
  global design cell_lefs macro_lefs macro_libs
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs $code] $macro_libs] {
    read_liberty $lib
  }
  read_verilog $dir/$design.v
  link_design $design
  read_spef $dir/$design.spef

  set file [open $dir/${design}_func.sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set kept {}
  set drivers {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\y} $line]} {
      lappend drivers $line
    } elseif {![regexp {^\s*set_input_delay\y} $line]} {
      lappend kept $line
    }
  }
  set flat_sdc $::env(HANDOFF_WORK)/flat_$code.sdc
  set file [open $flat_sdc w]
  puts $file [join $kept "\n"]
  close $file
  read_sdc $flat_sdc
  foreach {port clock} $checked_inputs {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  return $drivers
}

# A setup entry of the model is the data delay from the port less the capture clock's latency plus the
# flop's setup time, for the worst of the port's paths; a hold entry is the latency less the data delay plus
# the hold time. Nothing for a port whose paths end under a path delay exception.
proc flat_port_check {port clock edge type} {
  set side [expr {$type eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
    -group_path_count 1]
  if {[llength $ends] == 0 || [[lindex $ends 0] is_path_delay]} {
    return ""
  }
  set end [lindex $ends 0]
  set data [$end data_arrival_time]
  set latency [$end target_clk_delay]
  set margin [$end margin]
  set value [expr {$type eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
  return [sta::time_sta_ui $value]
}
