source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist
link_design $design
if {$from_closed_netlist} {
  source flow/closed_netlist.tcl
  remove_physical_cells
  remove_all_buffers
  while {[remove_inverter_pairs]} {
    remove_all_buffers
  }
  keep_closed_logic
}
read_constraints

# die and rows
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-6))}]
set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
set core_urx [expr {$core_margin + $sites * $site_width}]
set core_ury [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_urx $core_ury]

# tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset $m2_track_offsets {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $m2_track_pitch
}

# pins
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

proc track_position {value offset pitch} {
  set step [expr {round(($value - $offset) / $pitch)}]
  return [expr {round(($offset + $step * $pitch) * 1000) / 1000.0}]
}

# spreads names evenly over [from, to] along one edge, on the layer's tracks
proc spread_pins {names layer from to across} {
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set vertical [expr {[$layer_object getDirection] eq "VERTICAL"}]
  foreach {name x_offset x_pitch y_offset y_pitch} $::track_table {
    if {$name eq $layer} break
  }
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set width [expr {[$layer_object getWidth] / 1000.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$vertical} {
      set location [list [track_position $along $x_offset $x_pitch] $across]
      set size [list $width $::pin_length]
    } else {
      set location [list $across [track_position $along $y_offset $y_pitch]]
      set size [list $::pin_length $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

set north [read_pins north]
set west [read_pins west]
set south [read_pins south]

set ports {}
foreach port [[ord::get_db_block] getBTerms] {
  lappend ports [$port getName]
}
set listed [concat $north $west $south]
foreach port $ports {
  if {[lsearch -exact $listed $port] < 0} {
    error "port $port is in no pin order file"
  }
}
foreach name $listed {
  if {[lsearch -exact $ports $name] < 0} {
    error "pin order names $name, which is no port"
  }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "a port is listed twice in the pin order files"
}

# north: equalizer pins over the west part, pcs pins over the east part
set equalizer_pins {}
set pcs_pins {}
foreach name $north {
  if {[string match eq_* $name]} {
    lappend equalizer_pins $name
  } else {
    lappend pcs_pins $name
  }
}
set north_y [expr {$die_height - $pin_length / 2}]
lassign $north_equalizer_span from to
spread_pins $equalizer_pins $pin_layer_ns [expr {$from * $die_width}] [expr {$to * $die_width}] $north_y
lassign $north_pcs_span from to
spread_pins $pcs_pins $pin_layer_ns [expr {$from * $die_width}] [expr {$to * $die_width}] $north_y

# west: counted down from the north edge over a share of the base outline's height, so that
# every pin keeps its distance to the north-west corner in each outline
set west_depth [expr {$west_span * $base_height}]
spread_pins [lreverse $west] $pin_layer_west [expr {$die_height - $west_depth}] $die_height [expr {$pin_length / 2}]

# south
lassign $south_span from to
spread_pins $south $pin_layer_ns [expr {$from * $die_width}] [expr {$to * $die_width}] [expr {$pin_length / 2}]

save_stage 1_floorplan
