source flow/load.tcl
read_db $build_dir/4_place.odb
keep_closed_logic
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock wires are estimated on M5, where the tree runs
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Release 1.5 gates each register file's clock pins by access (FLOW_MACRO_CLOCK_GATES=leaf): its stage
# (flow/macro_clock_gates.tcl) takes the gates off their decoders' clocks here and feeds them from the
# leaf level of the built tree below. Unset, the released handling of the pins stands.
set macro_clock_gates [expr {[info exists ::env(FLOW_MACRO_CLOCK_GATES)] ? $::env(FLOW_MACRO_CLOCK_GATES) : ""}]
if {$macro_clock_gates ne ""} {
  source flow/macro_clock_gates.tcl
  set macro_clocks [set_aside_macro_clock_gates $macro_clock_gates]
} else {
  # macro clock pins leave the tree builder, which would put them on a macro tree of their own
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} continue
      lappend pins $iterm
      set root $net
      $iterm disconnect
    }
    lappend macro_clocks [list $inst $root $pins]
  }
  puts "clock: clock pins of [llength $macro_clocks] macros set aside"
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# the register leaf of a gated clock's tree nearest a point, and the net that feeds it: the leaf
# buffer's input, or the root where the leaf is not a buffer
proc leaf_feed {root x y} {
  set best_driver NULL
  set best_distance 1e12
  foreach net [tree_nets $root] {
    set registers 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers == 0} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best_driver $driver
        set best_distance $distance
      }
    }
  }
  set leaf [$best_driver getInst]
  set feed $root
  if {[string match BUF* [[$leaf getMaster] getName]]} {
    set feed [[$leaf findITerm A] getNet]
  }
  return [list $leaf $feed]
}

# macro clock pins join the register tree of their own gated clock: a buffer of their own hangs
# beside the nearest leaf buffer, on that buffer's input, so that the macro sees a register's
# latency and its 25 fF pins load no register leaf
if {$macro_clock_gates ne ""} {
  hang_macro_clock_gates $macro_clocks
} else {
  set index 0
  foreach entry $macro_clocks {
    lassign $entry macro root pins
    lassign [[lindex $pins 0] getAvgXY] found x y
    lassign [leaf_feed $root $x $y] leaf feed
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin connect $net
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    incr index
  }
  global_connect
  detailed_placement
  puts "clock: $index macros clocked from buffers beside register leaves"
}

# the clock tree is built: port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# axi_clk's insertion delay follows core_clk's: delay buffers at the root of the shorter tree,
# one at a time, each of the cell that brings the larger of the two corners' gaps nearest to zero
proc insertion_gaps {} {
  set gaps {}
  foreach corner $::corners {
    lappend gaps [expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival axi_clk $corner]}]
  }
  return $gaps
}

proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

proc add_delay {port master name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set bbox [[$block findBTerm $port] getBBox]
  set location [list [expr {[[$block getCoreArea] xMin] / 1000.0 + 2}] [expr {[$bbox yMin] / 1000.0}]]
  set inst [insert_buffer -buffer_cell $master -net [$net getName] -buffer_name $name -net_name $name \
    -location $location]
  estimate_parasitics -placement
  return [$block findInst [get_full_name $inst]]
}

proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

set gaps [insertion_gaps]
puts "clock: core_clk less axi_clk insertion, slow and fast: $gaps"
set delays 0
while {[worst_gap $gaps] > $clock_match_limit / 2.0 && $delays < 80} {
  set port [expr {[lindex $gaps 0] > 0 ? "axi_clk" : "core_clk"}]
  set best_master ""
  set best [worst_gap $gaps]
  foreach master $clock_delay_buffers {
    set inst [add_delay $port $master ${port}_delay_$delays]
    set after [insertion_gaps]
    remove_delay $inst
    if {[worst_gap $after] < $best} {
      set best [worst_gap $after]
      set best_master $master
    }
  }
  if {$best_master eq ""} break
  add_delay $port $best_master ${port}_delay_$delays
  incr delays
  set gaps [insertion_gaps]
}
puts "clock: $delays delay buffers at the roots, insertion gaps $gaps"

# repair at the slow and fast corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build_dir/5_cts.skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/5_cts.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/5_cts.hold.rpt
lassign [insertion_gaps] slow fast
record_figures 5_cts insertion_gap_slow [format %.1f $slow] insertion_gap_fast [format %.1f $fast]
save_stage 5_cts
