# sized from the first full pass's routed area for 60% (doc/floorplan.rst)
set base_width 216.0
set base_height 108.0
set die_width $base_width
set die_height $base_height
set from_closed_netlist 0
