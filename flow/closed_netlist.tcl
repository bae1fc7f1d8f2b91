# The revised outline is laid out from the base's closed netlist. Its scan flops, chains and test
# enables stay as they are; what the base layout added around the logic goes, so that placement,
# the clock tree and repair start afresh: taps, fill and decap, every buffer (clock tree, port,
# scan port, repair and hold buffers, and the clock roots' delay buffers) and inverter pairs.

proc merge_nets {kept gone} {
  foreach iterm [$gone getITerms] {
    $iterm disconnect
    $iterm connect $kept
  }
  foreach bterm [$gone getBTerms] {
    $bterm disconnect
    $bterm connect $kept
  }
  odb::dbNet_destroy $gone
}

proc remove_physical_cells {} {
  set physical [concat $::fill_masters $::tap_master]
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "closed netlist: $removed tap, fill and decap cells removed"
}

# A buffer's output net joins its input net, or the input net joins the output net where the
# output drives a port. Registers, clock gates and every other cell keep their names.
proc remove_all_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
      continue
    }
    if {[llength [$input getBTerms]] && [llength [$output getBTerms]]} {
      incr kept
      continue
    }
    odb::dbInst_destroy $inst
    if {[llength [$output getBTerms]]} {
      merge_nets $output $input
    } else {
      merge_nets $input $output
    }
    incr removed
  }
  puts "closed netlist: $removed buffers removed, $kept between two ports kept"
}

# an inverter whose loads are all inverters goes with them; each load's output joins the first
# inverter's input
proc remove_inverter_pairs {} {
  set block [ord::get_db_block]
  set removed 0
  set names {}
  foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  # a load removed with an earlier pair is looked up by name and no longer found
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set input [[$inst findITerm A] getNet]
    set middle [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $middle eq "NULL" || [llength [$middle getBTerms]]} continue
    set loads {}
    foreach iterm [$middle getITerms] {
      if {$iterm eq [$inst findITerm Y]} continue
      if {![string match INV* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
        set loads {}
        break
      }
      lappend loads [$iterm getInst]
    }
    if {[llength $loads] == 0} continue
    set ported 0
    foreach load $loads {
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]]} {
        incr ported
      }
    }
    if {$ported && [llength [$input getBTerms]] || $ported > 1} continue
    foreach load $loads {
      set output [[$load findITerm Y] getNet]
      odb::dbInst_destroy $load
      incr removed
      if {$output eq "NULL"} continue
      if {[llength [$output getBTerms]]} {
        merge_nets $output $input
        set input $output
      } else {
        merge_nets $input $output
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $middle
    incr removed
  }
  puts "closed netlist: $removed inverters of pairs removed"
  return $removed
}
