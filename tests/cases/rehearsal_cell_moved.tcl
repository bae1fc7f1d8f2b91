# the first placed logic cell moved one site east
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  puts "[$inst getName] moved from $x to [expr {$x + 54}]"
  break
}
