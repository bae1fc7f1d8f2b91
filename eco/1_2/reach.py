#!/usr/bin/env python3
"""Measure the spare pool's reach on a placed DEF.

  reach.py FINAL.def SPARES.txt TARGET_UM LEF...

For each spare function, the reach is the largest Manhattan distance, centre to centre, from any placed
standard cell of the design (spares, fill, decap and taps aside) to the nearest spare of that function.
Prints one line a function and exits 1 when any reach exceeds TARGET_UM, or 2 on input it can't read.
"""
import re
import sys

import numpy

def_path, spares_path, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
lef_paths = sys.argv[4:]

sizes = {}
for path in lef_paths:
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
if not sizes:
    sys.exit("reach: no cell sizes in the LEF files")

physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
cells = []
spares = {}
inside = False
units = None
with open(def_path) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.strip().startswith("-"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
        if not match:
            sys.exit(f"reach: unread component line: {line.strip()}")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"reach: no size for {master}")
        if physical.match(master) or master.startswith("fakeregfile"):
            continue
        width, height = sizes[master]
        centre = (int(x) / units + width / 2, int(y) / units + height / 2)
        if name.startswith("spare_"):
            spares[name] = centre
        else:
            cells.append((name, *centre))
if units is None or not cells:
    sys.exit(f"reach: {def_path} has no units or no placed cells")

# a spare that a change has used (last column 'used') no longer counts
functions = {}
listed = set()
for line in open(spares_path):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    name, master, cluster = fields[:3]
    function = name[len(f"spare_{cluster}_"):].rsplit("_", 1)[0]
    if name not in spares:
        sys.exit(f"reach: {name} of the spare list is not placed in {def_path}")
    listed.add(name)
    if fields[-1] == "used":
        continue
    functions.setdefault(function, []).append(spares[name])
if set(spares) != listed:
    sys.exit("reach: the DEF holds spare cells that the spare list lacks")

names = [cell[0] for cell in cells]
points = numpy.array([cell[1:] for cell in cells])
worst = 0.0
print(f"reach: {len(cells)} placed cells, {len(spares)} spares, {len(spares) - sum(len(points) for points in functions.values())} used, target {target:.1f} um")
for function in sorted(functions):
    where = numpy.array(functions[function])
    distance = numpy.abs(points[:, None, 0] - where[None, :, 0]) + numpy.abs(points[:, None, 1] - where[None, :, 1])
    nearest = distance.min(axis=1)
    far = int(nearest.argmax())
    worst = max(worst, nearest[far])
    verdict = "pass" if nearest[far] <= target else "FAIL"
    print(f"{verdict} {function:8s} {len(where):3d} spares, reach {nearest[far]:5.1f} um, mean {nearest.mean():5.1f} um, "
          f"farthest cell {names[far]} at ({points[far][0]:.1f}, {points[far][1]:.1f})")
sys.exit(0 if worst <= target else 1)
