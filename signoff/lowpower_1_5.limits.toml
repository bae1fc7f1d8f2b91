# Release 1.5, the power recovery of the 1.175 GHz product: the workload's power at 851 ps at most 150 mW.
# Included beside liskeard_vd.limits.toml, whose limits all hold unchanged.
[[goal]]
figure = "power_mw"
max = 150.0

# the standard cells' share, recorded for the comparison with release 1.3
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
