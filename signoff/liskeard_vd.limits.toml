# each outline, fixed at RTL freeze, is a goal of its own file
include = "signoff/outline_$variant.toml"
kind = "block"
kit = "asap7"

# first synthesis: about 50,000 cells at eight decoders, the accepted size nearest the estimate of 77,000;
# the bound is twice that, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_32x46 = 0.8

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.702
uncertainty_ns = [0.008, 0.050]

# scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# equalizer samples
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.340]

# decoded symbols to the pcs
[[timing.port]]
name = "pcs_*"
modes = ["func"]
output_ns = [0.0, 0.425]

# axi4-lite
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# neighbours' drivers and loads
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput of the workload
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0
