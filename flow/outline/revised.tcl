source flow/outline/base.tcl

# the strip is a whole number of 0.192 um steps, the common pitch of the M4 and M6
# pin tracks, so that west pins keep their tracks at the same distance from the north edge
set strip_steps 50
set die_height [expr {$base_height - $strip_steps * 0.192}]

# the base's closed netlist, with its scan chains, is laid out again in the revised outline
set from_closed_netlist 1
