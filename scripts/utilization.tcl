# run in the place-and-route shell with CHECK_DB naming the routed database and VARIANT its outline;
# CHECK_EDIT may name a script that changes the database first
set variant $::env(VARIANT)

# the outline's utilization, and how far the routed layout may lie from it in points
set target(base) 60.0
set target(revised) 66.0
set tolerance 1.0

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "utilization: database changed by $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# standard cells with taps, tree and repair buffers, without fill and decap, and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core_area [expr {[$core dx] * double([$core dy])}]
set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %d cells %.1f um2, macros %.1f um2, core %.1f um2" $cells \
  [expr {$cell_area / $scale}] [expr {$macro_area / $scale}] [expr {$core_area / $scale}]]
puts [format "utilization: %.1f%%, target %.0f%% within %.1f points" $percent $target($variant) $tolerance]
if {abs($percent - $target($variant)) > $tolerance} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
