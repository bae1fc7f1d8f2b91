include = "signoff/power_base.toml"

# The pool goes into the fill of the routed 1.1 base layout. Every cell of that layout keeps its
# place, size and connections, and the clock tree is untouched, since spare flops have their clocks tied.
[frozen]
start = "build/eco/base/final.def"
keep = ["logic", "placement", "clock_tree", "pins", "outline"]
except = ["spare_*"]
reason = "release 1.2 adds only the spare cells (named spare_*), with their inputs tied and their outputs open"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
