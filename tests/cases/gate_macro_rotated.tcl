# one ring memory turned by 180 degrees about its origin
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    puts "[$inst getName] turned to R180"
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
