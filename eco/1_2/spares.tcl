source flow/load.tcl
read_db $::env(SPARE_START)
read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# the routed 1.1 layout, by cell and by net
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set start_net([$net getName]) [net_pins $net]
}

# pool
set cluster_cells {}
set file [open $::env(SPARE_POOL)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] == 3} {
    lassign $line function master count
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      error "the pool names $master, which the libraries lack"
    }
    lappend cluster_cells [list $function $master $count]
  } elseif {[llength $line] == 2} {
    set pool_setting([lindex $line 0]) [lindex $line 1]
  } else {
    error "unread pool line: $line"
  }
}
close $file
foreach key {band_clusters decoder_rows} {
  if {![info exists pool_setting($key)]} {
    error "the pool file sets no $key"
  }
}

# Cluster places follow the floorplan. The register file spines split the area below the band into
# logic strips, one decoder column wide at the die's edges and two between spines; each column gets
# decoder_rows clusters from the core's south edge to the macros' top, and the band above gets
# band_clusters evenly along its width.
set core [$block getCoreArea]
set spines {}
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spines [list [$box xMin] [$box xMax]]
  set macro_top [expr {max($macro_top, [$box yMax])}]
}
set merged {}
foreach spine [lsort -integer -index 0 $spines] {
  lassign $spine x0 x1
  if {[llength $merged] && $x0 <= [lindex $merged end 1] + round(1.0 * $dbu)} {
    lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
  } else {
    lappend merged [list $x0 $x1]
  }
}
set strips {}
set left [$core xMin]
foreach spine $merged {
  lassign $spine x0 x1
  if {$x0 - $left > round(2.0 * $dbu)} {
    lappend strips [list $left $x0]
  }
  set left $x1
}
if {[$core xMax] - $left > round(2.0 * $dbu)} {
  lappend strips [list $left [$core xMax]]
}
set decoders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ring_master} {
    incr decoders
  }
}
set strip_width 0
foreach strip $strips {
  set strip_width [expr {$strip_width + [lindex $strip 1] - [lindex $strip 0]}]
}
set column_width [expr {double($strip_width) / $decoders}]
set columns {}
foreach strip $strips {
  lassign $strip x0 x1
  set parts [expr {max(1, round(($x1 - $x0) / $column_width))}]
  for {set part 0} {$part < $parts} {incr part} {
    lappend columns [expr {$x0 + ($part + 0.5) * ($x1 - $x0) / $parts}]
  }
}
if {[llength $columns] != $decoders} {
  error "the spines give [llength $columns] logic columns for $decoders decoders"
}
puts [format "spares: %d spines, %d decoder columns of %.1f um, macros up to %.2f um" [llength $merged] \
  $decoders [expr {$column_width / $dbu}] [expr {double($macro_top) / $dbu}]]

set targets {}
set band_height [expr {[$core yMax] - $macro_top}]
set band_y [expr {$macro_top + $band_height / 2.0}]
for {set index 0} {$index < $pool_setting(band_clusters)} {incr index} {
  set x [expr {[$core xMin] + ($index + 0.5) * [$core dx] / double($pool_setting(band_clusters))}]
  lappend targets [list "b$index" [expr {round($x)}] [expr {round($band_y)}]]
}
set rows $pool_setting(decoder_rows)
set row_pitch [expr {double($macro_top - [$core yMin]) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$macro_top - ($row + 0.5) * $row_pitch}]
  set column 0
  foreach x $columns {
    lappend targets [list "d${column}r$row" [expr {round($x)}] [expr {round($y)}]]
    incr column
  }
}

# Free space is the fill, by runs of abutting fill cells in a row. Each spare takes the run spot
# nearest its cluster's place, largest cells first, and only the fill under it is taken out.
set runs {}
set fills {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    lappend fills [list [$box yMin] [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
  }
}
foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
  lassign $fill y x0 x1 name orient
  if {[llength $runs] && [lindex $runs end 0] == $y && [lindex $runs end 2] == $x0} {
    lset runs end 2 $x1
  } else {
    lappend runs [list $y $x0 $x1 $orient]
  }
}
puts "spares: [llength $fills] fill cells in [llength $runs] runs"

foreach fill $fills {
  dict lappend row_fills [lindex $fill 0] [lrange $fill 1 3]
}
proc fills_under {y x0 x1} {
  set names {}
  foreach fill [dict get $::row_fills $y] {
    lassign $fill fill_x0 fill_x1 name
    if {$fill_x0 < $x1 && $fill_x1 > $x0} {
      lappend names $name
    }
  }
  return $names
}

set site [expr {round($site_width * $dbu)}]
source $::env(SPARE_SPANS)
set height [expr {round($row_height * $dbu)}]
set spares {}
set fill_removed 0
global_route -start_incremental
foreach target $targets {
  lassign $target cluster target_x target_y
  set members {}
  foreach entry $cluster_cells {
    lassign $entry function master count
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $function $index [[ord::get_db] findMaster $master]]
    }
  }
  set members [lsort -integer -decreasing -command {apply {{a b} {
    expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $members]
  set local {}
  set rest {}
  foreach run $runs {
    lassign $run y x0 x1
    if {abs($y + $height / 2 - $target_y) < round(12.0 * $dbu) && $x1 > $target_x - round(12.0 * $dbu) \
      && $x0 < $target_x + round(12.0 * $dbu)} {
      lappend local $run
    } else {
      lappend rest $run
    }
  }
  # only the parts of each run that no routed low-metal wire crosses
  set clear {}
  foreach run $local {
    lassign $run y x0 x1 orient
    set left $x0
    foreach span [dict get $routed_spans $y] {
      lassign $span span_x0 span_x1
      if {$span_x1 <= $left || $span_x0 >= $x1} continue
      if {$span_x0 > $left} {
        lappend clear [list $y $left $span_x0 $orient]
      }
      set left [expr {max($left, $span_x1)}]
    }
    if {$x1 > $left} {
      lappend clear [list $y $left $x1 $orient]
    }
  }
  set local {}
  foreach run $clear {
    lassign $run y x0 x1 orient
    set x0 [expr {$x0 + (($site - ($x0 % $site)) % $site)}]
    set x1 [expr {$x1 - ($x1 % $site)}]
    if {$x1 - $x0 >= 3 * $site} {
      lappend local [list $y $x0 $x1 $orient]
    }
  }

  foreach member $members {
    lassign $member function index master
    set width [$master getWidth]
    set best {}
    set best_distance {}
    set position 0
    foreach run $local {
      lassign $run y x0 x1 orient
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($target_x - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $position $y $x $orient]
          set best_distance $distance
        }
      }
      incr position
    }
    if {$best eq {}} {
      error "no fill run near cluster $cluster holds a [$master getName]"
    }
    lassign $best position y x orient
    lassign [lindex $local $position] run_y run_x0 run_x1 run_orient
    set local [lreplace $local $position $position]
    if {$x > $run_x0} {
      lappend local [list $run_y $run_x0 $x $run_orient]
    }
    if {$run_x1 > $x + $width} {
      lappend local [list $run_y [expr {$x + $width}] $run_x1 $run_orient]
    }
    foreach name [fills_under $y $x [expr {$x + $width}]] {
      set fill [$block findInst $name]
      if {$fill ne "NULL"} {
        odb::dbInst_destroy $fill
        incr fill_removed
      }
    }
    set name "spare_${cluster}_${function}_$index"
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares [list $inst $cluster $function]
  }

  set runs [concat $rest $local]
}
puts "spares: [llength $spares] spare cells placed, $fill_removed fill cells taken out under them"

# Each cluster's inputs hang on its own tie-low cell. Flop clocks are tied too, so the clock tree
# and its skew stay as signed off; a change that uses a flop moves its clock pin onto a leaf net.
set tie_nets 0
foreach spare $spares {
  lassign $spare inst cluster function
  if {$function ne "tielo"} continue
  set net [odb::dbNet_create $block "spare_${cluster}_tie"]
  [$inst findITerm L] connect $net
  set tie($cluster) $net
  incr tie_nets
}
foreach spare $spares {
  lassign $spare inst cluster function
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    $iterm connect $tie($cluster)
  }
}
global_connect

# legalize with every other cell fixed, and confirm that nothing else moved
set fixed {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

set moved {}
set removed {}
set resized {}
foreach name [array names start_cell] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  lassign $start_cell($name) master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved] || [llength $removed] || [llength $resized]} {
  error "cells of the 1.1 layout changed: moved [lsort $moved], removed [lsort $removed], resized [lsort $resized]"
}
foreach spare $spares {
  lassign $spare inst
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "[$inst getName] is not placed"
  }
}

# only the tie nets are new, and no other signal net changed its pins
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[info exists start_net($name)]} {
    if {$start_net($name) ne [net_pins $net]} {
      lappend changed $name
    }
  } elseif {![string match spare_* $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "nets other than the spares' ties changed: [lsort $changed]"
}

# only the tie nets are routed; every other net keeps its wires
file delete -force $build_dir/spares.congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/spares.congestion.rpt
set overflow 0
if {[file exists $build_dir/spares.congestion.rpt]} {
  set file [open $build_dir/spares.congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
file delete -force $build_dir/9_eco.drc.rpt
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $build_dir/9_eco.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -or_seed $seed -verbose 1
set violations 0
if {[file exists $build_dir/9_eco.drc.rpt]} {
  set file [open $build_dir/9_eco.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}

filler_placement $fill_masters
global_connect
check_placement -verbose

# the pool as placed, for the record, the picture and the hand-off
set file [open $build_dir/spares.txt w]
puts $file "# name master cluster x_um y_um orientation tie_net"
foreach spare $spares {
  lassign $spare inst cluster function
  lassign [$inst getLocation] x y
  set net "-"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      if {[$iterm getNet] ne "NULL"} {
        set net [[$iterm getNet] getName]
      }
    }
  }
  if {$function eq "tielo"} {
    set net [[[$inst findITerm L] getNet] getName]
  }
  puts $file [format "%s %s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] $cluster \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $net]
}
close $file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# The clock leaves that a used spare flop would join: for each cluster and clock, the nearest leaf
# net and how far its registers' slow-corner arrival lies from the mean of that clock's registers.
set arrivals [dict create]
set leaf_arrivals [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  set pin [get_pins "[$inst getName]/CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] has [llength $clocks] clocks"
  }
  set clock [get_property [lindex $clocks 0] full_name]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals $clock $arrival
  dict lappend leaf_arrivals [list $clock [[$iterm getNet] getName]] $arrival
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set leaf_places [dict create]
dict for {key values} $leaf_arrivals {
  lassign $key clock name
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict set leaf_places $key [list $x $y [expr {[mean $values] - [mean [dict get $arrivals $clock]]}]]
    }
  }
}
set file [open $build_dir/clusters.txt w]
puts $file "# cluster target_x_um target_y_um clock leaf_net leaf_distance_um leaf_offset_ps (for each clock)"
foreach target $targets {
  lassign $target cluster x y
  set line [format "%s %.3f %.3f" $cluster [expr {$x / $dbu}] [expr {$y / $dbu}]]
  foreach clock [lsort [dict keys $arrivals]] {
    set best {}
    dict for {key place} $leaf_places {
      if {[lindex $key 0] ne $clock} continue
      lassign $place leaf_x leaf_y offset
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list [lindex $key 1] $distance $offset]
      }
    }
    lassign $best net distance offset
    append line [format " %s %s %.1f %.1f" $clock $net [expr {$distance / double($dbu)}] $offset]
  }
  puts $file $line
}
close $file
report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/9_eco.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/9_eco.hold.rpt
record_figures spares overflow $overflow router_violations $violations cells_added [llength $spares] \
  fill_removed $fill_removed tie_nets $tie_nets
save_stage 9_eco
write_def $build_dir/final.def
write_verilog $build_dir/final.v
