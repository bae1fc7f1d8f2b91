#!/usr/bin/env python3
import re
import sys

# the first buffer of the netlist names a cell that no library holds
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cell = re.search(r"^\s+(BUFx\w+_ASAP7_75t_\w+) ", text, re.M)
if not cell:
    sys.exit("handoff_netlist_cell_unknown: no buffer in the netlist")
print(f"handoff_netlist_cell_unknown: {cell.group(1)} at offset {cell.start(1)} renamed")
open(target, "w").write(text[:cell.start(1)] + "BUFx99_ASAP7_75t_R" + text[cell.end(1):])
