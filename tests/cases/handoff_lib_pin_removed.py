#!/usr/bin/env python3
import sys

# the timing model loses the pin pcs_valid with all its arcs
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.find('pin("pcs_valid") {')
if start < 0:
    sys.exit("handoff_lib_pin_removed: no pin pcs_valid")
depth = 0
for end in range(start, len(text)):
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
print("handoff_lib_pin_removed: pcs_valid removed")
open(target, "w").write(text[:start] + text[end + 1:])
