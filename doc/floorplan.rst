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

Spare cells
-----------

From release 1.2 both layouts carry a pool of 576 spare cells, so that a
late logic fix can be made by changing metal and vias alone. The pool is
placed into the fill of the routed 1.1 layouts and its cells drive nothing
until a change connects them. Cluster contents and counts are set in
``eco/1_2/pool.txt``, and ``eco/1_2/spares.tcl`` places them.

A cluster holds what a small fix in this design needs: gates to invert,
buffer, gate or decode a signal in the register port's read and write
decode, the distributor's window control, the merge's return order and the
decoder's block and traceback control, a 2:1 choice for a read or select
mux, an XOR pair for a compare or a parity bit, and two flops for a pipeline
stage or a sticky status bit.

=========== ===================== ======= ======================================
function    cell                  count   use
=========== ===================== ======= ======================================
inverter    INVx2_ASAP7_75t_R     2       polarity, a buffer from two
buffer      BUFx2_ASAP7_75t_R     1       a long net or a hold delay
nand2       NAND2x1_ASAP7_75t_R   2       enables, decodes
nor2        NOR2x1_ASAP7_75t_R    2       enables, decodes
aoi21       AOI21x1_ASAP7_75t_R   1       a gated set or clear term
oai21       OAI21x1_ASAP7_75t_R   1       a gated set or clear term
aoi22       AOI22x1_ASAP7_75t_R   1       a 2:1 choice with an inverter
oai22       OAI22x1_ASAP7_75t_R   1       a 2:1 choice with an inverter
xor2        XOR2x1_ASAP7_75t_R    1       a compare or a parity bit
xnor2       XNOR2x1_ASAP7_75t_R   1       a compare
ao22        AO22x1_ASAP7_75t_R    1       a 2:1 mux with the select's inverter
flop        SDFHx1_ASAP7_75t_R    2       a stage or a status bit
tiehi       TIEHIx1_ASAP7_75t_R   1       a constant one for a change
tielo       TIELOx1_ASAP7_75t_R   1       holds every input of the cluster
=========== ===================== ======= ======================================

Every cell is RVT, the flavor of most of the design's logic, because a
metal-only change cannot change a cell's threshold. Sizes follow the
synthesis don't-use list, which bars the xp sizes, and the kit has no 2:1
mux cell, so AO22 with the cluster's inverter stands in for one. The flop
is the design's own scan flop.

Each cluster's tie-low cell holds all 41 inputs of its cluster, the flops'
clock, data, scan-in and scan-enable pins included. Outputs are left open.
A flop's clock is tied rather than hung on the tree, so the tree, its skew
and its power stay as signed off and the spare flops are outside the scan
chains. A change that uses a flop moves its clock pin onto the nearest leaf
net of the clock it needs, and the flop then sees that leaf's arrival. The
spare stage lists, for every cluster and clock, the nearest leaf net and
the offset of its registers' slow-corner arrival from the clock's mean, in
``build/spares/VARIANT/clusters.txt``. A core_clk leaf lies within 7.3 um
of every cluster, and the offsets of those nearest leaves range from -6.9
to +9.8 ps over both outlines, well inside the 30 ps skew that the tree is
built to. axi_clk clocks only the 107 register-port flops in the west of
the band, so an axi_clk leaf lies within 15 um of clusters b0 to b2 only,
and a change in the register port takes its flops from those. A used flop stays outside the chains
unless the change also stitches it, which the floorplan and scan check
reports.

Places follow the floorplan. The four macro spines split the area below
the band into eight logic columns of 18.4 um, one for each decoder, and each
column gets three clusters spread evenly from the core's south edge to the
macros' top (79.68 um). The band above gets eight clusters spread evenly
along its width. That gives 32 clusters, about 0.9% of the 65,746 cells of
the 1.1 base layout. Names are ``spare_CLUSTER_FUNCTION_N``, with clusters
``b0`` to ``b7`` in the band and ``dCrR`` for column C and row R counted
from the north. Both outlines hold the same names and masters, each placed
to its own layout.

A spare takes the spot nearest its cluster's place in a run of fill, largest
cells first, and only where no routed M2 wire and no V1 or V2 via lies
within 90 nm of it. Its pins can then be reached without moving a routed
net. Only the fill under the new cells is taken out, and they are
legalized with every other cell fixed.

The reach target is 30 um, measured centre to centre in Manhattan distance
from any placed cell to the nearest spare of each function. A change that
uses the farthest spare adds up to twice that in wire, out and back. At the
slow corner, 60 um of signal wire (32.3 ohm and 0.173 fF a micron in the
kit's routing estimate) driven by an x2 inverter or buffer (about 3.2 kohm,
from the slope of its Liberty table) adds about 33 ps of load delay and
10 ps of wire delay, 43 ps or 5% of the core_clk period. The measured
reach is 29.3 um on the base outline and 25.7 um on the revised one
(``runs/spares_1_2.rst``).

The pool adds 75.6 um2 of cells, 0.33 point of utilization on the base
outline and 0.37 point on the revised one.

Timing budget
-------------

The ACS loop is the longest path inside a decoder: clock to Q, the window
start gate, an 8-bit add, the modulo compare, the select decode and the 4:1
choice. Synthesis put it at about 650 ps at the slow corner, against
851 ps less 25 ps of uncertainty and the 5% derates. The input registers
stand within a few microns of the equalizer pins and the output registers of
the PCS pins, since 340 ps and 425 ps of the two budgets are spent outside.
