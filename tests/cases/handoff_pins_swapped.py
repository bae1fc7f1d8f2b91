#!/usr/bin/env python3
import os
import shutil
import sys

# the first two pins of the north edge change places in a copy of the pin order files
source, target = sys.argv[1], sys.argv[2]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
path = os.path.join(target, "north.pins")
lines = open(path).read().splitlines()
names = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("#")]
first, second = names[0], names[1]
lines[first], lines[second] = lines[second], lines[first]
print(f"handoff_pins_swapped: {lines[second]} and {lines[first]} swapped")
open(path, "w").write("\n".join(lines) + "\n")
