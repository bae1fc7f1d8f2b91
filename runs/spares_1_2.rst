Release 1.2: a spare-cell pool for metal-only changes
=====================================================

Release 1.2 adds a pool of 576 spare cells to the routed 1.1 layouts of
both outlines, so that a later fix can be made by changing metal and vias
alone. It is a placement ECO on the 1.1 databases: the function, the 1.1
cells and their wires stay as they were. The pool's design is in
``doc/floorplan.rst`` ("Spare cells"), the way to use it in
``doc/integration.rst`` ("Metal-only changes").

All figures below come from one build of the tree of commit 4dfceb8: the 1.0
layouts from the derived 1.0 RTL, the 1.1 ECO, the spare stage
(``make spares``), and whole sign-off runs with ``--record``. The 1.1
figures of the before-and-after table come from ``--only slack,power,ir``
runs of ``signoff/eco_1_1.toml`` on the same build's 1.1 layouts.

The pool
--------

Each of the 32 clusters holds 18 cells (``eco/1_2/pool.txt``), and both
outlines hold the same 576 names and masters.

=========== ===================== ============ ======
function    cell                  per cluster  total
=========== ===================== ============ ======
inverter    INVx2_ASAP7_75t_R     2            64
buffer      BUFx2_ASAP7_75t_R     1            32
nand2       NAND2x1_ASAP7_75t_R   2            64
nor2        NOR2x1_ASAP7_75t_R    2            64
aoi21       AOI21x1_ASAP7_75t_R   1            32
oai21       OAI21x1_ASAP7_75t_R   1            32
aoi22       AOI22x1_ASAP7_75t_R   1            32
oai22       OAI22x1_ASAP7_75t_R   1            32
xor2        XOR2x1_ASAP7_75t_R    1            32
xnor2       XNOR2x1_ASAP7_75t_R   1            32
ao22        AO22x1_ASAP7_75t_R    1            32
flop        SDFHx1_ASAP7_75t_R    2            64
tiehi       TIEHIx1_ASAP7_75t_R   1            32
tielo       TIELOx1_ASAP7_75t_R   1            32
=========== ===================== ============ ======

The spare stage (``eco/1_2/spares.tcl``) found four macro spines, eight
logic columns of 18.4 um and the macros' top at 79.68 um in both outlines,
and put three clusters in each column and eight along the band. The
picture marks every spare of the base outline in red over the routed
layout, with the register files in black.

.. image:: spares_1_2_base.png

The first placement took the fill nearest each cluster's place, and the
comparison of the two DEFs (``eco/1_2/compare_wires.py``, run by hand on that
trial) found 59 routed 1.1 nets changed: the
router had moved their M2 and M3 segments, each within 1.5 um of a spare,
to reach the new cells' pins. The stage now reads the routed 1.1 DEF first
(``eco/1_2/routed_rows.py``) and gives a spare only fill that no M2 wire
and no V1 or V2 via crosses within 90 nm. With that, no 1.1 net changed on
either outline.

::

    base     spares: 576 spare cells placed, 628 fill cells taken out under them
    base     compare_wires: 65506 nets of the start, 0 changed, 0 removed, 32 added (32 named spare_* or listed)
    revised  spares: 576 spare cells placed, 666 fill cells taken out under them
    revised  compare_wires: 61974 nets of the start, 0 changed, 0 removed, 32 added (32 named spare_* or listed)

Reach
-----

``eco/1_2/reach.py`` measures, for each function, the largest Manhattan
distance from any placed cell of the design to the nearest spare of that
function, centre to centre. The target is 30 um (``doc/floorplan.rst``).

=========== ========= =========
function    base um   revised um
=========== ========= =========
inverter    26.6      23.2
buffer      29.3      23.8
nand2       26.2      23.6
nor2        27.8      23.9
aoi21       27.7      23.9
oai21       29.2      25.2
aoi22       27.0      23.7
oai22       29.1      25.2
xor2        27.7      23.8
xnor2       28.8      25.7
ao22        28.2      23.8
flop        29.0      21.9
tiehi       29.2      24.6
tielo       29.1      25.2
=========== ========= =========

The base outline's farthest cells stand at the band's north edge, between
two band clusters, and above the spines at the band's south edge. The
revised band is 9.6 um lower, so its reach is shorter. The mean distance is
10 to 11 um on both.

Sign-off
--------

Both 1.2 layouts gave SIGNOFF PASS in whole runs with ``--record``
(``runs/signoff.csv``, names liskeard_vd-spares_1_2-base and
liskeard_vd-spares_1_2-revised), with 29 checks passing and the goals on
cells_moved, cells_resized and cells_removed at 0. The frozen check held
logic, placement, clock tree, pins and outline to each outline's 1.1
layout, with ``spare_*`` under except::

    PASS  frozen       6 of 6 items passed
            note: logic: frozen.except allows 64 changes
            note: clock_tree: frozen.except allows 64 changes

The 64 excepted changes are the spare flops, which are new registers and
new clock pins (tied, so no clock reaches them). Sign-off's cells_added
figure is 544, 32 fewer than the pool's 576, although its dump of the
layout lists all 576; which 32 the figure leaves out was not looked into.
Its 32 rerouted nets are the tie nets. The revised run held the revised logic and pin order to the base's
1.2 layout with no change, and its placement against its own 1.1 layout was
judged by ``signoff/spares_1_2_revised_placement.toml``, run with ``--only
lock,design,bench,placement,frozen,goals``.

Before and after, from sign-off (utilization from the flow's own figures):

=================================== ================ ================ ================ ================
figure                              base 1.1         base 1.2         revised 1.1      revised 1.2
=================================== ================ ================ ================ ================
setup slack, func, SS               +17.797 ps       +17.790 ps       +32.898 ps       +32.781 ps
hold slack, func, FF                +12.281 ps       +12.281 ps       +11.903 ps       +11.925 ps
static IR drop, worse rail          2.092% (VSS)     2.092% (VSS)     2.025% (VDD)     2.025% (VDD)
leakage, TT                         3.146011 mW      3.146080 mW      3.144166 mW      3.144235 mW
workload power, TT                  226.2274 mW      226.2286 mW      224.8510 mW      224.8524 mW
utilization, flow                   60.6%            60.9%            65.4%            65.8%
=================================== ================ ================ ================ ================

The worst setup path of the base is the same before and after, from
``g_column[7].u_decoder.reslice.pair_subset[2]`` to
``g_column[7].u_decoder.reslice.assembly[6]``, and so is the worst hold
path, the scan path from ``u_merge.pcs_symbol[1]`` to
``g_column[4].u_decoder.unread[31]``. On the revised outline the worst
setup path runs from ``g_column[5].u_decoder.reslice.pair_metric_b[2]`` to
``g_column[5].u_decoder.reslice.assembly[5]`` and the worst hold path from
``g_column[2].u_decoder.acs.decision[13]`` to a data input of decoder 2's
survivor file, before and after. The worst drop stands at the reverse
files of decoders 6 and 7 on both outlines, at the same place and value.

The spares switch nothing, so the figures that move come from the tie
nets' new wires, whose coupling to neighbouring wires adds extracted
capacitance. The revised worst setup path passes within 1.1 um of cluster
d5r1 and lost 0.117 ps; the base's lost 0.007 ps, and the revised worst
hold path gained 0.022 ps. Switching and clock power rose by 1.1 and
0.5 uW on the base and by 1.3 uW in all on the revised outline, and the
576 idle cells add 0.07 uW of leakage at TT, under 0.01% of either
figure.

Own checks
----------

On both 1.2 layouts the routed-layout gate, the floorplan and scan check,
utilization, clock insertion, the SLVT share, the pin comparison, the scan
shift through all eight chains, the four-state run after reset and the
equivalence of each layout's netlist with the RTL pass (``make checks``).
The gate's new spare item reads::

    base flow_gate: unloaded PASS 62346 cells each drive a pin or port, 544 unused spares aside; 201 multi-output cells leave an output unused
    base flow_gate: spares PASS 544 unused spares, every input tied by a tie cell of the pool

and ``make spares-gate-fails`` shows the gate failing on an unloaded buffer
outside the pool and on a spare flop whose data input was taken off its
tie::

    flow_gate: unloaded FAIL 1 of 62347 cells drive nothing: damage_unloaded_buffer (BUFx2_ASAP7_75t_R)
    flow_gate: spares FAIL 1 inputs of unused spares are not tied by the pool: spare_b0_flop_0/D

``make spares-checks-fail`` shows the pool's own checks failing on bad
input: the reach against a target of 20 um, the wire comparison of the
rehearsal's DEF without its list of touched nets (``changed _000062_``), and
the metal-only stage on an edit that puts a logic pin on a net without a
cut.

The floorplan bound on the routed layout's utilization (within 1 point of
the outline's 60% and 66%) still holds at 60.9% and 65.8%.

The rehearsal
-------------

``eco/1_2/rehearsal.txt`` puts a buffer made of two spare inverters of
cluster b2 between bit 23 of the register port's read capture (net
``_000062_``) and one of its loads (``_057606_/A``), on a scratch copy of
the 1.2 base database. ``eco/metal_eco.tcl`` released the two inverters'
inputs from the tie, cut the load pin, made the two connections and routed
the four touched nets (``_000062_``, two new nets and the cluster's tie
net) with 0 router violations in 14 s. Every other net of the DEF stayed as
it was. Then:

- sign-off's frozen check with keep = ["base_layers"] against the 1.2 base
  DEF passed (``make rehearsal``, 197 s)::

      PASS  frozen       1 of 1 items passed, 197 s

- the rehearsal layout's netlist was proved equal to the RTL (``make
  rehearsal-equivalence``, EQUIVALENT, exit 0);
- the same frozen check failed on a copy with one cell moved by a site and
  on a copy with one buffer added (``make rehearsal-fails``)::

      fail base_layers: 2 changes: _053357_ (INVx1_ASAP7_75t_R gone from 32.724 89.37 MX), _053357_ (INVx1_ASAP7_75t_R new at 32.778 89.37 MX)
      fail base_layers: 1 changes: damage_added_buffer (BUFx2_ASAP7_75t_R new at 67.608 92.88 R0)

The rehearsal was not signed off as a whole and is not released.

Run times
---------

================================== =========================
step                               time
================================== =========================
routed spans from the 1.1 DEF      15 s an outline
spare stage, placement to DEF      about 20 s an outline
reach                              3 s an outline
metal-only stage (rehearsal)       14 s
frozen base_layers check           197 to 212 s a run
whole sign-off run                 about 20 minutes an outline
================================== =========================

Not checked
-----------

No change that uses a spare flop was rehearsed, so the clock-leaf figures
of ``clusters.txt`` are the stage's own estimate from the flow's timing,
not a signed-off one. The rehearsal ran on the base outline only.
