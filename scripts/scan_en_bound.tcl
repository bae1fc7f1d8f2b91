# Run in the place-and-route shell with BOUND_DB naming a database and BOUND_SDC the shift-mode constraints to
# judge. Fails unless every scan flop's SE pin and every clock gate's test enable ends a timed setup path and a
# timed hold path from the scan_en port. A spare flop whose SE is tied off is counted and left out.
source flow/settings.tcl
set name [expr {[info exists ::env(BOUND_NAME)] ? $::env(BOUND_NAME) : $::env(BOUND_SDC)}]

proc fail {message} {
  puts "scan_en_bound: $::name FAIL $message"
  exit 1
}

# libraries, database and constraints
define_corners slow
foreach lib [concat [corner_libs $corner_code(slow)] $macro_libs] {
  read_liberty -corner slow $lib
}
read_db $::env(BOUND_DB)
set ::clock_tree_built 1
read_sdc $::env(BOUND_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $layer_resistance($layer) -capacitance 0
}
estimate_parasitics -placement

set block [ord::get_db_block]
if {[$block findBTerm scan_en] eq "NULL"} {
  fail "no scan_en port"
}

# the test enables: SE of every scan flop and clock gate
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set targets {}
set flops 0
set gates 0
set tied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} continue
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] ($master) has no SE pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/SE is unconnected"
  }
  if {[tie_driven $net]} {
    incr tied
    continue
  }
  # the database escapes brackets in names, the timer does not
  lappend targets [string map {\\ {}} [$inst getName]]/SE
  if {[string match ICG* $master]} {
    incr gates
  } else {
    incr flops
  }
}
if {$flops == 0 || $gates == 0} {
  fail "found $flops scan flops and $gates clock gates with SE on a net; the check has nothing to judge"
}

# one path from scan_en to each end, setup and hold
foreach side {max min} {
  set worst($side) ""
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count [expr {2 * [llength $targets]}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set timed($side,$end) $slack
    if {$worst($side) eq "" || $slack < $worst($side)} {
      set worst($side) $slack
    }
  }
}

set missing(max) {}
set missing(min) {}
foreach pin $targets {
  foreach side {max min} {
    if {![info exists timed($side,$pin)]} {
      lappend missing($side) $pin
    }
  }
}

set count [llength $targets]
puts [format "scan_en_bound: %s ends %d (scan flops %d, clock gates %d), tied spare flops %d" $name $count $flops $gates $tied]
foreach {side check} {max setup min hold} {
  set untimed [llength $missing($side)]
  set figure [expr {$worst($side) eq "" ? "none" : [format "%.1f ps" $worst($side)]}]
  puts [format "scan_en_bound: %s %s timed %d of %d, worst slack %s (slow corner, wires estimated from the placement)" \
    $name $check [expr {$count - $untimed}] $count $figure]
  foreach pin [lrange $missing($side) 0 4] {
    puts "scan_en_bound: $name $check untimed $pin"
  }
}
if {[llength $missing(max)] || [llength $missing(min)]} {
  fail "[llength $missing(max)] ends have no setup path and [llength $missing(min)] no hold path from scan_en"
}
puts "scan_en_bound: $name PASS"
