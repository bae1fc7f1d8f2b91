# a filler cell, which no net joins, goes from a copy of the routed database
read_db $::env(DAMAGE_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} {
    puts "handoff_odb_cell_removed: [$inst getName] removed"
    odb::dbInst_destroy $inst
    break
  }
}
write_db $::env(DAMAGE_TARGET)
