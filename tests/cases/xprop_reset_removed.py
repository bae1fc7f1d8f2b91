#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

# copies rtl/ and drops the reset of the read response valid register in the AXI port
source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

path = target / "vd_axi_regs.sv"
text = path.read_text()
branch = re.search(r"if \(axi_reset\) begin\n(.*?)\n\s*end else begin", text, re.S)
if not branch:
    sys.exit("xprop_reset_removed: no axi_reset branch in vd_axi_regs.sv")
line = re.search(r"\n\s*read_response_valid <= 1'b0;", branch.group(1))
if not line:
    sys.exit("xprop_reset_removed: the axi_reset branch does not reset read_response_valid")
start = branch.start(1) + line.start()
end = branch.start(1) + line.end()
path.write_text(text[:start] + text[end:])
print(f"xprop_reset_removed: {path} keeps read_response_valid through the AXI reset")
