#!/usr/bin/env python3
import re
import sys

# the first net with two connections or more loses its parasitics
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
for net in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
    connections = re.search(r"^\*CONN\n(.*?)^\*(CAP|RES|END)", net.group(0), re.M | re.S)
    if connections and len(re.findall(r"^\*[IP] ", connections.group(1), re.M)) >= 2:
        print(f"handoff_spef_net_removed: net {net.group(1)} removed")
        open(target, "w").write(text[:net.start()] + text[net.end():])
        sys.exit(0)
sys.exit("handoff_spef_net_removed: no net with two connections")
