source flow/load.tcl
read_db $::env(ECO_START)
read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]

# the routed 1.0 layout, by cell and by net
proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master isFiller] || [string match DECAP* [$master getName]]}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  set start_net([$net getName]) [net_pins $net]
}

# the patch list names, for each tie, the removed cell whose place it takes
set stands_for [dict create]
set file [open $::env(ECO_PATCH_LIST)]
foreach line [split [read $file] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "added" && [lindex $fields 3] ne ""} {
    dict set stands_for [lindex $fields 1] [lindex $fields 3]
  }
}
close $file

# netlist update: the patch's edits cell by cell, then the router's own netlist update of the patched
# netlist, which must find nothing left to change
global_route -start_incremental
source $::env(ECO_EDITS)

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch removes $name, which the layout lacks"
  }
  odb::dbInst_destroy $inst
}
foreach cell $eco_added {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    if {$net ne ""} {
      [$inst findITerm $pin] connect [find_net $net]
    }
  }
}
foreach edit $eco_reconnected {
  lassign $edit name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect [find_net $net]
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set eco_netlist $::env(ECO_NETLIST)
source $::env(ECO_NETLIST_UPDATE)
if {$eco_changed_nets != 0} {
  error "the router's netlist update still changed $eco_changed_nets nets"
}

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cell($name)]} {
    lappend added $inst
  } elseif {[lindex $start_cell($name) 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed {}
foreach name [array names start_cell] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized"
if {[llength $resized]} {
  puts "eco: resized [lsort $resized]"
  error "cells that the patch keeps changed their master"
}

# Each new cell goes to the place of the removed cell that it stands for, else to the middle of the
# cells it connects. Only the fill under that spot is taken out, and the new cells are legalized
# with every other cell fixed, so no cell of the 1.0 layout moves.
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [lsearch -exact $::added $cell] >= 0} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "[$inst getName] connects to no placed cell"
  }
  return [list [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
    [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
}

set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(2.0 * $dbu)}]
set fills {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    lappend fills [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fill_removed 0
foreach inst $added {
  set name [$inst getName]
  set place {}
  if {[dict exists $stands_for $name]} {
    # the patch list gives netlist names, the database escapes their brackets
    set gone [dict get $stands_for $name]
    foreach key [list $gone [string map {[ \\[ ] \\]} $gone]] {
      if {[info exists start_cell($key)]} {
        set place [lrange $start_cell($key) 1 2]
      }
    }
    if {$place eq {}} {
      error "$name stands for $gone, which the 1.0 layout lacks"
    }
  } else {
    set place [connected_centre $inst]
  }
  lassign $place x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach fill $fills {
    lassign $fill fill_name x0 y0 x1 y1
    if {$x1 > $x - $clearance && $x0 < $x + $width + $clearance && $y1 > $y - $height && $y0 < $y + 2 * $height} {
      set other [$block findInst $fill_name]
      if {$other ne "NULL"} {
        odb::dbInst_destroy $other
        incr fill_removed
      }
    }
  }
}
puts "eco: $fill_removed fill cells taken out under the new cells"

set fixed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_cell($name)] && [lrange $start_cell($name) 1 2] ne [$inst getLocation]} {
    puts "eco: [$inst getName] moved"
    incr moved
  }
}
if {$moved} {
  error "$moved cells of the 1.0 layout moved"
}

# nets whose pins changed are routed again; the others keep their wires
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[info exists start_net($name)] && $start_net($name) eq [net_pins $net]} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $rerouted] nets routed again"

file delete -force $build_dir/eco_netlist.congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/eco_netlist.congestion.rpt
set overflow 0
if {[file exists $build_dir/eco_netlist.congestion.rpt]} {
  set file [open $build_dir/eco_netlist.congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}

# the report takes the routing stage's name, which the timing ECO stage reads for its markers
file delete -force $build_dir/7_droute.drc.rpt
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $build_dir/7_droute.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -or_seed $seed -verbose 1
set violations 0
if {[file exists $build_dir/7_droute.drc.rpt]} {
  set file [open $build_dir/7_droute.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}

filler_placement $fill_masters
global_connect
check_placement -verbose

# the ECO's cells, for the record and the picture
set file [open $build_dir/eco_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [lsort $removed] {
  lassign $start_cell($name) master x y
  puts $file [format "removed %s %s %.3f %.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [lsort $rerouted] {
  puts $file "rerouted $name"
}
close $file

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/8_finish.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/8_finish.hold.rpt
record_figures eco_netlist overflow $overflow router_violations $violations cells_added [llength $added] \
  cells_removed [llength $removed] nets_rerouted [llength $rerouted]

# the netlist as the layout now holds it, which make compares with the patched netlist
write_verilog $build_dir/eco_netlist.v

# saved under the name that the timing ECO stage reads
save_stage 8_finish
