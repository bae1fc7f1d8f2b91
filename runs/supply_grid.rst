Static drop and the supply grid
===============================

The first sign-off of both 216 um layouts failed only the static drop of
the layout checks (drc, lvs, routing, slack and power passed)::

    FAIL  ir           0 of 2 items passed, 962 s
            fail drop/VDD: 8.9171 % (at most 3), 62.4 mV at g_column[7].u_decoder.survivors.regfile
            fail drop/VSS: 9.2156 % (at most 3), 64.5 mV at g_column[1].u_decoder.reverse.regfile

Sign-off put the workload's power at 226.66 mW, of which 193.4 mW are the
24 register files. Each file's Liberty gives 6.3 mW from the internal
energy of its two clock pins, and sign-off adds the specified 2.5, 1.5 or
0.8 mW on top, where the floorplan's budget took 38.4 mW for all of them.
The block draws about 9.7 W/mm2, so the grid of the first pass, sized for
a fraction of that, dropped 9%.

Sign-off's own drop script was run again on the routed base layout with
the grid redrawn by the grid stage, and with single layers made ideal, to
find where the drop arises:

=============================================== ===========
grid                                            VDD drop
=============================================== ===========
first pass (M5, M6 every 5.4 um, M7 every 10.8,  8.92%
M8 and M9 1.6 um wide every 25 um)
same, M8, M9 and V8 ideal                       6.02%
same, M7 and V7 ideal                           5.79%
same, M5, M6, V5 and V6 ideal                   3.09%
same, M4 and V4 ideal                           7.26%
M5 to M7 twice as dense, M8 and M9 every 12.5   3.05%
M5 to M7 twice as dense, M8 and M9 2 um wide    1.98%
every 6.25 um
as above, M5 straps 0.216 um wide               1.54%
=============================================== ===========

The flow now draws the M5 and M6 straps every 2.7 um, M7 every 5.4 um and
M8 and M9 pairs of 2 um straps every 6.25 um, still under every bump.
M8 and M9 carry no signal, and the M5 to M7 straps take a quarter to a
third of those layers' tracks, which routing used only 11 to 23% of.

Both outlines were laid out again with the new grid. The denser straps
cost setup after the tree (base -35.1 ps, revised -5.0 ps before repair),
but both layouts met setup from detailed routing on, and routed with no
violation. The base layout closed with 1.9 ps of hold on extracted
parasitics, under the 3.4 ps whose sign-off figure had been 1.7 ps. The ECO
stage therefore repairs hold whenever the extracted slack is under 5 ps. It
added 1,020 hold buffers there and rerouted them cleanly.

========== ============ =========== =========== ===========
layout     setup WNS    hold WNS    utilization router DRC
========== ============ =========== =========== ===========
base, old  +38.9 ps     +3.4 ps     60.1%       0
base, new  +7.4 ps      +17.0 ps    60.6%       0
rev., old  +15.6 ps     +4.4 ps     65.9%       0
rev., new  +16.3 ps     +9.5 ps     66.1%       0
========== ============ =========== =========== ===========

Sign-off of both new layouts passed the drop, routing, decks and timing,
at 227.5 mW (base) and 226.6 mW (revised)::

    base    drop/VDD pass 1.983 % (at most 3), 13.9 mV at g_column[7].u_decoder.reverse.regfile
    base    drop/VSS pass 2.0936 % (at most 3), 14.7 mV at g_column[6].u_decoder.reverse.regfile
    base    figures: ... setup_slack_ns=0.017798 hold_slack_ns=0.016578
    revised drop/VDD pass 2.0274 % (at most 3), 14.2 mV at g_column[6].u_decoder.reverse.regfile
    revised drop/VSS pass 1.979 % (at most 3), 13.9 mV at g_column[7].u_decoder.reverse.regfile
    revised figures: ... setup_slack_ns=0.025406 hold_slack_ns=0.009408

Current density was not judged, since the kit gives no limit for it.
