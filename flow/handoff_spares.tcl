read_db $::env(HANDOFF_DB)
set view $::env(HANDOFF_VIEW)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
  puts "handoff_check: FAIL $message"
  incr ::failures
}

# the net that holds an unused spare's inputs, or the tie cell's own output
proc tie_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[string match TIELO* [[$inst getMaster] getName]] || [$iterm isInputSignal]} {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] == 0} {
    return "-"
  }
  return [join $nets ,]
}

# a used spare drives logic and no input of it hangs on a tie cell of the pool
proc drives_logic {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

proc on_pool_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match spare_* [[$other getInst] getName]] \
        && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# each line of the view against the database
set listed 0
set used 0
set clusters {}
set file [open $view]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 8 || [lindex $line 7] ni {free used}} {
    fail "unread line in $view: $line"
    continue
  }
  lassign $line name master cluster x y orient net state
  incr listed
  lappend clusters $cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name of $view is not in the database"
    continue
  }
  if {![string match "spare_${cluster}_*" $name]} {
    fail "$name is listed in cluster $cluster"
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is a [[$inst getMaster] getName], not a $master"
  }
  lassign [$inst getLocation] db_x db_y
  if {$db_x != round($x * $dbu) || $db_y != round($y * $dbu)} {
    fail "$name stands at ([expr {$db_x / double($dbu)}], [expr {$db_y / double($dbu)}]), not ($x, $y)"
  }
  if {[$inst getOrient] ne $orient} {
    fail "$name is oriented [$inst getOrient], not $orient"
  }
  if {$state eq "used"} {
    incr used
    if {$net ne "-" || ![drives_logic $inst] || [on_pool_tie $inst]} {
      fail "$name is listed as used, but it drives no logic or an input of it is still tied"
    }
  } elseif {[tie_net $inst] ne $net} {
    fail "$name hangs on [tie_net $inst], not $net"
  } elseif {[drives_logic $inst] && ![string match TIE* $master]} {
    fail "$name is listed as free, but it drives logic"
  }
}
close $file

# and every spare of the database in the view
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
if {$spares != $listed || $spares == 0} {
  fail "$view lists $listed spare cells where the database has $spares"
}
if {$failures > 0} {
  error "handoff_check: FAIL"
}
puts "handoff_check: $view lists $listed spare cells in [llength [lsort -unique $clusters]] clusters, $used of them used, each at its place with its master, orientation and tie net or use"
puts "handoff_check: pass spares"
