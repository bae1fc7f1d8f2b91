#!/usr/bin/env python3
import sys

# run as: python3 eco/1_3/spare_use.py SPARES.txt EDITS.txt OUT.txt
# The spare list of the pool with a last column that marks each spare used or free. A used spare is
# rewired by the edits, so its tie net column reads '-'.
spares_path, edits_path, out_path = sys.argv[1:4]

used = set()
for line in open(edits_path):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) not in (3, 4) or fields[0] not in ("release", "cut", "connect"):
        sys.exit(f"spare_use: unread edit: {line.strip()}")
    if fields[1].startswith("spare_"):
        used.add(fields[1])

lines = ["# name master cluster x_um y_um orientation tie_net state (used: rewired by the edits of release 1.3)"]
listed = set()
for line in open(spares_path):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 7:
        sys.exit(f"spare_use: unread spare line: {line.strip()}")
    name = fields[0]
    listed.add(name)
    state = "used" if name in used else "free"
    lines.append(" ".join(fields[:6] + ["-" if state == "used" else fields[6], state]))

unknown = sorted(used - listed)
if unknown or not listed:
    sys.exit(f"spare_use: the edits name spares that the list lacks: {' '.join(unknown)}")
with open(out_path, "w") as out:
    out.write("\n".join(lines) + "\n")
clusters = sorted({name.split("_")[1] for name in used})
print(f"spare_use: {len(listed)} spares, {len(used)} used in clusters {' '.join(clusters)}")
