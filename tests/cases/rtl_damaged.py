#!/usr/bin/env python3
import os
import sys

# run as: python3 tests/cases/rtl_damaged.py byte_changed|file_removed|file_added FOLDER
damage, folder = sys.argv[1], sys.argv[2]
names = sorted(name for name in os.listdir(folder) if name.endswith(".sv"))
if not names:
    sys.exit(f"rtl_damaged: no source in {folder}")
path = os.path.join(folder, names[len(names) // 2])

if damage == "byte_changed":
    data = bytearray(open(path, "rb").read())
    position = len(data) // 2
    data[position] ^= 0x01
    open(path, "wb").write(data)
    print(f"rtl_damaged: byte {position} of {path} changed")
elif damage == "file_removed":
    os.remove(path)
    print(f"rtl_damaged: {path} removed")
elif damage == "file_added":
    added = os.path.join(folder, "vd_spare.sv")
    open(added, "w").write("module vd_spare;\nendmodule\n")
    print(f"rtl_damaged: {added} added")
else:
    sys.exit(f"rtl_damaged: unknown damage {damage}")
