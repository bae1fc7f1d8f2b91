set limit_pct 35.0

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/slvt_share.tcl NETLIST.v|LAYOUT.def"
    exit 2
}
set path [lindex $argv 0]
if {[catch {open $path r} channel]} {
    puts stderr "slvt_share: cannot read $path"
    exit 2
}
if {[string match *.gz $path]} { zlib push gunzip $channel }

# cell masters by flavour suffix
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set other 0
set physical 0
set masters {}

if {[string match *.def* $path]} {
    set declared -1
    set section 0
    while {[gets $channel line] >= 0} {
        if {!$section} {
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} { set section 1 }
        } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
            set section 2
            break
        } elseif {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            lappend masters $master
        }
    }
    close $channel
    if {$section != 2} {
        puts stderr "slvt_share: $path has no complete COMPONENTS section"
        exit 2
    }
    if {[llength $masters] != $declared} {
        puts stderr "slvt_share: $path declares $declared components and lists [llength $masters]"
        exit 2
    }
} else {
    set text [read $channel]
    close $channel
    if {![regexp {\mmodule\M} $text] || ![regexp {\mendmodule\M} $text]} {
        puts stderr "slvt_share: $path is no Verilog netlist"
        exit 2
    }
    # one instance a statement: MASTER NAME ( ... ); names may be escaped
    foreach {-> master} [regexp -all -line -inline {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(} $text] {
        if {$master in {module input output inout wire assign reg}} continue
        lappend masters $master
    }
}

foreach master $masters {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        incr other
    }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    puts stderr "slvt_share: no standard cells found in $path"
    exit 2
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d, SRAM %d; macros and other %d, fill and taps %d (not counted)" \
    $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts SRAM] $other $physical]
if {$share > $limit_pct} {
    puts [format "SLVT share %.2f%% FAIL (limit %.0f%%)" $share $limit_pct]
    exit 1
}
puts [format "SLVT share %.2f%% PASS (limit %.0f%%)" $share $limit_pct]
