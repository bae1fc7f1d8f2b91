include = ["signoff/power_base.toml", "signoff/eco_1_1_frozen_base.toml"]

# The ECO places only the cells that the netlist patch adds, in the fill of the routed 1.0 base layout,
# and neither moves nor resizes any other cell.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
