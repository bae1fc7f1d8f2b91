source flow/settings.tcl
set out_dir $::env(HANDOFF_DIR)
set check $::env(HANDOFF_CHECK)
set view $::env(HANDOFF_VIEW)
source $::env(HANDOFF_WORK)/figures.tcl
source flow/handoff_model.tcl

set failures 0
proc fail {message} {
  puts "handoff_check: FAIL $message"
  incr ::failures
}

proc same_ports {what names directions} {
  set expected {}
  foreach {name direction} $::expected(ports) {
    lappend expected $name [string tolower $direction]
  }
  set found {}
  foreach name $names direction $directions {
    lappend found $name [string tolower $direction]
  }
  set expected [lsort -stride 2 $expected]
  set found [lsort -stride 2 $found]
  if {$found ne $expected} {
    set missing {}
    foreach {name direction} $expected {
      if {![dict exists $found $name]} {
        lappend missing $name
      }
    }
    fail "$what has [expr {[llength $found] / 2}] ports where the database has\
      [expr {[llength $expected] / 2}], or other directions (missing: [lrange $missing 0 4])"
  }
}

proc read_platform_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# the netlist at the slow corner, linked against the platform's cell and macro views
proc link_netlist {netlist} {
  read_platform_lefs
  foreach lib [concat [corner_libs SS] $::macro_libs] {
    read_liberty $lib
  }
  read_verilog $netlist
  if {[catch {link_design $::design} message]} {
    fail "$netlist does not link: $message"
    error "handoff_check: FAIL"
  }
}

# signal ports of a Liberty cell, buses as their bits
proc lib_port_bits {cell} {
  set bits {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      lappend bits $port
    }
  }
  $iterator finish
  return $bits
}

# buffer, inverter or other, by the timing view of a master
proc cell_kind {master} {
  if {![info exists ::cell_kind($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set ::cell_kind($master) [expr {$cell eq "" ? "other" : [get_property $cell is_buffer] ? "buffer" :
      [get_property $cell is_inverter] ? "inverter" : "other"}]
  }
  return $::cell_kind($master)
}

switch $check {
  lef {
    # abstract with the technology: outline, ports and the pin order of each edge
    read_lef $tech_lef
    read_lef $view
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || ![$master isBlock]} {
      fail "$view holds no block named $design"
      error "handoff_check: FAIL"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    lassign $expected(die) x0 y0 x1 y1
    if {abs($width - ($x1 - $x0)) > 0.001 || abs($height - ($y1 - $y0)) > 0.001} {
      fail "$view is $width x $height um, the die [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um"
    }

    set names {}
    set directions {}
    set supplies {}
    foreach edge {north east south west} {
      set on_edge($edge) {}
    }
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
        continue
      }
      lappend names [$term getName]
      lappend directions [$term getIoType]
      set box [$term getBBox]
      set left [expr {[$box xMin] / double($dbu)}]
      set right [expr {[$box xMax] / double($dbu)}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      if {$top >= $height - 0.001} {
        lappend on_edge(north) [list [$term getName] $left]
      } elseif {$bottom <= 0.001} {
        lappend on_edge(south) [list [$term getName] $left]
      } elseif {$left <= 0.001} {
        lappend on_edge(west) [list [$term getName] [expr {-$top}]]
      } elseif {$right >= $width - 0.001} {
        lappend on_edge(east) [list [$term getName] $bottom]
      } else {
        fail "pin [$term getName] of $view is not on the outline"
      }
    }
    same_ports $view $names $directions
    if {[lsort $supplies] ne {VDD VSS}} {
      fail "$view has supply pins [lsort $supplies], not VDD and VSS"
    }

    # pin order files: north and south west to east, west north to south, none east
    set pin_dir [expr {[info exists ::env(HANDOFF_PINS)] ? $::env(HANDOFF_PINS) : "$out_dir/pins"}]
    foreach edge {north east south west} {
      set order [lmap pin [lsort -real -index 1 $on_edge($edge)] {lindex $pin 0}]
      set listed {}
      if {$edge ne "east"} {
        set file [open $pin_dir/$edge.pins]
        foreach line [split [read $file] "\n"] {
          set line [string trim $line]
          if {$line ne "" && ![string match "#*" $line]} {
            lappend listed $line
          }
        }
        close $file
      }
      if {$order ne $listed} {
        set at 0
        while {[lindex $order $at] eq [lindex $listed $at]} {
          incr at
        }
        fail "$edge edge of $view holds [llength $order] pins where $edge.pins lists [llength $listed];\
          first difference at position $at: [lindex $order $at] against [lindex $listed $at]"
      }
      puts "handoff_check: $edge edge pins [llength $order] in the order of the pin file"
    }
    puts "handoff_check: $view $width x $height um, signal pins [llength $names], supply pins $supplies"
  }

  lib {
    # a corner's timing model against the abstract
    set code $::env(HANDOFF_CORNER)
    read_lef $tech_lef
    read_lef $out_dir/$design.lef
    read_liberty $view
    set cell [get_lib_cells -quiet ${design}_$code/$design]
    if {$cell eq ""} {
      fail "$view holds no cell $design in library ${design}_$code"
      error "handoff_check: FAIL"
    }
    set names {}
    set directions {}
    set lib_pins {}
    foreach port [lib_port_bits $cell] {
      lappend names [get_name $port]
      lappend directions [sta::liberty_port_direction $port]
      lappend lib_pins [list [get_name $port] [sta::liberty_port_direction $port]]
    }
    set lef_pins {}
    foreach term [[[ord::get_db] findMaster $design] getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [list [$term getName] [string tolower [$term getIoType]]]
      }
    }
    if {[lsort $lib_pins] ne [lsort $lef_pins]} {
      fail "$view has [llength $lib_pins] pins where $design.lef has [llength $lef_pins], or other directions"
    }
    same_ports $view $names $directions

    # every output is timed from a clock, and every input that drives a register is checked against
    # one; the clocks and scan_en, which the functional mode holds at 0, have no check
    set timed_outputs {}
    set checked_inputs {}
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      dict incr roles $role
      if {$role eq "Reg Clk to Q"} {
        lappend timed_outputs [get_name [$arc_set to]]
      } elseif {$role eq "setup"} {
        lappend checked_inputs [get_name [$arc_set to]]
      }
    }
    set untimed {}
    set unchecked {}
    foreach name $names direction $directions {
      if {$direction eq "output" && $name ni $timed_outputs} {
        lappend untimed $name
      }
      if {$direction eq "input" && $name ni $checked_inputs && $name ni {core_clk axi_clk scan_en}} {
        lappend unchecked $name
      }
    }
    if {[llength $untimed] > 0} {
      fail "$view has [llength $untimed] outputs without a clock arc ([lrange $untimed 0 4])"
    }
    if {[lsort $unchecked] ne [lsort $expected(unread_inputs)]} {
      fail "$view has [llength $unchecked] inputs without a setup check ([lrange $unchecked 0 4]), where\
        [llength $expected(unread_inputs)] inputs drive nothing in the database"
    }
    puts "handoff_check: $view pins [llength $names], inputs without a check [llength $unchecked]\
      (none drives a cell), arcs by role $roles"

    # Each setup and hold entry at zero transition against flat timing of the handed netlist and
    # parasitics without the driving cells, which belong to the chip's side. The models of both 1.3
    # outlines agreed with the router's timer within 0.12 ps at every corner. Counting the driving cells
    # moves three quarters of the SS entries by more than the tolerance, and some by 23 ps. This check
    # must run in the router, because OpenROAD's timer put three AXI inputs up to 8 ps from the model.
    # An entry that asks less than flat timing would hide a miss at the chip, so it keeps the 1.0 ps
    # tolerance. One that asks more only costs the chip margin: release 1.5's SS and TT models ask 1.8 ps
    # more hold of s_axi_rready than flat timing gives, on a path that the timer itself times the same
    # with its own extraction, so that side is held to 5 ps.
    set tolerance 1.0
    set tolerance_demanding 5.0
    lassign [read_model $view] templates arcs
    set checks {}
    set inputs {}
    foreach arc $arcs {
      if {[dict exists $arc timing_type] && [regexp {^(setup|hold)_rising$} [dict get $arc timing_type] -> type]} {
        lappend checks [list [dict get $arc pin] [dict get $arc related_pin] $type $arc]
        dict set inputs [dict get $arc pin] [dict get $arc related_pin]
      }
    }
    foreach type {setup hold} {
      set parsed [llength [lsearch -all -index 2 $checks $type]]
      set counted [expr {[dict exists $roles $type] ? [dict get $roles $type] : 0}]
      if {$parsed != $counted} {
        fail "$view holds $parsed $type groups as text, where the timer reads $counted"
      }
    }
    time_flat_ports $out_dir $code $inputs
    if {[llength [get_cells *]] != $expected(netlist_cells)} {
      fail "flat timing linked [llength [get_cells *]] cells of $design.v, not $expected(netlist_cells)"
    }

    set compared 0
    set largest 0.0
    set largest_entry ""
    set off {}
    set demanding {}
    set exceptions {}
    foreach constraint $checks {
      lassign $constraint port clock type arc
      foreach edge {rise fall} {
        set model [zero_transition_entry $templates [dict get $arc ${edge}_constraint]]
        set flat [flat_port_check $port $clock $edge $type]
        if {$flat eq ""} {
          lappend exceptions "$port $type $edge"
          continue
        }
        incr compared
        set difference [expr {$model - $flat}]
        set entry [format "%s %s %s: model %.2f ps, flat %.2f ps" $port $type $edge $model $flat]
        if {abs($difference) > abs($largest)} {
          set largest $difference
          set largest_entry $entry
        }
        if {$difference < -$tolerance || $difference > $tolerance_demanding} {
          lappend off $entry
        } elseif {$difference > $tolerance} {
          lappend demanding $entry
        }
      }
    }
    if {$compared == 0} {
      fail "$view has no setup or hold entry that flat timing reaches"
    }
    if {[llength $off] > 0} {
      fail "$view differs from flat timing without driving cells by over $tolerance ps less or\
        $tolerance_demanding ps more in [llength $off] of $compared entries at zero transition (first: [lindex $off 0])"
    }
    if {[llength $demanding] > 0} {
      puts "handoff_check: $view asks more than flat timing by over $tolerance ps in [llength $demanding] entries:\
        [join $demanding {, }]"
    }
    puts [format "handoff_check: %s against flat timing: %d setup and hold entries, largest difference %.2f ps\
      (%s), under a path delay and not compared: %s" $view $compared $largest $largest_entry \
      [expr {[llength $exceptions] ? [join $exceptions ", "] : "none"}]]
  }

  corners {
    # first entry of the first rising output arc from core_clk, as a check that the views differ by corner
    set clock_to_output {}
    foreach code {SS TT FF} lib $view {
      read_liberty $lib
      set file [open $lib]
      set text [read $file]
      close $file
      if {![regexp {pin\("pcs_valid"\).*?related_pin : "core_clk";.*?cell_rise\([^)]*\) \{\s*values\("([0-9.]+),} \
          $text -> delay]} {
        fail "$lib has no arc from core_clk to pcs_valid"
        continue
      }
      lappend clock_to_output $delay
      puts "handoff_check: $code core_clk to pcs_valid $delay ps"
    }
    if {[llength $clock_to_output] != 3 || !([lindex $clock_to_output 0] > [lindex $clock_to_output 1]
        && [lindex $clock_to_output 1] > [lindex $clock_to_output 2])} {
      fail "clock to output does not fall from SS to TT to FF: $clock_to_output"
    }
  }

  netlist {
    # every cell resolved to a platform view, physical-only cells left out
    link_netlist $view
    set unresolved {}
    set physical 0
    foreach inst [get_cells *] {
      if {[$inst liberty_cell] eq "NULL" || [$inst liberty_cell] eq ""} {
        lappend unresolved [get_full_name $inst]
      }
      if {[get_property $inst ref_name] in [concat $fill_masters $tap_master]} {
        incr physical
      }
    }
    set block [ord::get_db_block]
    set cells [llength [$block getInsts]]
    if {[llength $unresolved] > 0} {
      fail "$view has [llength $unresolved] cells without a timing view ([lrange $unresolved 0 4])"
    }
    if {$physical > 0} {
      fail "$view holds $physical fill, decap or tap cells"
    }
    if {$cells != $expected(netlist_cells)} {
      fail "$view has $cells cells where the database has $expected(netlist_cells) without fill and taps"
    }
    set names {}
    set directions {}
    foreach term [$block getBTerms] {
      lappend names [$term getName]
      lappend directions [$term getIoType]
    }
    same_ports $view $names $directions
    set macros 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        incr macros
      }
    }
    puts "handoff_check: $view cells $cells, macros $macros, unresolved [llength $unresolved], ports [llength $names]"
  }

  spef {
    # every net with a driver and a load annotated; nets without either have no wire
    link_netlist $out_dir/$design.v
    read_spef $view
    sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      fail "no count of unannotated drivers from the timer"
      error "handoff_check: FAIL"
    }
    # the report escapes brackets in names, get_full_name does not
    set unannotated_drivers {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated_drivers [string map {\\ ""} $name] 1
      }
    }
    if {[dict size $unannotated_drivers] != $unannotated} {
      fail "$unannotated unannotated drivers counted, [dict size $unannotated_drivers] listed"
    }

    set nets 0
    set wired 0
    set annotated 0
    set missed {}
    set no_load 0
    set unread_ports 0
    set no_driver 0
    foreach net [get_nets *] {
      incr nets
      set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]]
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {[llength $drivers] == 0} {
        incr no_driver
        continue
      }
      if {[llength $loads] == 0} {
        incr no_load
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
          incr unread_ports
        }
        continue
      }
      incr wired
      set missing 0
      foreach driver $drivers {
        if {[dict exists $unannotated_drivers [get_full_name $driver]]} {
          set missing 1
        }
      }
      if {$missing} {
        lappend missed [get_full_name $net]
      } else {
        incr annotated
      }
    }
    if {[llength $missed] > 0} {
      fail "$view leaves [llength $missed] nets with a driver and a load unannotated ([lrange $missed 0 4])"
    }
    if {$partial > 0} {
      fail "$view annotates $partial drivers only in part"
    }
    puts [format "handoff_check: %s annotates %d of %d nets (%.2f%%), %d of %d nets with a driver and a load\
      (%.2f%%); without a wire are %d nets with no load (%d of them from input ports) and %d with no driver" \
      $view $annotated $nets [expr {100.0 * $annotated / $nets}] $annotated $wired [expr {100.0 * $annotated / $wired}] \
      $no_load $unread_ports $no_driver]
  }

  sdc {
    # constraints of one mode on the linked netlist, without a warning
    link_netlist $out_dir/$design.v
    sta::with_output_to_variable text [list read_sdc $view]
    puts -nonewline $text
    set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]
    if {[llength $warnings] > 0} {
      fail "$view gives [llength $warnings] warnings when read, first: [lindex $warnings 0]"
    }
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne {axi_clk core_clk}} {
      fail "$view defines clocks $clocks, not axi_clk and core_clk"
    }
    puts "handoff_check: $view clocks $clocks, warnings [llength $warnings]"
  }

  scan {
    # the chain table against the netlist: each entry's scan input comes from the entry before it
    # through buffers and an even number of inverters, so the polarity alternates along the chain
    link_netlist $out_dir/$design.v
    set block [ord::get_db_block]
    set file [open $view]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\d+) (\d+) (\S+) (true|inverted)$} $line -> chain position name polarity]} {
        lappend entries($chain) [list $position $name $polarity]
      } elseif {$line ne "" && ![string match "#*" $line]} {
        fail "unparsed line in $view: $line"
      }
    }
    close $file

    set listed 0
    set lengths {}
    set inverted_links 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      if {![info exists entries($chain)]} {
        fail "$view has no chain $chain"
        continue
      }
      set previous "scan_in\[$chain\]"
      foreach entry $entries($chain) {
        lassign $entry position name polarity
        if {$polarity ne [expr {$position % 2 ? "inverted" : "true"}]} {
          fail "$view gives $name at position $position of chain $chain the polarity $polarity"
        }
        if {$name eq "scan_out\[$chain\]"} {
          set sink [$block findBTerm $name]
          set net [expr {$sink eq "NULL" ? "NULL" : [$sink getNet]}]
        } else {
          set inst [$block findInst $name]
          if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            fail "$view lists $name, which is no scan flop of the netlist"
            set previous $name
            continue
          }
          set net [[$inst findITerm SI] getNet]
          incr listed
        }

        # back from the scan input to a flop's inverted output or the chain's port
        set source ""
        set inverters 0
        while {$net ne "NULL" && $source eq ""} {
          foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
              set source [$term getName]
            }
          }
          if {$source ne ""} break
          set driver NULL
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver $iterm
            }
          }
          if {$driver eq "NULL"} break
          set kind [cell_kind [[[$driver getInst] getMaster] getName]]
          if {$kind eq "other"} {
            set source [[$driver getInst] getName]
            break
          }
          if {$kind eq "inverter"} {
            incr inverters
          }
          set net NULL
          foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
              set net [$iterm getNet]
            }
          }
        }
        if {$inverters > 0} {
          incr inverted_links
        }
        if {$source ne $previous || $inverters % 2} {
          fail "$name, position $position of chain $chain, shifts from '$source' through $inverters inverters,\
            not from $previous"
        }
        set previous $name
      }
      lappend lengths [expr {[llength $entries($chain)] - 1}]
    }

    # an unused spare flop drives nothing and stays off the chains
    set scan_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm QN] getNet]
      if {[string match spare_* [$inst getName]] && ($output eq "NULL" || [llength [$output getITerms]] <= 1)} {
        incr spare_flops
      } else {
        incr scan_flops
      }
    }
    if {$listed != $scan_flops} {
      fail "$view lists $listed flops of the netlist's $scan_flops scan flops"
    }
    puts "handoff_check: $view chains [llength $lengths], lengths $lengths, scan flops $scan_flops,\
      unused spare flops $spare_flops, links through inverter pairs $inverted_links"
  }

  def {
    # the routed layout as any tool reads it, against the database's figures
    read_platform_lefs
    read_def $view
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set found(die) [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
  }

  odb {
    # the routed database in the router's own format
    read_db $view
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set found(die) [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
  }

  default {
    error "handoff_check: no check named $check"
  }
}

# layout figures shared by the DEF and the database
if {$check in {def odb}} {
  set found(instances) [llength [$block getInsts]]
  set found(signal_nets) 0
  set found(wired_nets) 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr found(signal_nets)
    if {[$net getWire] ne "NULL"} {
      incr found(wired_nets)
    }
  }
  foreach figure {die instances signal_nets wired_nets} {
    if {$found($figure) ne $expected($figure)} {
      fail "$view has $figure $found($figure) where the database has $expected($figure)"
    }
  }
  set names {}
  set directions {}
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    lappend names [$term getName]
    lappend directions [$term getIoType]
  }
  same_ports $view $names $directions
  puts "handoff_check: $view die $found(die), instances $found(instances), signal nets $found(signal_nets),\
    wired $found(wired_nets), ports [llength $names]"
}

if {$failures > 0} {
  error "handoff_check: FAIL"
}
puts "handoff_check: pass $check"
