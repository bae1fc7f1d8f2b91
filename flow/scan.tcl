proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_enable_net {} {
  set port [[scan_block] findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan: no scan_en port"
  }
  return [$port getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# plain flops to scan flops of the same drive and threshold; scan enables go to scan_en
proc swap_scan_flops {} {
  set db [ord::get_db]
  set enable [scan_enable_net]
  set swapped 0
  foreach inst [[scan_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match SDFH* $name] || [string match ICG* $name]} continue
    set scan_name ""
    foreach {plain scan} $::scan_master_map {
      if {[string match ${plain}_* $name]} {
        set scan_name [string map [list $plain $scan] $name]
      }
    }
    if {$scan_name eq ""} {
      error "scan: [$inst getName] is a $name, which has no scan twin"
    }
    # the scan flop has two pins more, so it replaces the instance under the same name
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [scan_block] [$db findMaster $scan_name] $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# every clock gate, inferred or instantiated, opens on scan_en
proc connect_test_enables {} {
  set enable [scan_enable_net]
  set gates 0
  set moved 0
  foreach inst [[scan_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $enable} {
      if {[$test_enable getNet] ne "NULL"} {
        $test_enable disconnect
      }
      $test_enable connect $enable
      incr moved
    }
  }
  puts "scan: $gates clock gates, $moved test enables moved to scan_en"
}

# scan outputs come tied off from synthesis; the chains drive them later
proc free_scan_outputs {} {
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set port [[scan_block] findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} continue
    $port disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set inst [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

# the port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set pin_name [[$pin getMTerm] getName]
        if {$pin_name eq "CLK" || $input eq ""} {
          set input $pin
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_first_synchronizer_stage {inst} {
  set data [[$inst findITerm D] getNet]
  foreach port [$data getBTerms] {
    if {[string match *rst_n [$port getName]]} {
      return 1
    }
  }
  return [string match *first_stage* [$inst getName]]
}

# north on the west half of a strip and back south on the east half, in serpentine bands,
# so that both ends of a chain lie near its pins on the south edge
proc order_strip {flops band} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -real -index 1 $points]
  set middle [expr {[llength $points] / 2}]
  set west [lrange $points 0 [expr {$middle - 1}]]
  set east [lrange $points $middle end]
  set order {}
  foreach half [list $west $east] direction {north south} {
    set rows [dict create]
    foreach point $half {
      dict lappend rows [expr {int([lindex $point 2] / $band)}] $point
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      foreach point $row {
        lappend order [lindex $point 0]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

proc new_net {name} {
  set net [odb::dbNet_create [scan_block] $name]
  if {$net eq "NULL"} {
    error "scan: net $name exists"
  }
  return $net
}

proc new_buffer {name input output x y} {
  set master [[ord::get_db] findMaster $::scan_buffer]
  set inst [odb::dbInst_create [scan_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# chains by location: the core_clk flops in strips west to east, the axi_clk flops in one chain
proc stitch_scan_chains {} {
  set block [scan_block]
  set core_flops {}
  set axi_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    switch $clock {
      core_clk { lappend core_flops $inst }
      axi_clk { lappend axi_flops $inst }
      default { error "scan: [$inst getName] is clocked from '$clock'" }
    }
  }

  set core_chains [expr {$::scan_chains - 1}]
  set points {}
  foreach inst $core_flops {
    lappend points [list $inst [lindex [$inst getLocation] 0]]
  }
  set points [lsort -integer -index 1 $points]
  set per_chain [expr {double([llength $points]) / $core_chains}]
  set band [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    set strip {}
    foreach point [lrange $points $first $last] {
      lappend strip [lindex $point 0]
    }
    set chains($chain) [order_strip $strip $band]
  }
  set chains($::scan_axi_chain) [order_strip $axi_flops $band]

  set table [open $::build_dir/scan_chains.txt w]
  puts $table "# chain position flop polarity, the value held against the bit shifted in at scan_in"
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set order $chains($chain)
    if {[llength $order] == 0} {
      error "scan: chain $chain is empty"
    }

    # no chain ends on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [is_first_synchronizer_stage [lindex $order $end]]} {
      incr end -1
    }
    if {[is_first_synchronizer_stage [lindex $order $end]]} {
      error "scan: chain $chain holds only synchronizer stages"
    }
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [new_net "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
      set out_net [new_net "scan_out\[$chain\]"]
      $out_port connect $out_net
    }

    set head [new_net "scan_chain_${chain}_head"]
    new_buffer "scan_in_buffer_$chain" $in_net $head [[$in_port getBBox] xMin] [[$block getCoreArea] yMin]
    set previous $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [new_net "scan_chain_${chain}_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    new_buffer "scan_out_buffer_$chain" $previous $out_net [[$out_port getBBox] xMin] [[$block getCoreArea] yMin]
    puts "scan: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"

    # each flop shifts out of QN, so the polarity alternates along the chain
    set position 0
    foreach inst $order {
      puts $table [format "%d %d %s %s" $chain $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]]
      incr position
    }
    puts $table [format "%d %d scan_out\[%d\] %s" $chain $position $chain [expr {$position % 2 ? "inverted" : "true"}]]
  }
  close $table
}

# a closed netlist keeps its chains: every scan port connected, every flop a scan flop on scan_en
proc check_closed_chains {} {
  set enable [scan_enable_net]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set term [[scan_block] findBTerm $port]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "scan: $port is not connected in the closed netlist"
      }
    }
  }
  set flops 0
  foreach inst [[scan_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {![string match SDFH* [$master getName]] || [[$inst findITerm SE] getNet] ne $enable} {
      error "scan: [$inst getName] is no scan flop on scan_en in the closed netlist"
    }
    incr flops
  }
  puts "scan: $flops scan flops in the chains of the closed netlist"
}
