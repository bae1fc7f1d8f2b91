include = "signoff/power_base.toml"

# Release 1.3 rewires spare cells of the routed 1.2 base layout by metal alone: no cell, place,
# orientation or fill cell changes, and the pins and outline stay.
[frozen]
start = "build/spares/base/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: spare cells of the 1.2 pool are rewired and only the touched nets are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
