#!/usr/bin/env python3
import re
import sys

# two neighbouring flops in the middle of chain 0 change places in the table
source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
rows = [index for index, line in enumerate(lines) if re.match(r"0 \d+ ", line)]
first = rows[len(rows) // 2]
second = first + 1
name_first, name_second = lines[first].split()[2], lines[second].split()[2]
lines[first] = lines[first].replace(name_first, name_second)
lines[second] = lines[second].replace(name_second, name_first)
print(f"handoff_scan_swapped: {name_first} and {name_second} swapped")
open(target, "w").write("\n".join(lines) + "\n")
