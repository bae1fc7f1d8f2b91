# a buffer added beside the first spare inverter, on no net
set block [ord::get_db_block]
set spare [$block findInst spare_b2_inverter_0]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] damage_added_buffer]
lassign [$spare getLocation] x y
$buffer setLocation $x [expr {$y + 270}]
$buffer setPlacementStatus PLACED
puts "damage_added_buffer added at $x [expr {$y + 270}]"
