#!/usr/bin/env python3
import re
import sys

# the abstract loses the pin pcs_valid
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r"^  PIN pcs_valid\n.*?^  END pcs_valid\n", text, re.M | re.S)
if not pin:
    sys.exit("handoff_lef_pin_removed: no pin pcs_valid")
print("handoff_lef_pin_removed: pcs_valid removed")
open(target, "w").write(text[:pin.start()] + text[pin.end():])
