# Release 1.5 drives each register file's clock pins from gates of their own (write_gate, read_gate in
# the wrappers). The released stage looks for a register leaf below each macro clock net and finds none
# below a gate, so here the gates leave their decoders' clocks while the tree is built, and are then fed
# from the leaf level nearest their file and placed beside its clock pins.

# ICGx5 drives the 25 fF pin in about 52 ps at the typical corner, under sign-off's 60 ps clock slew
# limit; ICGx1 takes about 200 ps
set macro_clock_gate_master ICGx5_ASAP7_75t_R

proc set_aside_macro_clock_gates {mode} {
  if {$mode ne "leaf"} {
    error "clock: FLOW_MACRO_CLOCK_GATES=$mode is not a setting of this stage (leaf)"
  }
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]]} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "clock: $pin is not connected"
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
      if {[llength $drivers] != 1 || ![string match ICG* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        error "clock: $pin is not driven by a clock gate"
      }
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        error "clock: the gate of $pin drives more than that pin"
      }
      set gate [[lindex $drivers 0] getInst]
      set clock [$gate findITerm CLK]
      set root [$clock getNet]
      if {$root eq "NULL"} {
        error "clock: the gate of $pin has no clock"
      }
      $clock disconnect
      lappend gates [list $gate $root $iterm]
    }
  }
  if {[llength $gates] == 0} {
    error "clock: no register-file clock gate found"
  }
  puts "clock: [llength $gates] register-file clock gates set aside"
  return $gates
}

# Gates of the pins named MASTER/PIN in FLOW_MACRO_CLOCK_EARLY are fed one level above the leaf level.
# The file's pin then sees the clock about one buffer earlier than the registers that launch its inputs,
# which hold its 50 ps input hold with fewer hold buffers, at that cost on the pins' setup.
set macro_clock_early_pins [expr {[info exists ::env(FLOW_MACRO_CLOCK_EARLY)] ? $::env(FLOW_MACRO_CLOCK_EARLY) : ""}]

# the input net of the buffer that drives a net, or the net itself where no buffer drives it
proc level_above {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

proc hang_macro_clock_gates {gates} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_clock_gate_master]
  if {$master eq "NULL"} {
    error "clock: no master $::macro_clock_gate_master"
  }
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::macro_halo_pin * $dbu)}]
  set index 0
  set ::macro_clock_early_count 0
  foreach entry $gates {
    lassign $entry gate root pin
    lassign [$pin getAvgXY] found x y
    lassign [leaf_feed $root $x $y] leaf feed
    set pin_name [[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]
    if {[lsearch -exact $::macro_clock_early_pins $pin_name] >= 0} {
      set feed [level_above $feed]
      incr ::macro_clock_early_count
    }
    [$gate findITerm CLK] connect $feed
    if {[[$gate getMaster] getName] ne [$master getName]} {
      $gate swapMaster $master
    }
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    # beside the pin, outside the pin halo
    set box [[$pin getInst] getBBox]
    if {$x - [$box xMin] <= [$box xMax] - $x} {
      set gate_x [expr {[$box xMin] - $halo - [$master getWidth]}]
    } else {
      set gate_x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $gate_x [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    incr index
  }
  global_connect
  detailed_placement
  puts "clock: $::macro_clock_early_count gates fed above the leaf level ($::macro_clock_early_pins)"
  puts "clock: $index register-file clock gates ($::macro_clock_gate_master) fed from the leaf level beside their files"
}
