# The 1.25 GHz grade, functional mode: core_clk at 800 ps and axi_clk, divided by two from it, at 1600 ps.
# Uncertainties and port budgets are those of constraints/func.sdc and common.sdc, the same absolute delays.
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name axi_clk -period 1600 -waveform {0 800} [get_ports axi_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# functional mode: scan muxes and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_en]

set scan_port_delay 425

source [file join [file dirname [file dirname [info script]]] common.sdc]
source [file join [file dirname [info script]] resets.sdc]
