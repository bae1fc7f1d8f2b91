# tclsh scripts/compare_pins.tcl BASE.def REVISED.def
# North and west pins keep their place from the north-west corner, south pins their x position, to 1 nm.
lassign $argv base_def revised_def
set tolerance_nm 1

proc read_def_pins {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "$path has no units"
  }
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
    error "$path has no die area"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$path has no pins"
  }
  set pins [dict create]
  foreach entry [regexp -all -inline {\n\s*- \S+[^;]*;} $section] {
    regexp -- {- (\S+)} $entry -> name
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer lx ly ux uy]} {
      error "$path: pin $name has no shape"
    }
    if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> px py orient]} {
      error "$path: pin $name is not placed"
    }
    # the pin's centre in nm from the north-west corner: east and south are positive
    set scale [expr {1000.0 / $units}]
    set east [expr {round(($px + ($lx + $ux) / 2.0 - $x0) * $scale)}]
    set south [expr {round(($y1 - $py - ($ly + $uy) / 2.0) * $scale)}]
    set north [expr {round(($py + ($ly + $uy) / 2.0 - $y0) * $scale)}]
    dict set pins $name [list $layer $east $south $north]
  }
  return [list $pins [expr {round(($y1 - $y0) * 1000.0 / $units)}]]
}

lassign [read_def_pins $base_def] base base_height
lassign [read_def_pins $revised_def] revised revised_height
puts "compare_pins: [dict size $base] pins in the base outline, [dict size $revised] in the revised one"
set failures 0
if {[lsort [dict keys $base]] ne [lsort [dict keys $revised]]} {
  puts "compare_pins: FAIL, the outlines have different ports"
  exit 1
}
dict for {name place} $base {
  lassign $place layer east south north
  lassign [dict get $revised $name] new_layer new_east new_south new_north
  if {$layer ne $new_layer} {
    puts "compare_pins: $name moves from $layer to $new_layer"
    incr failures
  }
  # south pins sit on the south edge and keep only their x position
  set on_south [expr {$north <= 1000}]
  if {$on_south} {
    set moved [expr {max(abs($new_east - $east), abs($new_north - $north))}]
  } else {
    set moved [expr {max(abs($new_east - $east), abs($new_south - $south))}]
  }
  if {$moved > $tolerance_nm} {
    puts "compare_pins: $name moves by $moved nm"
    incr failures
  }
}
if {$failures} {
  puts "compare_pins: FAIL, $failures pins differ"
  exit 1
}
puts "compare_pins: PASS, outlines [expr {$base_height / 1000.0}] and [expr {$revised_height / 1000.0}] um high"
