#!/usr/bin/env python3
"""Compare the signal nets of two routed DEFs, connections and wires.

  compare_wires.py START.def FINAL.def PREFIX [ALLOWED.txt]

Every net of START must stand in FINAL with the same text, but for the nets that ALLOWED.txt lists one a
line. Nets that only FINAL has must start with PREFIX or be listed. Exits 1 on any other difference, and 2
on a DEF it can't read.
"""
import sys


def nets(path):
    found = {}
    inside = False
    current = None
    lines = []
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                return found
            text = line.strip()
            if current is None:
                if not text.startswith("- "):
                    sys.exit(f"compare_wires: unread line in {path}: {text}")
                current = text.split()[1]
                lines = []
            lines.append(" ".join(text.split()))
            if text.endswith(";"):
                found[current] = "\n".join(lines)
                current = None
    sys.exit(f"compare_wires: {path} has no complete NETS section")


start_path, final_path, prefix = sys.argv[1:4]
allowed = set()
if len(sys.argv) > 4:
    allowed = {line.strip() for line in open(sys.argv[4]) if line.strip()}
start = nets(start_path)
final = nets(final_path)
if not start:
    sys.exit(f"compare_wires: {start_path} holds no nets")

changed = sorted(name for name in start if name in final and start[name] != final[name])
removed = sorted(name for name in start if name not in final)
added = sorted(name for name in final if name not in start)
foreign = [name for name in added if not name.startswith(prefix) and name not in allowed]
listed = [name for name in changed + removed if name in allowed]
changed = [name for name in changed if name not in allowed]
removed = [name for name in removed if name not in allowed]

print(f"compare_wires: {len(start)} nets of the start, {len(changed)} changed, {len(removed)} removed, "
      f"{len(added)} added ({len(added) - len(foreign)} named {prefix}* or listed), {len(listed)} listed nets changed")
for name in changed:
    print(f"changed {name}")
for name in removed:
    print(f"removed {name}")
for name in foreign:
    print(f"added {name}")
sys.exit(1 if changed or removed or foreign else 0)
