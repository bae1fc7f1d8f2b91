#!/usr/bin/env python3
import re
import sys

# ties the scan input of the middle scan flop low, which cuts its chain in two
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"\n (SDFH\w+) (\\\S+|\w+)\s*\(([^;]*?)\.SI\(([^()]*?)\)\);", text))
if not flops:
    sys.exit("scan_chain_cut: no scan flop in the netlist")
flop = flops[len(flops) // 2]
start, end = flop.span(4)
print(f"scan_chain_cut: {flop.group(2).lstrip(chr(92))} loses its scan input {flop.group(4).strip()}")
open(target, "w").write(text[:start] + "1'b0" + text[end:])
