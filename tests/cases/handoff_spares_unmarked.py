#!/usr/bin/env python3
"""Copy a spare-cell view with the first used spare marked free on its cluster's tie net."""
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
for number, line in enumerate(lines):
    fields = line.split()
    if fields and not fields[0].startswith("#") and fields[-1] == "used":
        fields[6] = f"spare_{fields[2]}_tie"
        fields[7] = "free"
        lines[number] = " ".join(fields)
        print(f"handoff_spares_unmarked: {fields[0]} marked free")
        break
else:
    sys.exit(f"handoff_spares_unmarked: no used spare in {source}")
open(target, "w").write("\n".join(lines) + "\n")
