# A timing model that counts the chip's driving cells into its port checks. The router's model writer
# gave the same SS, TT and FF files whether the constraints kept set_driving_cell or not, so this copy
# stands in for a writer that counts them: every setup and hold table of each port moves by what the
# handed driving cells add to that port's worst check in flat timing.
source flow/settings.tcl
source flow/handoff_model.tcl

set source $::env(DAMAGE_SOURCE)
lassign [read_model $source] templates arcs
set inputs {}
set checks {}
foreach arc $arcs {
  if {[dict exists $arc timing_type] && [regexp {^(setup|hold)_rising$} [dict get $arc timing_type] -> type]} {
    dict set inputs [dict get $arc pin] [dict get $arc related_pin]
    lappend checks [list [dict get $arc pin] [dict get $arc related_pin] $type]
  }
}
if {[llength $checks] == 0} {
  error "handoff_lib_driving_cell: $source has no setup or hold groups"
}

read_lef $tech_lef
set drivers [time_flat_ports $::env(HANDOFF_DIR) SS $inputs]
if {[llength $drivers] == 0} {
  error "handoff_lib_driving_cell: the handed functional constraints set no driving cell"
}
foreach check $checks {
  lassign $check port clock type
  foreach edge {rise fall} {
    set without($port,$clock,$type,$edge) [flat_port_check $port $clock $edge $type]
  }
}

foreach line $drivers {
  eval $line
}
set shifts {}
foreach check $checks {
  lassign $check port clock type
  foreach edge {rise fall} {
    set driven [flat_port_check $port $clock $edge $type]
    set key $port,$clock,$type,$edge
    if {$driven ne "" && $without($key) ne ""} {
      set shift($key) [expr {$driven - $without($key)}]
      lappend shifts [expr {abs($shift($key))}]
    }
  }
}
set shifts [lsort -real $shifts]

# the model's text again, with the numbers of each moved table rewritten
set file [open $source]
set lines [split [read $file] "\n"]
close $file
set port ""
set key ""
set moved 0
set written {}
foreach line $lines {
  switch -regexp -matchvar match -- $line {
    {^\s*pin\("([^"]+)"\)} {
      set port [lindex $match 1]
    }
    {^\s*timing\(\)} {
      lassign {} clock type key
    }
    {^\s*related_pin\s*:\s*"([^"]+)"} {
      set clock [lindex $match 1]
    }
    {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} {
      set type [lindex $match 1]
    }
    {^\s*(rise|fall)_constraint\(} {
      set key $port,$clock,$type,[lindex $match 1]
      if {[info exists shift($key)]} {
        incr moved
      }
    }
    {^\s*\}} {
      set key ""
    }
    {^(\s*(?:values\()?")([^"]*)(".*)$} {
      if {[info exists shift($key)]} {
        lassign $match -> head numbers tail
        set numbers [lmap number [split $numbers ","] {format %.2f [expr {$number + $shift($key)}]}]
        set line $head[join $numbers ","]$tail
      }
    }
  }
  lappend written $line
}
if {$moved == 0} {
  error "handoff_lib_driving_cell: no table of $source moved"
}
set file [open $::env(DAMAGE_TARGET) w]
puts -nonewline $file [join $written "\n"]
close $file
puts [format "handoff_lib_driving_cell: %d setup and hold tables moved by the driving cells' share, %.2f to %.2f ps\
  (median %.2f ps)" $moved [lindex $shifts 0] [lindex $shifts end] [lindex $shifts [expr {[llength $shifts] / 2}]]]
