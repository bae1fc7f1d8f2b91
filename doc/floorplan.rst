Floorplan and clocking
======================

liskeard-vd is one flat level, liskeard_vd, with DECODERS = 8 decoders and 24
register-file macros. Its outline is a rectangle with the long side north.
The equalizer and the PCS sit to the north, the crosstalk canceller to the
south, and the clocks, resets and register port come from the west.

Arrangement
-----------

A band along the north edge holds the input registers under the equalizer
pins, the sample bus with a register stage for each decoder column, and the
output merge under the PCS pins. Below the band the decoders stand as equal
columns from west to east, so every decoder sees the same distance to the
band. The macros of decoders 2k and 2k + 1 stand back to back in one spine
between the two columns, with their pins facing their own decoder (R0 for
the west decoder, MY for the east one), so a spine carries no signal across
it. In each spine the ring and reverse memories sit toward the band and the
survivor memory lower, beside the ACS. Every macro pin edge keeps a channel
for about five hold buffers a pin, since the register-file inputs need about
50 ps of hold delay at every corner.

The scripts in ``flow/`` find the macros by master and hierarchy and compute
the columns from the number of decoders in the netlist, so the same scripts
serve every accepted size.

Outline
-------

The RTL was frozen at commit ff2db60, after the testbench, coverage and
mutants passed on it and the first full pass had closed timing. Both
outlines are fixed from that freeze. Later RTL changes need a reason from a
report, a review or a failing test.

The outlines are sized from the routed area of the first full pass
(``runs/first_pass.rst``), in which the 24 macros take 4,937 um2 and the
standard cells 8,665 um2 (taps, clock tree and repair buffers included, fill
and decap excluded), 13,602 um2 in all. The core is inset 1.08 um from the
die on every side and holds whole rows of 0.27 um and sites of 0.054 um.

========= ================= ================= ========== =============
outline   die (um)          core (um)         core um2   utilization
========= ================= ================= ========== =============
base      216.000 x 108.000 213.840 x 105.840 22,633     60.1%
revised   216.000 x  98.400 213.840 x  96.120 20,554     66.2%
========= ================= ================= ========== =============

The utilization column is the estimate from the first pass's area. The
signed-off layouts, built from the tree of commit 8f7161a, measure 60.6%
(base) and 65.5% (revised) by ``scripts/utilization``, with static drops of
2.09% and 2.03% on the worse rail and setup slacks of +17.8 ps and +32.9 ps
in sign-off (``runs/signoff.rst``, ``runs/relayout.rst``).

The base outline is 2:1 with the long side north. The revised layout is
built from the base's closed netlist, the netlist that the base's ECO stage
writes, with its scan chains in the base's order. Its floorplan stage takes
out the taps, fill and decap cells, every buffer and every inverter pair,
and placement, the clock tree, routing and the ECO stage are then redone, so
the two layouts differ only in sizing and buffering. Sign-off's frozen check
proves the revised logic equal to the base's final layout. The revised outline keeps
the width and the north edge and gives up a south strip of 9.600 um, which
is 50 steps of 0.192 um, the common pitch of the M4 and M6 pin tracks. West
pins therefore stay on their tracks at the same distance from the north-west
corner. West pins lie in the northern 80% of the base west edge, so they fit
the revised edge unchanged, and the south pins keep their x positions.

Pins
----

The pin order files in ``flow/pins/`` give each edge's order, and the
floorplan spreads each group evenly over its part of the edge on the
layer's tracks. The equalizer pins take the west part of the north edge in
the equalizer's pair-major order, and the PCS pins the east part.
``scripts/compare_pins`` compares the two outlines' pins to 1 nm.

Power grid
----------

The grid has the platform's M1 and M2 rails, straps on M5 and M6 every
2.7 um and on M7 every 5.4 um that the block draws, and the chip's grid on
M8 and M9, pairs of 2 um straps every 6.25 um, drawn over the block and fed
at the chip's bump sites. The grid is sized for the power that sign-off
finds, 227 mW at the workload, of which 193 mW are the register files
(``runs/supply_grid.rst``). The bump sites form a checkerboard of the two
rails counted from the north-west corner, so that they stay put in both
outlines, and the flow writes them as the feed points for the drop
analysis. Static drop is held to 3% of the supply on each rail at the
workload's power, with 2.5, 1.5 and 0.8 mW for each 128x64, 64x64 and
32x46 macro.

Clocks
------

core_clk and axi_clk enter on the west edge and get trees of their own,
which share no path. Paths between the two clocks are ordinary 851 ps paths,
so axi_clk's insertion delay is matched to core_clk's within 20 ps at the
slow and fast corners, measured by ``scripts/clock_insertion``. Every
decoder's clock passes its own clock gate beside the band, and the macros'
clock pins hang on the register tree of their decoder.

Timing budget
-------------

The ACS loop is the longest path inside a decoder: clock to Q, the window
start gate, an 8-bit add, the modulo compare, the select decode and the 4:1
choice. Synthesis put it at about 650 ps at the slow corner, against
851 ps less 25 ps of uncertainty and the 5% derates. The input registers
stand within a few microns of the equalizer pins and the output registers of
the PCS pins, since 340 ps and 425 ps of the two budgets are spent outside.
