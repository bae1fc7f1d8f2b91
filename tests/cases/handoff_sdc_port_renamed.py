#!/usr/bin/env python3
import re
import sys

# the port of the first input delay is renamed to one that the block does not have
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
port = re.search(r"^set_input_delay .*\[get_ports \{([^}\s]+)\}\]$", text, re.M)
if not port:
    sys.exit("handoff_sdc_port_renamed: no port named")
print(f"handoff_sdc_port_renamed: {port.group(1)} renamed")
open(target, "w").write(text[:port.end(1)] + "_absent" + text[port.end(1):])
