source flow/load.tcl
read_db $::env(NETS_DB)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

proc worst_through {net delay corner} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list - - -]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(NETS_OUT) w]
puts $out "# net driver master loads length_um setup_slack_ps(slow) from to hold_slack_ps(fast) from to"
set file [open $::env(NETS_LIST)]
set names [lsort [split [string trim [read $file]] "\n"]]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "new_nets: $name is not in the database"
  }
  set driver -
  set master -
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
    } else {
      incr loads
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "new_nets: $name has no wire"
  }
  set length [format %.1f [expr {[$wire getLength] / double($dbu)}]]
  puts $out [join [list $name $driver $master $loads $length {*}[worst_through $name max slow] \
    {*}[worst_through $name min fast]] " "]
}
close $out
puts "new_nets: [llength $names] nets reported"
