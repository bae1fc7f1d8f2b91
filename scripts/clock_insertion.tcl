# run in the place-and-route shell with VARIANT, FLOW_BUILD, FLOW_NETLIST and FLOW_SDC set and CHECK_DB
# naming the routed database; CHECK_EDIT may name a script that changes the database first
source flow/load.tcl

# insertion delays of the two trees may differ by this much at each corner, in ps
set match_limit 20.0

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "clock_insertion: database changed by $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
read_built_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# register clock pins, midway between early and late arrival, from the constraints' own helper
set failures 0
foreach clock {core_clk axi_clk} {
  set sinks($clock) [::clock_arrival::sinks $clock]
  if {[dict size $sinks($clock)] == 0} {
    puts "clock_insertion: FAIL, $clock has no built tree"
    exit 1
  }
}
foreach corner $corners {
  foreach clock {core_clk axi_clk} {
    if {![dict exists $sinks($clock) $corner]} {
      puts "clock_insertion: FAIL, no arrivals of $clock at the $corner corner"
      exit 1
    }
    set times [dict values [dict get $sinks($clock) $corner]]
    set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock_insertion: %-8s %-4s %5d registers, insertion %6.1f ps, from %6.1f to %6.1f, skew %5.1f ps" \
      $clock $corner [llength $times] $mean($clock) $low $high [expr {$high - $low}]]
  }
  set gap [expr {$mean(axi_clk) - $mean(core_clk)}]
  set verdict [expr {abs($gap) <= $match_limit ? "within" : "over"}]
  puts [format "clock_insertion: %-4s axi_clk less core_clk %6.1f ps, %s the limit of %.0f ps" $corner $gap $verdict $match_limit]
  if {$verdict eq "over"} {
    incr failures
  }
}
if {$failures} {
  puts "clock_insertion: FAIL"
  exit 1
}
puts "clock_insertion: PASS"
