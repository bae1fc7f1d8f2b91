source flow/load.tcl
read_db $build_dir/1_floorplan.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# memories by decoder, from master name and hierarchy: the decoder's index stands on the
# instance u_decoder itself or on the generate block around it
proc decoder_index {name} {
  set parent ""
  foreach level [split [string map {\\ ""} $name] "./"] {
    if {[string match u_decoder* $level]} {
      if {[regexp {\[(\d+)\]} $level -> index] || [regexp {\[(\d+)\]} $parent -> index]} {
        return $index
      }
    }
    set parent $level
  }
  error "macro $name lies in no decoder"
}

set kinds [dict create $ring_master ring $survivor_master survivor $reverse_master reverse]
set decoders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} {
    error "macro [$inst getName] of master $master has no place in the floorplan"
  }
  set decoder [decoder_index [$inst getName]]
  set kind [dict get $kinds $master]
  if {[info exists memory($decoder,$kind)]} {
    error "decoder $decoder has two $kind memories"
  }
  set memory($decoder,$kind) $inst
  lappend decoders $decoder
}
set decoders [lsort -integer -unique $decoders]
set count [llength $decoders]
if {$count < 1 || [lindex $decoders end] != $count - 1} {
  error "decoders are not numbered 0 to [expr {$count - 1}]: $decoders"
}
foreach decoder $decoders {
  foreach kind {ring survivor reverse} {
    if {![info exists memory($decoder,$kind)]} {
      error "decoder $decoder has no $kind memory"
    }
  }
}
puts "floorplan: $count decoders"

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}
proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# columns and spines
set site_dbu [expr {round($site_width * $dbu)}]
set column [expr {([$core xMax] - [$core xMin]) / double($count)}]

# macro pins sit on M4 every 0.096 um from 0.108 um above the origin, so an origin on a
# multiple of 0.048 um puts every pin on an M4 track
set pin_grid [expr {round(0.048 * $dbu)}]

# The 128x64 files' supply stripes end 48 nm from their pins. Where an M5 track crosses such a pin
# within 12 nm of its outer edge, the router reaches the pin by a via there and leaves hundreds of
# spacing faults against the stripes (seen on the left half of the first 216 um layouts). Each
# spine therefore moves by whole sites until every such pin has its nearest M5 track either
# outside the pin or at least pin_track_clearance inside its outer edge.
foreach {name x_offset x_pitch y_offset y_pitch} $track_table {
  if {$name eq "M5"} break
}
set track_offset [expr {round($x_offset * $dbu)}]
set track_pitch [expr {round($x_pitch * $dbu)}]
set track_clearance [expr {round($pin_track_clearance * $dbu)}]

proc modulo {value divisor} {
  return [expr {(($value % $divisor) + $divisor) % $divisor}]
}

# west edges face west (R0), east edges face east (MY)
proc spine_clear {spine west_widths east_widths} {
  foreach width $west_widths {
    set edge [expr {$spine - $width}]
    if {[modulo [expr {$::track_offset - $edge}] $::track_pitch] < $::track_clearance} {
      return 0
    }
  }
  foreach width $east_widths {
    set edge [expr {$spine + $width}]
    if {[modulo [expr {$edge - $::track_offset}] $::track_pitch] < $::track_clearance} {
      return 0
    }
  }
  return 1
}

proc clear_spine {spine west_widths east_widths} {
  set site [expr {round($::site_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  for {set step 0} {$step <= 16} {incr step} {
    foreach candidate [list [expr {$spine - $step * $site}] [expr {$spine + $step * $site}]] {
      if {[spine_clear $candidate $west_widths $east_widths]} {
        return $candidate
      }
    }
  }
  error "no spine within 16 sites of $spine gives the macro pins clear M5 tracks"
}

# widths of the decoder's macros whose pins need clear tracks
proc stack_widths {decoder} {
  set widths {}
  foreach kind {survivor reverse ring} {
    set master [$::memory($decoder,$kind) getMaster]
    if {[$master getName] in $::pin_track_masters} {
      lappend widths [$master getWidth]
    }
  }
  return $widths
}

set stack {survivor reverse ring}
foreach decoder $decoders {
  if {$decoder % 2 == 0 && $decoder + 1 < $count} {
    set spine [expr {[$core xMin] + round(($decoder + 1) * $column)}]
    set spine [snap_down $spine $site_dbu]
    set spine [clear_spine $spine [stack_widths $decoder] [stack_widths [expr {$decoder + 1}]]]
    set orient R0
  } elseif {$decoder % 2 == 1} {
    set spine [expr {[$core xMin] + round($decoder * $column)}]
    set spine [snap_down $spine $site_dbu]
    set spine [clear_spine $spine [stack_widths [expr {$decoder - 1}]] [stack_widths $decoder]]
    set orient MY
  } else {
    # a last decoder without a partner stands at the core's east edge
    set spine [snap_down [$core xMax] $site_dbu]
    set spine [clear_spine $spine [stack_widths $decoder] {}]
    set orient R0
  }

  set y [snap_up [$core yMin] $pin_grid]
  foreach kind $stack {
    set inst $memory($decoder,$kind)
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$orient eq "R0"} {
      set x [expr {$spine - $width}]
      set pin_edge $x
      set outward -1
    } else {
      set x $spine
      set pin_edge [expr {$x + $width}]
      set outward 1
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED

    # beyond the pin channel, which the taps' row cut keeps clear, a strip at half density
    # keeps room for hold buffers through global placement
    set near [expr {$pin_edge + $outward * round($macro_halo_pin * $dbu)}]
    set far [expr {$near + $outward * round($hold_strip_width * $dbu)}]
    set blockage [odb::dbBlockage_create $block \
      [expr {min($near, $far)}] $y [expr {max($near, $far)}] [expr {$y + $height}]]
    $blockage setMaxDensity $hold_strip_density

    puts [format "floorplan: decoder %d %-8s %-20s %s at %.3f %.3f" $decoder $kind \
      [$master getName] $orient [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set y [snap_up [expr {$y + $height + round($macro_stack_gap * $dbu)}] $pin_grid]
  }
}

save_stage 2_macros
