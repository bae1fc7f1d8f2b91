#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

# copies rtl/ and passes pcs_valid and pcs_symbol through one more core_clk register
source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

path = target / "liskeard_vd.sv"
text = path.read_text()
for port in ("pcs_valid", "pcs_symbol"):
    connection = f".{port}({port}),"
    if text.count(connection) != 1:
        sys.exit(f"lockstep_latency: {path} does not connect {port} exactly once")
    text = text.replace(connection, f".{port}(merge_{port}),")

anchor = "  // output merge\n"
if text.count(anchor) != 1:
    sys.exit(f"lockstep_latency: no '{anchor.strip()}' in {path}")
stage = """  // one more register on the pcs port
  logic        merge_pcs_valid;
  logic [21:0] merge_pcs_symbol;

  always_ff @(posedge core_clk) begin
    pcs_valid <= merge_pcs_valid;
    pcs_symbol <= merge_pcs_symbol;
  end

"""
path.write_text(text.replace(anchor, stage + anchor))
print(f"lockstep_latency: {path} gives pcs_valid and pcs_symbol one core cycle late")
