create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name axi_clk -period 1702 -waveform {0 851} [get_ports axi_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# functional mode: scan muxes and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_en]

set scan_port_delay 425

source [file join [file dirname [info script]] common.sdc]
