# paths between core_clk and axi_clk
# The two clocks enter on separate pins from a divider outside the block, and the integration notes allow
# them 20 ps of skew at the block boundary. Each path between them adds that skew to the larger setup
# uncertainty of the two clocks (50 ps) and to the hold uncertainty (8 ps).
set_clock_uncertainty -setup 70 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 70 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge [at_mean_arrival axi_clk]

# equalizer samples
set_input_delay {*}$core_edge -max 340 [get_ports {eq_valid eq_sample[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {eq_valid eq_sample[*]}]

# decoded symbols to the pcs
set_output_delay {*}$core_edge -max 425 [get_ports {pcs_valid pcs_symbol[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {pcs_valid pcs_symbol[*]}]

# axi4-lite
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_edge -max 850 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 850 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# scan, chains 0 to 6 on core_clk and chain 7 on axi_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_port_delay $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$axi_edge -max $scan_port_delay [get_ports {scan_in[7]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_edge -max $scan_port_delay $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_output_delay {*}$axi_edge -max $scan_port_delay [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$axi_edge 0 [get_ports axi_rst_n]

# core_rst_n is asynchronous at the pin and feeds only the first stage of its two-stage synchronizer.
# Bound the wire to that stage at one core period, which keeps the synchronizer beside its pin.
set_max_delay 851 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer resolves a late reset edge, so the pin has no hold requirement
set_false_path -hold -from [get_ports core_rst_n]

# axi_rst_n likewise feeds only the first stage of its synchronizer on axi_clk
set_max_delay 851 -ignore_clock_latency -from [get_ports axi_rst_n]
# asynchronous at the pin, so no hold requirement
set_false_path -hold -from [get_ports axi_rst_n]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macros come with a typical Liberty view only, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
