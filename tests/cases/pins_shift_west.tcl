# tclsh tests/cases/pins_shift_west.tcl IN.def OUT.def
# moves core_clk one M4 track (0.048 um) north
lassign $argv in_def out_def
set file [open $in_def]
set text [read $file]
close $file
set pattern {(\n\s*- core_clk [^;]*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)}
if {![regexp $pattern $text -> head y]} {
  error "no core_clk pin in $in_def"
}
regsub $pattern $text "\\1[expr {$y + 48}]" text
set file [open $out_def w]
puts -nonewline $file $text
close $file
