# run in the place-and-route shell with VARIANT, FLOW_BUILD, FLOW_NETLIST and FLOW_SDC set and CHECK_DB
# naming the routed database; CHECK_EDIT may name a script that damages it or the constraints first
source flow/load.tcl
set_thread_count 4

set failures 0
proc verdict {item failed detail} {
  if {$failed} {
    puts "flow_gate: $item FAIL $detail"
    incr ::failures
  } else {
    puts "flow_gate: $item PASS $detail"
  }
}

# an item that can't run fails with the error it gave
proc run_item {item script} {
  if {[catch {uplevel #0 $script} message]} {
    verdict $item 1 "did not run: [lindex [split $message \n] 0]"
  }
}

# the verdict, with the variant's row in signoff/pending if there is one
proc finish {} {
  if {$::bad_rows == 0 && $::failures > 0 && [llength $::pending_rows]} {
    lassign $::pending_rows key reason
    set items [expr {$::failures == 1 ? "item fails" : "items fail"}]
    puts "flow_gate: pending PASS $::failures $items, let through by $key in $::pending_file: $reason"
    puts "flow_gate: PASS"
    exit 0
  }
  if {$::bad_rows == 0 && $::failures == 0} {
    foreach {key reason} $::pending_rows {
      if {$key eq "flow_gate-$::variant"} {
        verdict pending 1 "$key stands in $::pending_file, but nothing fails"
      }
    }
  }
  if {$::bad_rows || $::failures} {
    puts "flow_gate: FAIL"
    exit 1
  }
  puts "flow_gate: PASS"
  exit 0
}

# open items: rows of KEY REASON; a damaged copy is never let through
set pending_file signoff/pending
set pending_rows {}
set bad_rows 0
set damage [expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}]
if {$damage eq "" && [file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
      if {[string match flow_gate* $line]} {
        puts "flow_gate: pending FAIL row '$line' gives no reason"
        incr bad_rows
      }
      continue
    }
    if {$key in [list flow_gate flow_gate-$variant]} {
      lappend pending_rows $key $reason
    }
  }
  close $file
}

if {[catch {read_db $::env(CHECK_DB)} message]} {
  verdict database 1 "can't read $::env(CHECK_DB): $message"
  finish
}
if {$damage ne ""} {
  puts "changed by $damage"
  source $damage
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc first_five {names} {
  set shown [join [lrange $names 0 4] "; "]
  if {[llength $names] > 5} {
    append shown "; ..."
  }
  return $shown
}

# constraints as the stages after the tree read them, with the warnings of the read kept
set sdc_log ""
run_item unmatched {
  tee -variable sdc_log read_built_constraints
  set unmatched {}
  foreach line [split $sdc_log \n] {
    if {[regexp {^\[WARNING STA-\d+\] (.*(not found|does nothing|nothing is named).*)$} $line -> text]} {
      lappend unmatched $text
    }
  }
  if {[llength $unmatched]} {
    verdict unmatched 1 "[llength $unmatched] warnings of objects that match nothing in $sdc_file: [first_five $unmatched]"
  } else {
    verdict unmatched 0 "every object of $sdc_file matches"
  }
}

# a pin held by a tie cell of the spare pool
proc on_pool_tie {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    set driver [$other getInst]
    if {[$other isOutputSignal] && [string match spare_* [$driver getName]] \
      && [string match TIE* [[$driver getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# every warning of check_setup counts, among them unconstrained endpoints
run_item check_setup {
  tee -variable setup_log {check_setup -verbose}
  set warnings {}
  set listed [dict create]
  set unparsed {}
  set current ""
  foreach line [split $setup_log \n] {
    if {[regexp {^Warning: (There (is|are) )?(.*?)\.?$} $line -> - - text]} {
      lappend warnings $text
      set current $text
      dict set listed $current {}
    } elseif {[regexp {^\s+(\S.*)$} $line -> name] && $current ne ""} {
      dict lappend listed $current $name
    } elseif {[string trim $line] ne ""} {
      lappend unparsed $line
    }
  }

  # An input port that drives nothing has no path to constrain; sign-off's structure check holds
  # such ports to the unread inputs that its configuration allows. An unused spare flop's clock is
  # tied low by the pool, so it is an unclocked register on purpose.
  set excused {}
  set unloaded 0
  set spare_clocks 0
  foreach text $warnings {
    set names [dict get $listed $text]
    set reason ""
    if {[string match "*unconstrained endpoint*" $text]} {
      foreach name $names {
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [$port getNet] ne "NULL" \
          && [llength [[$port getNet] getITerms]] == 0} {
          incr unloaded
        } else {
          set reason "not an unloaded port: $name"
        }
      }
    } elseif {[string match "*unclocked register*" $text]} {
      foreach name $names {
        set inst [$block findInst [file dirname $name]]
        if {$inst ne "NULL" && [string match spare_* [$inst getName]] && [drives_nothing $inst] \
          && [on_pool_tie [$inst findITerm [file tail $name]]]} {
          incr spare_clocks
        } else {
          set reason "not an unused spare's clock: $name"
        }
      }
    } else {
      set reason "no excuse"
    }
    if {$reason eq "" && [llength $names]} {
      lappend excused $text
    }
  }
  set open {}
  foreach text $warnings {
    if {$text ni $excused} {
      lappend open $text
    }
  }
  if {[llength $unparsed]} {
    verdict check_setup 1 "unparsed line '[lindex $unparsed 0]'"
  } elseif {[llength $open]} {
    set names {}
    foreach text $open {
      lappend names {*}[dict get $listed $text]
    }
    verdict check_setup 1 "[join $open "; "]: [first_five $names]"
  } else {
    verdict check_setup 0 "no unconstrained endpoints, unclocked registers or loops, but $unloaded input ports without\
      loads and $spare_clocks tied clocks of unused spare flops"
  }
}

# macros: in the core, apart, on the manufacturing grid, R0 or MY
run_item macros {
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend faults "$name stands $orient"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$edge % $grid != 0} {
        lappend faults "$name is off the [expr {$grid / double($dbu)}] um grid"
        break
      }
    }
  }
  for {set index 0} {$index < [llength $macros]} {incr index} {
    set inst [lindex $macros $index]
    set box [$inst getBBox]
    foreach other [lrange $macros $index+1 end] {
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    verdict macros 1 "no macros found"
  } elseif {[llength $faults]} {
    verdict macros 1 "[llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]: [first_five $faults]"
  } else {
    verdict macros 0 "[llength $macros] macros R0 or MY, in the core, apart, on the grid"
  }
}

run_item placement {
  if {[catch {check_placement -verbose} message]} {
    verdict placement 1 "check_placement: [lindex [split $message \n] 0]"
  } else {
    verdict placement 0 "check_placement found no faults"
  }
}

# supply pins: power on VDD, ground on VSS
run_item supply_pins {
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        set wanted VDD
      } elseif {$type eq "GROUND"} {
        set wanted VSS
      } else {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {$name ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on $name"
      }
    }
  }
  if {$pins == 0} {
    verdict supply_pins 1 "no supply pins found"
  } elseif {[llength $faults]} {
    verdict supply_pins 1 "[llength $faults] of $pins supply pins off VDD and VSS: [first_five $faults]"
  } else {
    verdict supply_pins 0 "$pins supply pins, power on VDD and ground on VSS"
  }
}

foreach supply {VDD VSS} {
  run_item power_grid_$supply {
    if {[catch {check_power_grid -net $supply} message]} {
      verdict power_grid_$supply 1 "check_power_grid: [lindex [split $message \n] 0]"
    } else {
      verdict power_grid_$supply 0 "every shape of $supply is connected"
    }
  }
}

# signal nets of two pins or more without any wire
run_item wiring {
  set nets 0
  set bare {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend bare [$net getName]
    }
  }
  if {$nets == 0} {
    verdict wiring 1 "no signal nets found"
  } elseif {[llength $bare]} {
    verdict wiring 1 "[llength $bare] of $nets signal nets unrouted: [first_five $bare]"
  } else {
    verdict wiring 0 "$nets signal nets routed"
  }
}

set idle_spares {}

# every cell drives something; unused second outputs of multi-output cells, such as a full
# adder's carry when only its sum is used, are normal and only counted
run_item unloaded {
  set cells 0
  set unloaded {}
  set partly 0
  foreach inst [$block getInsts] {
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr used
      }
    }
    if {$outputs == 0} continue
    incr cells
    if {[drives_nothing $inst] && [string match spare_* [$inst getName]]} {
      lappend ::idle_spares $inst
    } elseif {[drives_nothing $inst]} {
      lappend unloaded "[$inst getName] ([[$inst getMaster] getName])"
    } elseif {$used < $outputs} {
      incr partly
    }
  }
  if {$cells == 0} {
    verdict unloaded 1 "no cells with outputs found"
  } elseif {[llength $unloaded]} {
    verdict unloaded 1 "[llength $unloaded] of $cells cells drive nothing: [first_five $unloaded]"
  } else {
    verdict unloaded 0 "$cells cells each drive a pin or port, [llength $::idle_spares] unused spares aside; $partly multi-output cells leave an output unused"
  }
}

# every input of an unused spare hangs on a tie cell of the pool
run_item spares {
  set floating {}
  foreach inst $::idle_spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      if {![on_pool_tie $iterm]} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    verdict spares 1 "[llength $floating] inputs of unused spares are not tied by the pool: [first_five $floating]"
  } else {
    verdict spares 0 "[llength $::idle_spares] unused spares, every input tied by a tie cell of the pool"
  }
}

# the router's report holds violation entries only, and is empty when it found none
run_item router_drc {
  # the ECO stage's report where it routed again, else the detailed route's
  set report $build_dir/7_droute.drc.rpt
  if {[file tail $::env(CHECK_DB)] eq "9_eco.odb" && [file exists $build_dir/9_eco.drc.rpt]} {
    set report $build_dir/9_eco.drc.rpt
  }
  if {![file readable $report]} {
    verdict router_drc 1 "$report is missing"
  } else {
    set file [open $report]
    set violations 0
    set unparsed {}
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" $line]} {
        incr violations
      } elseif {![regexp {^\s+(srcs:|bbox =|comment:)} $line] && [string trim $line] ne ""} {
        lappend unparsed $line
      }
    }
    close $file
    if {[llength $unparsed]} {
      verdict router_drc 1 "unparsed line in $report: '[lindex $unparsed 0]'"
    } else {
      verdict router_drc $violations "$violations [expr {$violations == 1 ? "violation" : "violations"}] in $report"
    }
  }
}

# slack on the extracted wires, setup at the slow corner and hold at the fast one
run_item extraction {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  verdict extraction 0 "wires extracted as the flow does"
}
foreach {item corner limit} {setup slow max hold fast min} {
  run_item $item {
    set slack [sta::worst_slack -$limit -corner $corner]
    if {abs($slack) > 1e20} {
      verdict $item 1 "no path timed at the $corner corner"
    } else {
      verdict $item [expr {$slack < 0}] "worst slack [format %.1f $slack] ps at the $corner corner"
    }
  }
}

finish
