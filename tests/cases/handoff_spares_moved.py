#!/usr/bin/env python3
"""Copy a spare-cell view with the first cell's x moved by one site."""
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
for index, line in enumerate(lines):
    fields = line.split()
    if fields and not fields[0].startswith("#"):
        fields[3] = f"{float(fields[3]) + 0.054:.3f}"
        lines[index] = " ".join(fields)
        print(f"handoff_spares_moved: {fields[0]} moved to x = {fields[3]}")
        break
open(target, "w").write("\n".join(lines) + "\n")
