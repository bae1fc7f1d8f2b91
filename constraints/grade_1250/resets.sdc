# The wire from each asynchronous reset pin to the first stage of its synchronizer is bound at one core
# period of the grade, in place of common.sdc's 851 ps.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports axi_rst_n]
