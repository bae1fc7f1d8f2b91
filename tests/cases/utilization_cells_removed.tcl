# every second standard cell taken out of the layout
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}
