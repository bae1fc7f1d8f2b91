# the first clock gate that feeds a register file loses its clock input, as if the clock-tree stage had left it off
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set feeds_macro 0
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set feeds_macro 1
    }
  }
  if {!$feeds_macro} continue
  puts "clock input of [$inst getName] cut"
  [$inst findITerm CLK] disconnect
  set cut 1
  break
}
if {!$cut} {
  error "no clock gate feeds a register file"
}
