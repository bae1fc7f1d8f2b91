# the router's report read from a copy that holds one short
set damaged_dir [file join [file dirname $build_dir] damaged drc_marked]
file mkdir $damaged_dir
set file [open $damaged_dir/7_droute.drc.rpt w]
puts $file "violation type: Short"
puts $file "\tsrcs: net:_000001_ net:_000002_"
puts $file "\tbbox = (10.0000, 10.0000) - (10.0180, 10.0180) on Layer M2"
close $file
set build_dir $damaged_dir
