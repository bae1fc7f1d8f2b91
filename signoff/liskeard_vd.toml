include = ["signoff/liskeard_vd.limits.toml", "signoff/$variant.toml"]
design = "design.json"
name = "liskeard_vd-$variant"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Every port has a delay in both modes. The specification's budgets name one mode each, so the
# functional ports keep their functional budgets in shift, and the scan ports get half a core
# period in the functional mode, where the scan inputs are still timed to the flops' SI pins.
[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "pcs_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[files]
synth = "build/synth/liskeard_vd.v"
def = "build/flow/$variant/final.def"
gds = "build/flow/$variant/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift the scan muxes take the synchronizers' data inputs, so the reset pins reach no flop"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added after synthesis"

