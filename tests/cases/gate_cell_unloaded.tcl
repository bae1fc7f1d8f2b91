# a buffer added on the first signal net, beside its driver, with an output that drives nothing
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] damage_unloaded_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [odb::dbNet_create $block damage_unloaded_net]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "buffer damage_unloaded_buffer added on [$net getName], driving nothing"
  break
}
