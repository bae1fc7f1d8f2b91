# the data input of the first spare flop taken off its tie net, so that it floats
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm D] disconnect
  puts "[$inst getName]/D taken off its tie net"
  break
}
