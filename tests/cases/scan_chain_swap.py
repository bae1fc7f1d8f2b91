#!/usr/bin/env python3
import re
import sys

# swaps the scan inputs of two scan flops a quarter of the netlist apart, which crosses two chains
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"\n (SDFH\w+) (\\\S+|\w+)\s*\(([^;]*?)\.SI\(([^()]*?)\)\);", text))
if len(flops) < 4:
    sys.exit("scan_chain_swap: too few scan flops in the netlist")
first = flops[len(flops) // 4]
second = flops[len(flops) // 2]
names = [flop.group(2).lstrip("\\") for flop in (first, second)]
nets = [flop.group(4) for flop in (first, second)]
print(f"scan_chain_swap: {names[0]} takes {nets[1].strip()}, {names[1]} takes {nets[0].strip()}")
a_start, a_end = first.span(4)
b_start, b_end = second.span(4)
open(target, "w").write(text[:a_start] + nets[1] + text[a_end:b_start] + nets[0] + text[b_end:])
