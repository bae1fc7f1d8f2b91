# one clock gate's test enable taken off scan_en and tied low
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect [odb::dbNet_create $block test_enable_tied_off]
    break
  }
}
