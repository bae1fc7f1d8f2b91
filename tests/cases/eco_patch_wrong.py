#!/usr/bin/env python3
import re
import sys

# flips the tie that rectifies command_valid, so that MARGIN and SYMBOL_COUNT reads start commands again
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flip = {"TIELOx1_ASAP7_75t_R": ("TIEHIx1_ASAP7_75t_R", "H"), "TIEHIx1_ASAP7_75t_R": ("TIELOx1_ASAP7_75t_R", "L")}
ties = list(re.finditer(r"\n (TIE(?:LO|HI)x1_ASAP7_75t_R) (eco_1_1_\w*command_valid\w*) \(\.[HL]\(", text))
if len(ties) != 1:
    sys.exit(f"eco_patch_wrong: {len(ties)} rectification ties of command_valid in {source}")
tie = ties[0]
master, pin = flip[tie.group(1)]
print(f"eco_patch_wrong: {tie.group(2)} turned from {tie.group(1)} to {master}")
open(target, "w").write(text[:tie.start()] + f"\n {master} {tie.group(2)} (.{pin}(" + text[tie.end():])
