# sourced by the ECO's netlist stage: the router's netlist update takes the patched netlist onto the
# routed database, keeps every cell and wire that still serves, and gives new cells a rough place
set eco_changed_nets [update_netlist $eco_netlist]
