# one standard cell's power pin taken off VDD, and the vias from M7 to M8 taken out of the VDD grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    puts "[$inst getName]/VDD disconnected"
    $pin disconnect
    break
  }
}
set removed 0
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "$removed vias of VDD from M7 to M8 removed"
