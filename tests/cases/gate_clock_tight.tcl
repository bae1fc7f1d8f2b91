# the constraints read from a copy that takes 500 ps of core_clk's setup margin and 100 ps of its hold margin
set damaged_sdc [file join [file dirname $build_dir] damaged gate_clock_tight.sdc]
file mkdir [file dirname $damaged_sdc]
set file [open $damaged_sdc w]
puts $file "source [file normalize $sdc_file]"
puts $file "set_clock_uncertainty -setup 500 \[get_clocks core_clk\]"
puts $file "set_clock_uncertainty -hold 100 \[get_clocks core_clk\]"
close $file
set sdc_file $damaged_sdc
