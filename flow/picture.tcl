source flow/settings.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
set image [expr {[info exists ::env(FLOW_IMAGE)] ? $::env(FLOW_IMAGE) : "$build_dir/layout.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# um a pixel, or the die's width over FLOW_IMAGE_WIDTH pixels
set resolution 0.08
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set resolution [expr {[$die dx] / double($dbu) / $::env(FLOW_IMAGE_WIDTH)}]
}

# cells, macros and signal wires; the supply grid would hide them
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
