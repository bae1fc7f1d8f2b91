# run in the place-and-route shell with VARIANT, FLOW_BUILD, FLOW_NETLIST and FLOW_SDC set, and
# CHECK_DB naming the placed database; CHECK_EDIT may name a script that damages it first
source flow/settings.tcl
source flow/outline/$variant.tcl

proc spare_drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
      return 0
    }
  }
  return 1
}

# targets of the floorplan and scan
set target_utilization(base) 60.0
set target_utilization(revised) 66.0
set target_signal_layers {M2 M7}
set target_chains 8
set target_axi_chain 7
set west_share 0.80

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check: database changed by $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# utilization: standard cells with taps and buffers, without fill and decap, plus macros, over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]

# A routed layout (CHECK_ROUTED set, as for the ECO's layouts, which have no placement stage of their own)
# carries the tree and the repair buffers, so it is held to the outline's figure within the point that
# utilization.tcl allows, not to the placement's bound.
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) ne ""} {
  if {abs($utilization - $target_utilization($variant)) > 1.0} {
    fail [format "utilization %.1f%% of the core on the routed layout, off the outline's %.0f%% by over 1 point" \
      $utilization $target_utilization($variant)]
  } else {
    pass [format "utilization %.1f%% of the core on the routed layout, within 1 point of the outline's %.0f%%" \
      $utilization $target_utilization($variant)]
  }
} elseif {$utilization > $target_utilization($variant)} {
  fail [format "utilization %.1f%% of the core, over the outline's %.0f%% before the tree and repair" \
    $utilization $target_utilization($variant)]
} else {
  pass [format "utilization %.1f%% of the core, within the outline's %.0f%%" $utilization $target_utilization($variant)]
}

# macros: R0 or MY, placed inside the core, with the pin channel clear of standard cells
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 18 && [llength $macros] % 3 != 0} {
  fail "[llength $macros] macros, not three for each decoder"
}
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    fail "$name stands $orient, not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  set channel [expr {round($macro_halo_pin * $dbu)}]
  if {$orient eq "R0"} {
    lappend keepouts [list $name [expr {[$box xMin] - $channel}] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list $name [$box xMin] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders == 0} {
  pass "[llength $macros] macros R0 or MY, fixed, in the core, pin channels clear"
}

# pins: sides, order and layers as the pin order files give them
proc read_pins {edge} {
  set file [open $::pin_dir/$edge.pins]
  set names {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $file
  return $names
}
proc pin_box {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    return {}
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
set listed 0
foreach {edge layer key direction} [list north $pin_layer_ns x 1 west $pin_layer_west y -1 south $pin_layer_ns x 1] {
  set previous {}
  set bad 0
  foreach name [read_pins $edge] {
    incr listed
    set box [pin_box $name]
    if {$box eq {}} {
      fail "$name has no pin"
      incr bad
      continue
    }
    lassign $box x0 y0 x1 y1 pin_layer
    set on_edge [switch $edge {
      north { expr {$y1 == [$die yMax]} }
      south { expr {$y0 == [$die yMin]} }
      west { expr {$x0 == [$die xMin]} }
    }]
    if {!$on_edge} {
      fail "$name is not on the $edge edge"
      incr bad
    }
    if {$pin_layer ne $layer} {
      fail "$name is on $pin_layer, not $layer"
      incr bad
    }
    set position [expr {$key eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {$previous ne {} && ($position - $previous) * $direction <= 0} {
      fail "$name is out of the $edge edge's order"
      incr bad
    }
    set previous $position
    if {$edge eq "west" && [$die yMax] - $y0 > $west_share * round($base_height * $dbu)} {
      fail "$name lies below the northern [expr {round($west_share * 100)}]% of the base west edge"
      incr bad
    }
  }
  if {$bad == 0} {
    pass "$edge pins on $layer in the order of $edge.pins"
  }
}
set ports 0
set east 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  incr ports
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] == [$die xMax]} {
        incr east
        fail "[$port getName] is on the east edge"
      }
    }
  }
}
if {$listed != $ports} {
  fail "$listed ports in the pin order files, $ports in the design"
} elseif {$east == 0} {
  pass "$ports ports placed, none on the east edge"
}

# equalizer pins west of the pcs pins on the north edge
set last_equalizer 0
set first_pcs 1e12
foreach name [read_pins north] {
  lassign [pin_box $name] x0
  if {[string match eq_* $name]} {
    set last_equalizer [expr {max($last_equalizer, $x0)}]
  } else {
    set first_pcs [expr {min($first_pcs, $x0)}]
  }
}
if {$last_equalizer >= $first_pcs} {
  fail "equalizer and pcs pins interleave on the north edge"
} else {
  pass "equalizer pins west of the pcs pins"
}

# nets through buffers: the net that a buffer chain starts from
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc buffer_input {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} {
    return NULL
  }
  return [$inst findITerm A]
}
proc inverts {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# the port that drives a net through buffers and pairs of inverters
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [expr {$inverted ? "" : [$port getName]}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [buffer_input [$driver getInst]]
    if {$input eq "NULL"} {
      return ""
    }
    set inverted [expr {$inverted ^ [inverts [$driver getInst]]}]
    set net [$input getNet]
  }
  return ""
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[buffer_input $inst] ne "NULL" && ![inverts $inst]} {
      set net [[buffer_input $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# clock gates: every test enable on scan_en
set gates 0
set bad_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set test_enable [[$inst findITerm SE] getNet]
  if {$test_enable eq "NULL" || [source_port $test_enable] ne "scan_en"} {
    fail "clock gate [$inst getName] has its test enable off scan_en"
    incr bad_gates
  }
}
if {$gates == 0} {
  fail "no clock gates found"
} elseif {$bad_gates == 0} {
  pass "$gates clock gates, every test enable on scan_en"
}

# scan chains: from scan_in through every flop to scan_out, one clock each
set flops {}
set plain 0
set idle_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue

  # an unused spare flop has every pin tied and stays off the chains
  if {[string match spare_* [$inst getName]] && [spare_drives_nothing $inst]} {
    incr idle_spares
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    incr plain
    if {$plain <= 5} {
      fail "[$inst getName] is a [$master getName], not a scan flop"
    }
    continue
  }
  lappend flops $inst
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
    fail "[$inst getName] has its scan enable off scan_en"
  }
}

# loads of a net through buffers and inverters, as pins and ports; a chain may invert
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[buffer_input $inst] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads [list pin $iterm]
      }
    }
    foreach port [$current getBTerms] {
      lappend loads [list port $port]
    }
  }
  return $loads
}

set chained [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set clock [expr {$chain == $target_axi_chain ? "axi_clk" : "core_clk"}]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "chain $chain has no scan_in"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set last ""
  set ended ""
  set wrong_clock 0
  while {$length <= [llength $flops]} {
    set scan_inputs {}
    set outputs {}
    foreach load [loads_through_buffers $net] {
      lassign $load kind object
      if {$kind eq "port"} {
        lappend outputs [$object getName]
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        lappend scan_inputs $object
      }
    }
    if {[llength $scan_inputs] > 1} {
      fail "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[llength $scan_inputs] == 0} {
      set ended $outputs
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $chained $inst]} {
      fail "chain $chain meets [$inst getName] again"
      break
    }
    dict set chained $inst $chain
    if {[clock_port [$inst findITerm CLK]] ne $clock} {
      incr wrong_clock
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {"scan_out\[$chain\]" ni $ended} {
    fail "chain $chain ends on '$ended', not scan_out\[$chain\]"
  } elseif {$wrong_clock} {
    fail "chain $chain holds $wrong_clock flops off $clock"
  } elseif {$length == 0} {
    fail "chain $chain is empty"
  } elseif {[string match *first_stage* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  } else {
    pass "chain $chain on $clock: $length flops, scan_in\[$chain\] to scan_out\[$chain\]"
  }
}
set unchained [expr {[llength $flops] - [dict size $chained]}]
if {$unchained != 0 || $plain != 0} {
  fail "$unchained scan flops outside the chains, $plain flops without scan"
} else {
  pass "[llength $flops] flops, every one in a chain, and $idle_spares unused spare flops"
}

# routing layers: signals M2 to M7 in the flow, and no signal wire beyond them
lassign [split $signal_layers -] bottom top
lassign [split $clock_layers -] clock_bottom clock_top
set tech [ord::get_db_tech]
set low [[$tech findLayer [lindex $target_signal_layers 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
if {[list $bottom $top] ne $target_signal_layers} {
  fail "the flow routes signals on $signal_layers, not [join $target_signal_layers -]"
} elseif {[[$tech findLayer $clock_bottom] getRoutingLevel] < $low || [[$tech findLayer $clock_top] getRoutingLevel] > $high} {
  fail "the flow routes clocks on $clock_layers, outside [join $target_signal_layers -]"
} else {
  set stored_low [$block getMinRoutingLayer]
  set stored_high [$block getMaxRoutingLayer]
  if {$stored_high > $high || ($stored_low > 0 && $stored_low < $low)} {
    fail "the database routes on levels $stored_low to $stored_high"
  } else {
    pass "signals on $signal_layers, clocks on $clock_layers"
  }
}

if {$failures} {
  puts "check_floorplan: FAIL, $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
