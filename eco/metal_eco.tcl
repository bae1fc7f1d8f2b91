source flow/load.tcl
read_db $::env(METAL_START)
read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]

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

# every cell, fill included, by master, place and orientation
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  set start_net([$net getName]) [net_pins $net]
}

proc find_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the edit names $name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  return $iterm
}

proc is_pool_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match spare_* [$inst getName]] \
      && [string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The edits, in order: a spare's pin released from its tie, a pin cut from its net, a pin connected
# to a named net (made if new). Only spare cells and cut pins may take a connection.
global_route -start_incremental
set touched {}
set new_nets {}
set cut_pins {}
set file [open $::env(METAL_EDITS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line action name pin net
  set iterm [find_pin $name $pin]
  switch -- $action {
    release {
      set old [$iterm getNet]
      if {$old eq "NULL" || ![is_pool_tie $old]} {
        error "$name/$pin is not on a tie net of the pool"
      }
      lappend touched [$old getName]
      $iterm disconnect
    }
    cut {
      set old [$iterm getNet]
      if {$old eq "NULL"} {
        error "$name/$pin is on no net to cut"
      }
      lappend touched [$old getName]
      lappend cut_pins "$name/$pin"
      $iterm disconnect
    }
    connect {
      if {[$iterm getNet] ne "NULL"} {
        error "$name/$pin is still on [[$iterm getNet] getName]; release or cut it first"
      }
      if {![string match spare_* $name] && "$name/$pin" ni $cut_pins} {
        error "$name/$pin is neither a spare's pin nor a cut one"
      }
      set target [$block findNet $net]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $net]
        lappend new_nets $net
      }
      $iterm connect $target
      lappend touched $net
    }
    default {
      error "unknown edit: $line"
    }
  }
  puts "metal_eco: $line"
}
close $file
set touched [lsort -unique $touched]

# no cell, place or fill may change
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_cell($name)]} {
    lappend changed "$name added"
  } elseif {$start_cell($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]} {
    lappend changed "$name changed"
  }
}
foreach name [array names start_cell] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "$name removed"
  }
}
if {[llength $changed]} {
  error "a metal-only change keeps every cell: [lsort $changed]"
}

# a net whose pins changed is routed again; an unloaded or undriven one stops the stage
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[info exists start_net($name)] && $start_net($name) eq [net_pins $net]} continue
  if {$name ni $touched} {
    error "$name changed its pins without an edit"
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [net_pins $net]] < 2} {
    error "$name is left with [llength [net_pins $net]] pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal_eco: [llength $touched] nets routed again, [llength $new_nets] of them new: [join $touched { }]"

file delete -force $build_dir/metal_eco.congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/metal_eco.congestion.rpt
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

set file [open $build_dir/touched_nets.txt w]
puts $file [join $touched "\n"]
close $file

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/9_eco.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/9_eco.hold.rpt
foreach name $new_nets {
  report_net -connections $name
}
record_figures metal_eco router_violations $violations nets_rerouted [llength $touched]
save_stage 9_eco
write_def $build_dir/final.def
write_verilog $build_dir/final.v
