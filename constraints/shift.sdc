create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 50 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# Shift mode. scan_en is not held by case analysis here: a constant port starts no path, and its paths to every
# scan flop's SE pin and every clock gate's test enable are timed against the scan ports' 3 ns input budget
# (integration notes, "Port timing"). The scan muxes and clock gates are then timed on both inputs, the
# functional ones at this mode's 10 ns as well.

set scan_port_delay 3000

source [file join [file dirname [info script]] common.sdc]
