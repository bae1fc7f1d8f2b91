# The 1.25 GHz grade: the core clock at 800 ps and the AXI4-Lite clock, divided by two from it, at 1600 ps.
# Included beside liskeard_vd.limits.toml, whose limits all hold unchanged: uncertainty, port budgets
# (the same absolute delays, now a larger share of the period), SLVT share, IR drop, layers, outlines, throughput.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "period_axi_clk_ns"
max = 1.600
