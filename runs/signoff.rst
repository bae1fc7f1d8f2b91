Sign-off of both outlines
=========================

Both routed layouts were signed off with the committed configuration,
``signoff run signoff/liskeard_vd.toml --record`` for base and the same with
``-D variant=revised``, on layouts that make built from the tree of commit
8f7161a (RTL frozen at ff2db60; the revised layout from the base's closed
netlist, ``runs/relayout.rst``). Each run wrote its figures to
``runs/signoff.csv``. The verdict lines were::

    SIGNOFF PASS liskeard_vd-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS liskeard_vd-revised: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The checks that decided the layout work read, for base::

    slack    setup/func/SS  0.017798 ns (at least 0), g_column[7].u_decoder.reslice.pair_subset[2]$_DFF_P_/QN
                            to g_column[7].u_decoder.reslice.assembly[6]$_DFFE_PP_/D
    slack    hold/func/FF   0.016578 ns (at least 0), g_column[4].u_decoder.words_ready[2]$_DFF_P_/QN
                            to g_column[4].u_decoder.acs_no_acquisition$_DFFE_PP_/SI
    clocks   slew/func/TT   26.037 ps (at most 60); 0 of 9709 pins over
    clocks   port_skew/func/SS/core_clk  0.0079098 ns (at most 0.04255); 0 of 102 port registers over
    ir       drop/VDD       1.983 % (at most 3), 13.9 mV at g_column[7].u_decoder.reverse.regfile
    ir       drop/VSS       2.0936 % (at most 3), 14.7 mV at g_column[6].u_decoder.reverse.regfile
    routing  rules          0 violations
    drc      gds/cells      0 cells differ between the GDS and the database
    lvs      opens          0 of 65530 nets open
    goals    die_area_um2   23328 (at most 23328)
    mutants  all            93.333 % (at least 85), 28 of 30 caught
    coverage lines          98.543 % (at least 90), 744 of 755 covered

and for revised::

    slack    setup/func/SS  0.032898 ns (at least 0)
    slack    hold/func/FF   0.011907 ns (at least 0), g_column[2].u_decoder.acs.decision[13]$_DFF_P_/QN
                            to g_column[2].u_decoder.survivors.regfile/wdata_in[29]
    clocks   port_skew/func/SS/core_clk  0.0096268 ns (at most 0.04255)
    ir       drop/VDD       2.0273 % (at most 3)
    ir       drop/VSS       1.9793 % (at most 3)
    lvs      opens          0 of 61996 nets open
    frozen   logic          0 changes
    frozen   pin_order      0 changes
    goals    die_area_um2   21254 (at most 21254)

The first passing runs, on the tree of commit fe1737a, had given the same
base figures and, for the revised layout then built from the synthesized
netlist, setup +25.4 ps and hold +9.4 ps.

How it got there
----------------

The first whole runs on the 216 um outlines (``runs/supply_grid.rst``)
failed four checks. structure listed 28 AXI input bits that drive nothing
(address bits [1:0] and write data above bit 7), which the configuration now
allows with that reason. crossings failed on an entry for the reset pins in
shift mode, a mode that the check does not search, and the entry was
removed. ir failed at 8.9% and 9.2% of drop, and the grid was redrawn.
record waited for these runs.

========= ============ ============ ============ ============
outline   first run    setup slack  hold slack   static drop
========= ============ ============ ============ ============
base      FAIL (4)     +48.7 ps     +1.7 ps      9.22%
base      PASS         +17.8 ps     +16.6 ps     2.09%
revised   FAIL (4)     +22.4 ps     +4.3 ps      7.82%
revised   PASS         +25.4 ps     +9.4 ps      2.03%
========= ============ ============ ============ ============

Not judged by these runs: antenna rules (the kit has none), current density
(no limit in the kit), glitch power, and the register files' insides, whose
timing and power views are typical only. The DRC deck ran on a sample of 49
of the die's 242 windows, as sign-off draws them.
