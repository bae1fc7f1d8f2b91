First full pass, 234 x 117 um
=============================

The first pass took the netlist of DECODERS = 8 (49,749 synthesized cells,
9,699 registers, 24 register-file macros) through every flow stage on a
trial outline of 234.000 x 117.000 um, and on a revised trial outline of
234.000 x 106.056 um (a south strip of 57 steps of 0.192 um). Its purpose
was to measure the routed area from which the final outlines are sized
(``doc/floorplan.rst``, section Outline).

Both layouts closed. Setup held at the slow corner after the tree, global
route and detailed route, hold held at every corner, and the router left no
violation. Sign-off of the base layout, run on the placement, grid, macros,
electrical, slack, routing and clocks groups, passed each of them::

    PASS  slack        36 of 36 items passed, 251 s
    PASS  routing      6 of 6 items passed, 369 s
    PASS  clocks       16 of 16 items passed, 616 s
    figures: die_area_um2=27378 core_area_um2=26602 cell_area_um2=8541 wire_length_um=2.8595e+05
             period_ns=0.851 setup_slack_ns=0.025543 hold_slack_ns=0.008673

The routed layout held 8,665 um2 of standard cells (taps, clock tree and
repair buffers included, fill and decap excluded; sign-off counts 8,541
without the taps) and 4,937 um2 of macros, 13,602 um2 in all. That is
51.1% of the base core and 56.2% of the revised core, 9 to 10 points under
the planned 60% and 66%, because the netlist is 35% smaller than the plan's
77,000 cells. The final outlines are sized from this area.

=========== ============ ========== ========= ======= ====== ============
outline     stage        setup WNS  hold WNS  cells   util.  router DRC
=========== ============ ========== ========= ======= ====== ============
234 x 117   4_place      +24.0 ps   -1.9 ps   57,837  48.8%
234 x 117   5_cts        -13.6 ps   +15.0 ps  63,929  51.0%
234 x 117   6_groute     +11.5 ps   +15.0 ps  64,194  51.1%  overflow 0
234 x 117   9_eco        +18.5 ps   +8.8 ps   64,194  51.1%  0
234 x 106   9_eco        +23.9 ps   +11.5 ps  63,078  56.2%  0
=========== ============ ========== ========= ======= ====== ============

The decks failed on the base GDS. drc and lvs both stopped at the
comparison of cells::

    fail gds/cells: 2 cells differ between the GDS and the database: axi_clk_delay_07552
    (BUFx2_ASAP7_75t_SL) is not at its place in the GDS, only the GDS has a BUFx2_ASAP7_75t_R
    at 2.808 115.020 um

The ECO stage had swapped that clock delay buffer to another threshold
flavor after the GDS had been streamed, and the flow, which judged its
stages by file dates, did not stream it again. The flow now redoes each
stage when the content of its inputs changes, and streams the GDS from the
DEF that the ECO stage writes together with the final database. The other
sign-off groups (function, power, IR drop, timing constraints) were not run
in this pass.
