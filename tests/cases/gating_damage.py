#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

# copies the 1.5 RTL and ties the enable of one register-file clock gate of one decoder to 1 (open) or 0 (closed)
wrappers = {"ring": "vd_ring_ram", "survivors": "vd_survivor_ram", "reverse": "vd_reverse_ram"}
parser = argparse.ArgumentParser()
parser.add_argument("source", type=Path)
parser.add_argument("target", type=Path)
parser.add_argument("file", choices=sorted(wrappers))
parser.add_argument("port", choices=["write", "read"])
parser.add_argument("stuck", choices=["open", "closed"])
parser.add_argument("decoder", type=int)
arguments = parser.parse_args()


def replace_once(path, pattern, replacement):
    text = path.read_text()
    text, count = re.subn(pattern, replacement, text, flags=re.S)
    if count != 1:
        sys.exit(f"gating_damage: {path} matches {pattern!r} {count} times, not once")
    path.write_text(text)


if arguments.target.exists():
    shutil.rmtree(arguments.target)
shutil.copytree(arguments.source, arguments.target)
module = wrappers[arguments.file]
gate = f"{arguments.port}_gate"
tied = "1'b1" if arguments.stuck == "open" else "1'b0"

# the wrapper takes the fault as a parameter, so the other decoders keep their gates
wrapper = arguments.target / f"{module}.sv"
replace_once(wrapper, rf"module {module} \(", f"module {module} #(\n  parameter bit STUCK = 1'b0\n) (")
replace_once(wrapper, rf"(vd_clock_gate {gate} \(.*?\.enable\()({arguments.port})\)",
             rf"\1STUCK ? {tied} : \2)")

# down through the decoder from its column
decoder = arguments.target / "vd_decoder.sv"
replace_once(decoder, r"module vd_decoder #\(\n", "module vd_decoder #(\n  parameter bit STUCK_GATE = 1'b0,\n")
replace_once(decoder, rf"{module} {arguments.file} \(", f"{module} #(.STUCK(STUCK_GATE)) {arguments.file} (")
top = arguments.target / "liskeard_vd.sv"
replace_once(top, r"(\.BLOCK_STEPS\(BLOCK_STEPS\))(\n\s*\) u_decoder \()",
             rf"\1,\n      .STUCK_GATE(d == {arguments.decoder})\2")

print(f"gating_damage: {arguments.target} has g_column[{arguments.decoder}].u_decoder.{arguments.file}.{gate} "
      f"stuck {arguments.stuck}")
