source flow/settings.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
set image [expr {[info exists ::env(FLOW_IMAGE)] ? $::env(FLOW_IMAGE) : "$build_dir/layout.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# cells, macros and signal wires; the supply grid would hide them
save_image -resolution 0.08 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
