#!/usr/bin/env python3
import re
import sys

# the first filler cell goes from the components, and their count with it
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
filler = count and re.search(r"^\s*- \S+ FILLER\S*_ASAP7_75t_\w+ [^;]*;\n", text[count.end():], re.M)
if not filler:
    sys.exit("handoff_def_cell_removed: no filler cell among the components")
start, end = count.end() + filler.start(), count.end() + filler.end()
print(f"handoff_def_cell_removed: {filler.group(0).split()[1]} removed")
text = text[:start] + text[end:]
text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)
open(target, "w").write(text)
