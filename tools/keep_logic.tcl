# sourced by the flow's stages for a closed netlist: the router's repair then swaps no pins,
# rebuilds no logic, drops no inverters and copies no clock gates, and only sizes and buffers
set_opt_config -keep_logic 1
