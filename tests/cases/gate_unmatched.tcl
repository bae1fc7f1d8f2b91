# the constraints read from a copy that adds an exception on a port the block doesn't have
set damaged_sdc [file join [file dirname $build_dir] damaged gate_unmatched.sdc]
file mkdir [file dirname $damaged_sdc]
set file [open $damaged_sdc w]
puts $file "source [file normalize $sdc_file]"
puts $file "set_false_path -from \[get_ports scan_enable\]"
close $file
set sdc_file $damaged_sdc
