Revised outline from the base's closed netlist
==============================================

The requirements freeze the closed netlist and let the revised layout redo
only placement, the clock tree and routing, with sizing and buffering. Until
this run the revised flow started again from the synthesized netlist and
stitched its own scan chains, so its chains differed from the base's, and
the two layouts were equal only through the RTL in the functional mode.

The revised floorplan stage now reads the netlist that the base's ECO stage
writes (``build/flow/base/final.v``). It takes out the 72,549 tap, fill and
decap cells, the 9,040 buffers (clock tree, port, scan port, repair, hold
and the clock roots' delay buffers) and 1,640 inverters of pairs that the
base layout added, and keeps one buffer between the two output ports
s_axi_awready and s_axi_wready, which carry the same signal. The chains, the
scan flops and the clock gates' test enables stay as the base stitched them.

First attempt
-------------

The first revised layout from the closed netlist routed cleanly, but
sign-off's frozen check, with ``keep = ["logic", "pin_order"]`` against the
base's final DEF, failed::

    FAIL  frozen       1 of 2 items passed, 255 s
            fail logic: 1557 changes: g_column[0].u_decoder.acs.decision[2] (its logic differs
            from remap5420.Y on), ...

The placement stage's setup repair had rebuilt 253 cones of logic (the
router reports them as it does so), and the frozen check allows only sizes,
buffers, inverter pairs, cloned gates and swaps of like pins. Every stage
that repairs now sources, for a closed netlist, the router's setting that
keeps the logic (``tools/keep_logic.tcl``), so that repair sizes and buffers
only. The base layout is unchanged by it.

Figures
-------

Flow figures are the ECO stage's, on extracted parasitics: setup at the
slow corner, hold at the fast one. Cells exclude fill, decap and taps; the
earlier run's count was not kept.

=============================== ========= ======== ========= ===== ====== ======= ===========
revised layout                  setup ps  hold ps  overflow  DRC   cells  util.   frozen
=============================== ========= ======== ========= ===== ====== ======= ===========
from the synthesized netlist    +16.3     +9.5     2         0     --     66.1%   not run
(supply_grid, commit fe1737a)
closed netlist, logic free      +8.4      +12.2    0         0     63,848 66.0%   FAIL, 1,557
closed netlist, logic kept      +27.2     +12.7    0         0     62,018 65.5%   PASS
=============================== ========= ======== ========= ===== ====== ======= ===========

Against the base's final layout, the frozen check counted 6,170 cells
added, 9,704 removed, 7,000 resized and 51,906 moved, and 68,974 nets
rerouted, in the run with the logic kept.

Cells that drive nothing
------------------------

The base layout kept repair buffers whose outputs reached no pin. The ECO
stage now removes every cell whose outputs all drive nothing, repeatedly,
and routes the nets into them again. On the base it removed eight BUFx2
repair buffers and then the TIELO cell that had fed only them::

    eco: 8 cells drive nothing
    eco: _093431_ (BUFx2_ASAP7_75t_L) drives nothing and is removed
    ...
    eco: _093428_ (TIELOx1_ASAP7_75t_L) drives nothing and is removed
    eco: 9 cells removed

The revised layout had none. The routed-layout gate now fails on such a
cell (a damaged copy with one added buffer fails it). Multi-output cells
with one output unused, such as a full adder whose carry is not read, are
normal: the gate counts them (201 on each outline) and lets them pass.

Sign-off
--------

Both outlines were then built by make from commit 8f7161a's tree and signed
off in whole runs with ``--record``. The verdict lines were::

    SIGNOFF PASS liskeard_vd-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS liskeard_vd-revised: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with, for the revised outline::

    slack    setup/func/SS   0.032898 ns (at least 0), g_column[5].u_decoder.reslice.pair_metric_b[2]$_DFF_P_/QN
                             to g_column[5].u_decoder.reslice.assembly[5]$_DFFE_PP_/D
    slack    hold/func/FF    0.011907 ns (at least 0), g_column[2].u_decoder.acs.decision[13]$_DFF_P_/QN
                             to g_column[2].u_decoder.survivors.regfile/wdata_in[29]
    ir       drop/VDD        2.0273 % (at most 3), 14.2 mV at g_column[6].u_decoder.reverse.regfile
    ir       drop/VSS        1.9793 % (at most 3), 13.9 mV at g_column[7].u_decoder.reverse.regfile
    frozen   logic           0 changes
    frozen   pin_order       0 changes
    goals    die_area_um2    21254 (at most 21254)

========================== ============ ============ ========== ===========
revised, sign-off          setup slack  hold slack   drop       cell area
========================== ============ ============ ========== ===========
from the synthesized       +25.4 ps     +9.4 ps      2.03%      8,543 um2
netlist (fe1737a)
from the closed netlist    +32.9 ps     +11.9 ps     2.03%      8,411 um2
========================== ============ ============ ========== ===========

The base layout is the one signed off before, less the eight unloaded
repair buffers and the tie cell that fed them, which the ECO stage now
removes; its slack and drop figures did not move. The scan shift
simulation of the revised netlist, run against the base's chain table, and
the pin comparison of the two outlines are in the project's own checks.
