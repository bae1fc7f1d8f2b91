# the first routed signal net of two pins or more loses its wiring
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts "wiring of [$net getName] removed"
  odb::dbWire_destroy [$net getWire]
  break
}
