#!/usr/bin/env python3
import sys

# one digit of one file's sum changes in a copy of the hand-off's RTL list
source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
rows = [index for index, line in enumerate(lines) if line and not line.startswith("#")]
if not rows:
    sys.exit("handoff_rtl_sum_changed: the list holds no file")
row = rows[len(rows) // 2]
digit = lines[row][0]
lines[row] = ("1" if digit == "0" else "0") + lines[row][1:]
print(f"handoff_rtl_sum_changed: sum of {lines[row].split()[1]} changed")
open(target, "w").write("\n".join(lines) + "\n")
