Layouts on the 216 um outlines
==============================

The base (216.000 x 108.000 um) and revised (216.000 x 98.400 um) outlines
were laid out from the netlist of the committed RTL at DECODERS = 8 (49,831
synthesized cells, 9,709 registers). Both closed timing and routing and land
on their utilization targets.

Router faults at the ring memories
----------------------------------

The first runs on these outlines left hundreds of router violations, all
on M4 at the pins of some 128x64 ring memories::

    [WARNING DRT-9910] 582 violations are left after 5 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed at the places
    above (obstructions, straps, pins), or give the pins there room.

The 128x64 register file draws its M4 supply stripes 48 nm from its pin
edge, where the 64x64 file leaves 96 nm. Where an M5 track crosses such a
pin within 12 nm of its outer edge, the router enters the pin by a via on
that track and leaves spacing faults and shorts against the stripe ends.
The spines had simply landed at such places in the new outlines, on
decoders 0 and 3 first. Keeping the spines off the M5 supply straps, the
first guess, moved the faults to decoders 0 to 3 (1,366). The M5 track rule
fits every ring memory of the three layouts, and the macro stage now moves
each spine by whole sites until the ring pins have no M5 track within
12 nm of their outer edge (``pin_track_clearance``). On these outlines no
spine moved by more than one site (0.054 um).

Rerouting the nets at the markers in the ECO stage does not cure these
faults. On the faulty revised layout it left 1,387 of 1,352.

================== ===================== =============== ===============
run                ring spines           base router DRC revised DRC
================== ===================== =============== ===============
first 216 um run   column centres        582             594
strap clearance    off the M5 straps     1,366           not run
pin track rule     M5 tracks off the pin 0               0
================== ===================== =============== ===============

Results
-------

Setup is at the slow corner and hold at the fast one, on extracted
parasitics from detailed routing on. Global routing used 17.7% of the
tracks in the base layout, with the tightest gcell at 93%.

========== ========== ========= ====== ========== ========= ====== ========
stage      base setup base hold util.  rev. setup rev. hold util.  overflow
========== ========== ========= ====== ========== ========= ====== ========
4_place    +12.1 ps   -3.4 ps   57.1%  +16.7 ps   -1.6 ps   62.9%
5_cts      -2.2 ps    +15.0 ps  59.8%  -0.3 ps    +15.0 ps  65.4%
6_groute   +18.4 ps   +15.0 ps  60.1%  +10.1 ps   +15.0 ps  65.9%  0 and 0
9_eco      +38.9 ps   +3.4 ps   60.1%  +15.6 ps   +4.4 ps   65.9%  0 DRC
========== ========== ========= ====== ========== ========= ====== ========

The routed layouts hold 8,676 um2 (base) and 8,600 um2 (revised) of
standard cells besides 4,937 um2 of macros::

    utilization: 60.1%, target 60% within 1.0 points
    utilization: 65.9%, target 66% within 1.0 points

The clock insertion of axi_clk stays within 6.5 ps of core_clk's at both
corners in both layouts, and the pins of the two outlines match to 1 nm.

Sign-off of these layouts failed only on static drop (8.9% on base),
which the denser supply grid of ``runs/supply_grid.rst`` cured.
