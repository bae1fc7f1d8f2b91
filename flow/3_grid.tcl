source flow/load.tcl
read_db $build_dir/2_macros.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_pin -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump sites: a checkerboard of the two rails, each rail every bump_pitch along x and y,
# counted from the north-west corner so that the sites stay put in both outlines
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set step [expr {$bump_pitch / 2}]
set bumps {}
for {set row 0} {$die_height - $bump_north - $row * $step > 0} {incr row} {
  for {set column 0} {$bump_west + $column * $step < $die_width} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net [expr {$bump_west + $column * $step}] [expr {$die_height - $bump_north - $row * $step}]]
  }
}

# M8 and M9 pairs run under every row and column of bumps
proc pair_offset {site core_edge layer} {
  set shape $::strap($layer)
  set pitch [dict get $shape pitch]
  set offset [expr {$site - $core_edge - ([dict get $shape width] + [dict get $shape spacing]) / 2}]
  return [expr {$offset - floor($offset / $pitch) * $pitch}]
}
dict set strap(M8) offset [pair_offset [lindex $bumps end 2] $core_y M8]
dict set strap(M9) offset [pair_offset $bump_west $core_x M9]

# rails, block straps and the chip's grid over the block
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set shape $strap($layer)
  set extend [expr {$layer in {M8 M9} ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer $layer -width [dict get $shape width] \
    -spacing [dict get $shape spacing] -pitch [dict get $shape pitch] \
    -offset [dict get $shape offset] {*}$extend
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6_M7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8_M9)

# memories: their M4 supply stripes meet the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# feed points: each bump feeds its pad's length of the nearest M9 strap of its rail
proc strap_boxes {net_name layer_name} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set sources [open $build_dir/power_sources.toml w]
puts $sources "# feed points of the supply bumps, written by the grid stage of the flow"
puts $sources {[power]}
foreach net {VDD VSS} {
  set boxes [strap_boxes $net M9]
  set points {}
  set count 0
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} continue
    set best {}
    set best_distance 1e9
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set distance [expr {abs(($x0 + $x1) / 2.0 / $dbu - $x)}]
      if {$distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
    if {$best_distance > $bump_pad / 2} {
      error "no $net strap under the bump at $x $y"
    }
    lassign $best x0 y0 x1 y1
    set strap_x [expr {($x0 + $x1) / 2.0 / $dbu}]
    for {set point 0} {$point < $bump_points} {incr point} {
      set along [expr {$y - $bump_pad / 2 + $point * $bump_pad / ($bump_points - 1)}]
      set along [expr {max($y0 / double($dbu), min($y1 / double($dbu), $along))}]
      lappend points [format {["M9", %.3f, %.3f]} $strap_x $along]
    }
    incr count
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "grid: $net fed at $count bumps"
}
close $sources

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
