Integration notes
=================

liskeard-vd is placed four times on the quad-port PHY, once per port, between
the port's equalizer to the north and its crosstalk canceller to the south.
This page lists what the chip must provide and what it can rely on. Ports,
registers and pin order are in :doc:`interface`, the outline and grid in
:doc:`floorplan`.

Clocks
------

core_clk runs at 1.175 GHz (851 ps). axi_clk runs at half that rate and must
be divided from core_clk with its rising edges on alternate core_clk edges.
The block times both clocks as one synchronous system, so the chip must keep
the two clock pins of each instance in phase.

=============================================== ==========
requirement                                     limit
=============================================== ==========
skew between core_clk and axi_clk at the pins   20 ps
core_clk period                                 851 ps
axi_clk period                                  1702 ps
clock duty cycle                                50%
=============================================== ==========

The 20 ps pin skew is included in the setup and hold uncertainty of every
path between the two clocks inside the block. A larger skew at the chip level
is not covered by the block's sign-off.

In scan shift both clocks run at 100 MHz and scan_en is held at 1.

Resets
------

core_rst_n and axi_rst_n are active low and may be asserted and released
asynchronously. Each passes a two-stage synchronizer on its own clock, so
each clock must run for at least three of its cycles after a release before
the block is used. The two resets are independent: the core reset keeps the
register contents, and the AXI reset clears ENABLE, which stops decoding.

Port timing
-----------

The budgets below are the specification's and count from the mean clock
arrival at the block's port registers. In sign-off every port is driven by a
BUFx4 cell and loaded with 4 fF.

=============== ====================== ============================
ports           budget outside         clock
=============== ====================== ============================
eq_*            input delay 340 ps     core_clk
pcs_*           output delay 425 ps    core_clk
s_axi_*         850 ps in and out      axi_clk
scan_*          3 ns in and out        both, shift mode only
=============== ====================== ============================

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V in the slow corner
that sets timing. Signals use M1 to M7. The block draws its own straps up to
M7 and the chip's grid on M8 and M9 over its area, connected at the bump
sites that the flow writes for sign-off. The static drop inside the block is
held to 3% of the supply on each rail, so the chip's own drop from its bumps
to these feed points must be budgeted on top of that.

Scan
----

Eight chains are stitched by location. Chains 0 to 6 are clocked by core_clk
and chain 7 by axi_clk, so no chain crosses a clock. The scan flops have only
an inverted output, so a chain may invert its data, and the tester must allow
for the polarity that the scan report gives for each chain.

Outlines
--------

Two outlines are delivered, both built from the same netlist. The revised
outline keeps the width and the north edge and gives up a full-width strip at
the south for the grown crosstalk canceller. North and west pins keep their
positions relative to the north-west corner, and south pins keep their order
and x positions, so either outline fits the same top-level routing to the
neighbours.
