related_clocks = [["core_clk", "axi_clk"]]

# Every port has a delay in both modes. The specification's budgets name one mode each, so the
# functional ports keep their functional budgets in shift, and the scan ports get 425 ps (half of
# release 1.0's core period, kept in ps by the 1.25 GHz grade) in the functional mode, where the
# scan inputs are still timed to the flops' SI pins.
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

# the shift mode leaves scan_en free, so the reset pins reach the same first stages through the scan muxes
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins, each into a two-stage synchronizer, seen in the shift mode through the scan muxes' functional inputs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added after synthesis"

# registers sit at word addresses and every writable field lies in bits [7:0] at eight decoders
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "word-addressed registers ignore address bits [1:0], and no writable field lies above bit 7 at eight decoders"
