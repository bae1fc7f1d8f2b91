#!/usr/bin/env python3
import os
import shutil
import sys

# a copy of the hand-off's sign-off configuration loses a file that another one includes
source, target = sys.argv[1], sys.argv[2]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(os.path.join(source, "signoff"), os.path.join(target, "signoff"))
included = []
for line in open(os.path.join(target, "signoff", "includes.txt")):
    included += [name for name in line.split(":", 1)[1].split() if name != "-"]
if not included:
    sys.exit("handoff_config_include_removed: no file is included")
removed = sorted(included)[-1]
os.remove(os.path.join(target, removed))
print(f"handoff_config_include_removed: {removed} removed")
