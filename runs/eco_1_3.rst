Release 1.3: MARGIN_CLEAR and REVISION by metal alone
======================================================

Release 1.3 adds CONTROL[1] MARGIN_CLEAR, which clears every decoder's
MARGIN in one core cycle, and ID[23:16] REVISION, which reads 0x13
(``doc/interface.rst``, "Changes from release 1.2"). It is built from 19
spare cells of the 1.2 pool and new metal on the routed 1.2 databases of
both outlines. No cell, place, orientation or fill cell changed.

All figures below come from one build of the working tree that became
commit 56120ed: the 1.2 layouts as make rebuilds them, the edit list
applied by the released metal-only stage (``make eco13``), and whole
sign-off runs with ``--record``. The 1.2 figures of the before-and-after
tables come from the recorded 1.2 runs of that layout
(liskeard_vd-spares_1_2-base and -revised in ``runs/signoff.csv``).

The change
----------

The register port already turns a write to MARGIN into a MARGIN command of
one core cycle: ``command_valid`` is set at the write's WRITE_TAKE state,
``command`` and ``command_mask`` are loaded on axi_clk, and the core side
cuts the command to the first core cycle and drives ``margin_clear`` with
the mask. A write to CONTROL already loads ``command`` with MARGIN, since
CONTROL is neither a status, inject nor count address, and the mask with
decoder 0 selected. Release 1.3 reuses that path, so it needs no register:

- ``command_valid`` is also set by a CONTROL write with bit 1 set
  (``hit_control & write_data[1]``), and
- the mask loads ``decoder_selected | {8{hit_control}}``, which selects
  every decoder at CONTROL's address.

All eight bits of ``margin_clear`` therefore come from one register load
and rise in one core cycle, and a step in that cycle wins for its decoder
as it does over a MARGIN write. For REVISION, read-data bits 16, 17 and 20
load 1 at the READ_CAPTURE state of an ID read. The RTL states the change
in these terms (``eco/1_3/rtl.patch``), so that each layout's netlist can
be proved equal to it.

The edits
---------

``eco/1_3/edits.txt`` holds 139 edits: 40 spare inputs released from their
tie, 20 logic pins cut, and 79 connections. The same edits apply to both
outlines by name.

=============================== ============================================== ==========================
function                        built as                                       spares
=============================== ============================================== ==========================
command request: hit_core or    the AO32 of ``command_valid`` takes it in      b1 nand2_0, nand2_1
(hit_control and write_data[1]) place of hit_core; two NANDs with the
                                inverted hit_core of the decode
mask bit k: decoder_selected[k] the load term of mask bits 1 to 7 takes it     b1 xor2_0 (1), xnor2_0
or hit_control                  on both of its inputs; the two terms are       (2), nor2_0 (inverted
                                never both set, so XOR and XNOR serve as OR    select), buffer_0; d1r0
                                                                               xor2_0 (3), ao22_0 (4),
                                                                               nor2_0 and inverter_0
                                                                               (5), nor2_1 and
                                                                               inverter_1 (6), nand2_0
                                                                               and xnor2_0 (7)
read_data[16], [17], [20]       the capture term of each AO32 takes            b1 aoi22_0 and
                                (read_capture and OKAY and hit_core) or        inverter_1 (16),
                                (OKAY and hit_id) on inputs A1 and A2          aoi21_0 and inverter_0
                                                                               (17), ao22_0 (20)
=============================== ============================================== ==========================

Mask bit 0 needs no edit, since decoder 0 is already selected at
CONTROL's address. Every driver whose pin was cut keeps other loads, so no
cell is left driving nothing.

Spares were taken from the clusters nearest the register port's logic.
Cluster b1, on the band at x = 41 um, is the nearest cluster to every
function on both outlines (8 to 19 um from the pins each function joins
on base, 7 to 24 um on revised, centre of the pins to the cluster), and
holds 11 of the 19. The other 8 are the mask bits 3 to 7 in cluster d1r0,
the next nearest for those pins (30 um on base, 17 to 19 um on revised),
once b1's cells were spent. The paths through the new nets have 400 ps or
more of setup slack, so distance and the cells' x1 and x2 drive were the
only concerns. The hit_control select reaches d1r0 through b1's BUFx2, so
that the AND3x1 of the address decode drives one load there instead of
seven.

Each rewired net, its driver, its length after routing and the worst
paths through it (``make eco13-nets``, ``new_nets.txt``; extraction and
timing as the flow does them, setup at the slow and hold at the fast
corner):

======================== ======= ===== ======= ======== ======= ========== ======== =======
net                      driver  loads base um setup ps hold ps revised um setup ps hold ps
======================== ======= ===== ======= ======== ======= ========== ======== =======
eco13_command_hit        NAND2x1 1     16.6    960.3    98.4    26.8       777.3    119.4
eco13_hit_control_d1r0   BUFx2   7     33.0    909.3    137.1   23.7       832.7    139.0
eco13_hit_control_d1r0_n NAND2x1 1     0.4     911.2    137.1   0.8        832.7    140.3
eco13_hit_control_n      NOR2x1  1     5.5     991.0    113.7   2.8        900.4    117.9
eco13_margin_clear_all_n NAND2x1 1     3.9     1011.3   98.4    4.1        906.7    124.8
eco13_mask_select_1      XOR2x1  1     14.8    1018.2   128.9   20.3       919.4    136.0
eco13_mask_select_2      XNOR2x1 2     15.2    991.0    109.0   16.9       900.4    106.5
eco13_mask_select_3      XOR2x1  2     27.1    927.0    132.2   27.9       839.2    124.4
eco13_mask_select_4      AO22x1  2     26.7    909.3    111.7   23.0       835.7    99.1
eco13_mask_select_5      INVx2   2     25.4    944.3    121.2   22.8       866.7    120.0
eco13_mask_select_5_n    NOR2x1  1     3.2     944.3    121.2   2.5        866.7    120.0
eco13_mask_select_6      INVx2   2     28.5    933.7    118.2   23.6       861.9    105.1
eco13_mask_select_6_n    NOR2x1  1     4.0     933.7    118.2   1.7        861.9    105.1
eco13_mask_select_7      XNOR2x1 2     26.9    911.2    132.5   23.1       832.7    120.4
eco13_read_value_16      INVx2   2     26.7    438.0    76.8    16.7       455.9    68.1
eco13_read_value_16_n    AOI22x1 1     4.8     438.0    76.8    2.0        455.9    68.1
eco13_read_value_17      INVx2   2     20.6    445.9    77.4    21.8       423.7    81.3
eco13_read_value_17_n    AOI21x1 1     1.0     445.9    77.4    2.5        423.7    81.3
eco13_read_value_20      AO22x1  2     22.3    428.6    79.6    23.4       450.5    71.2
_015540_                 INVx1   2     11.5    438.0    76.8    15.3       455.9    68.1
_015541_                 INVx1   2     11.5    445.9    77.4    14.9       423.7    81.3
_015544_                 INVx1   2     31.7    428.6    79.6    33.6       450.5    71.2
_023546_                 INVx1   5     23.1    1302.4   66.5    45.3       1234.1   88.9
_024593_                 NOR2x1  3     16.4    691.9    105.9   26.6       560.1    113.3
_024597_                 INVx1   4     1.2     691.9    118.8   1.4        560.1    116.5
_024615_                 AND3x1  7     26.5    909.3    102.7   27.9       832.7    106.0
_024617_                 AND2x2  26    40.2    691.9    125.1   63.6       560.1    108.7
_024620_                 AND3x1  10    23.7    965.9    104.9   44.9       874.2    119.2
_024630_                 AND2x2  3     45.1    1188.7   104.7   31.5       1171.7   105.8
_024631_                 AND3x1  3     43.0    1185.3   99.4    25.7       1181.2   92.6
_024632_                 AND3x1  3     55.7    1147.1   118.5   38.9       1145.7   105.6
_024634_                 AND3x1  4     54.5    1109.7   104.3   39.3       1122.0   86.4
_024635_                 AND2x2  3     56.1    1186.4   107.2   36.2       1192.2   104.2
_024636_                 AND3x1  3     53.5    1134.8   104.6   39.2       1150.1   93.1
_024637_                 AND3x1  3     54.0    1130.5   119.3   39.3       1142.6   103.0
======================== ======= ===== ======= ======== ======= ========== ======== =======

The tie nets of b1 and d1r0 were routed again as they lost pins.

The longest new net is 28.5 um (base) and 27.9 um (revised), each driven
by an x1 or x2 spare with one or two loads. The existing nets that took a
new load grew by up to 45 um, the decoder selects to d1r0 on base and the
read select ``_024617_`` (an AND2x2 with 26 loads) to 63.6 um on revised;
their drivers were sized by the flow for long nets, and sign-off's slew
and capacitance checks pass.

The stage
---------

The released metal-only stage of release 1.2 (``eco/metal_eco.tcl``)
applied the list to each routed 1.2 database, routed the 37 touched nets
(19 of them new, and the two clusters' tie nets) on M2 to M7 with 0 router
violations after its repair passes, in 18 s an outline. make then compared
every other net of each DEF with the 1.2 one (``wires.txt``)::

    base     compare_wires: 65538 nets of the start, 0 changed, 0 removed, 19 added (19 named spare_* or listed), 18 listed nets changed
    revised  compare_wires: 62006 nets of the start, 0 changed, 0 removed, 19 added (19 named spare_* or listed), 19 listed nets changed
    revised  repaired by the router: net963

On the revised outline the detailed router's repair of its first pass,
which ended with 3 violations beside the new connections to
``_080861_`` A1 and A2, moved one via and three short segments of
``net963``, the READ_CAPTURE select that enters the same cell on A3, by
0.07 um. That net is listed in ``eco/1_3/router_repairs.txt``; any other
changed net stops the stage. Eight threads and four gave the same result.
The router's own check found 0 violations on the touched nets. Sign-off's
DRC deck passed, but it runs on 49 of the die's 242 windows, which need
not hold the new wires, and the kit has no antenna rules (sign-off marks
its antenna check not applicable). No finding needed a fix.

The picture marks the used spares of the base outline in red and draws the
37 rerouted nets in blue over the routed layout, with the register files in
black (``make eco13-gds``; ``runs/eco_1_3_revised.png`` is the revised
outline's). The b1 cluster stands on the band above the register port at
the west end, and d1r0 below it, between the first two macro spines.

.. image:: eco_1_3_base.png

Spares and reach
----------------

The hand-off's spare list marks the 19 used spares ``used``. With them out
of the pool, the reach per function (``make eco13-reach``) is:

======== ========= =========== =========== ============ ============== ==============
function base free base 1.2 um base 1.3 um revised free revised 1.2 um revised 1.3 um
======== ========= =========== =========== ============ ============== ==============
ao22     30        28.2        39.8*       30           23.8           36.0*
aoi21    31        27.7        41.7*       31           23.9           33.6*
aoi22    31        27.0        38.0*       31           23.7           34.9*
buffer   31        29.3        38.0*       31           23.8           34.3*
flop     64        29.0        29.0        64           21.9           21.9
inverter 60        26.6        39.7*       60           23.2           35.0*
nand2    61        26.2        37.0*       61           23.6           34.6*
nor2     61        27.8        28.9        61           23.9           28.6
oai21    32        29.2        29.2        32           25.2           25.2
oai22    32        29.1        29.1        32           25.2           25.2
tiehi    32        29.2        29.2        32           24.6           24.6
tielo    32        29.1        29.1        32           25.2           25.2
xnor2    30        28.8        36.7*       30           25.7           37.1*
xor2     30        27.7        41.4*       30           23.8           37.3*
======== ========= =========== =========== ============ ============== ==============

A star marks a reach past the 30 um target, and free counts the spares of
each function left in the pool.

Eight functions are now past the 30 um target on both outlines, each
because cluster b1, and for some d1r0, has no free cell of that function
left. The farthest cells stand by b1 on the band north of the register
port. The flops, NOR2s, OAI21s, OAI22s and tie cells stay within target,
and so does every function away from b1 and d1r0.

Sign-off
--------

Both 1.3 layouts gave SIGNOFF PASS in whole runs with ``--record``
(``runs/signoff.csv``, names liskeard_vd-eco_1_3-base and
liskeard_vd-eco_1_3-revised), with 30 checks passing, the goals on
cells_added, cells_moved, cells_resized and cells_removed at 0 included.
The base run held base layers, pins and outline to the 1.2 base layout::

    PASS  frozen       3 of 3 items passed, 506 s
    PASS  equiv        6 of 6 items passed, 521 s
    PASS  rtl          7 of 7 items passed, 943 s
    PASS  faults       2 of 2 items passed, 277 s
    SIGNOFF PASS liskeard_vd-eco_1_3-base: 30 passed; not applicable: antenna, rebuilt, levels, record

Sign-off counts 37 rerouted nets and no cell added, moved, resized or
removed. The revised whole run held its logic and pin order to the base's
1.3 layout (0 changes each), and ``signoff/eco_1_3_revised_frozen.toml``,
run with ``--only lock,design,bench,placement,frozen,goals``, held its base
layers, pins and outline to the revised 1.2 layout (0 changes each, goals
passing).

The equiv check proved all 64 outputs, 9,701 register next states, every
clock and reset and 3,168 macro inputs of each layout equal to the 1.3
synthesized netlist. The rtl check proved the same against the 1.3 RTL but
for 304 of 32,319 compare points, which it left undecided and checked by
64 random runs of 20,000 cycles (0 differences); they are not counted as
proved here. The same 304 points were undecided in 1.2, and none lies in
the register port:

======================================================== =======
undecided compare point (decoder d, bit i)               count
======================================================== =======
``g_column[d].u_decoder.reslice.assembly[i]``            288
``u_merge.parity_error[i]``                              8
``g_column[d].u_decoder.reverse.regfile/wdata_in[44]``   8
======================================================== =======

The project's own equivalence runs (``make eco13-equivalence-final``)
proved each whole layout netlist equal to the 1.3 RTL, scan held off,
with no point left open (EQUIVALENT, exit 0, 55 s each).

Before and after, from sign-off (utilization from the flow's own figures):

=================================== ============ ============ ============ ============
figure                              base 1.2     base 1.3     revised 1.2  revised 1.3
=================================== ============ ============ ============ ============
setup slack, func, SS               +17.790 ps   +17.790 ps   +32.781 ps   +32.781 ps
hold slack, func, FF                +12.281 ps   +12.281 ps   +11.925 ps   +12.055 ps
static IR drop, worse rail          2.092% (VSS) 2.092% (VSS) 2.025% (VDD) 2.025% (VDD)
leakage, TT                         3.146080 mW  3.146079 mW  3.144235 mW  3.144234 mW
workload power, TT                  226.2286 mW  226.2294 mW  224.8524 mW  224.8533 mW
wire length                         288,520 um   289,007 um   288,993 um   289,480 um
utilization, flow                   60.9%        60.9%        65.8%        65.8%
=================================== ============ ============ ============ ============

The worst paths are the same before and after on both outlines. On base
the worst setup path runs from
``g_column[7].u_decoder.reslice.pair_subset[2]`` to
``g_column[7].u_decoder.reslice.assembly[6]`` and the worst hold path from
``u_merge.pcs_symbol[1]`` to ``g_column[4].u_decoder.unread[31]`` (scan
in). On revised the worst setup path runs from
``g_column[5].u_decoder.reslice.pair_metric_b[2]`` to
``g_column[5].u_decoder.reslice.assembly[5]`` and the worst hold path from
``g_column[2].u_decoder.acs.decision[13]`` to data bit 29 of decoder 2's
survivor file. The worst drop stands at the reverse files of decoders 6
and 7, at the same place and value. The worst paths through the new nets
are in the table above, with 420 ps or more of setup slack and 66 ps or
more of hold slack.

Three figures move. The wires grew by 487 um on each outline, the new nets
and the rerouted ones. Workload power rose by 0.8 uW on base and 0.9 uW on
revised, with switching power up by 1.1 uW on each from the new wires'
capacitance. Leakage fell by 1 nW, since the used spares now see logic
levels instead of a tie-low on every input. The revised worst hold path, the same path before and
after, gained 0.13 ps: in the FF parasitics of the two runs, 1,449 nets
changed capacitance, mostly by coupling to the new wires, among them trunk
nets of the core clock tree near cluster b1 (``clknet_1_0__f_core_clk``,
+0.17 fF) and the path's own data net (+0.006 fF). Which of these moves
the path was not traced further.

Own checks
----------

On both 1.3 layouts the routed-layout gate, the floorplan and scan check,
utilization, clock insertion, the SLVT share, the pin comparison (base
with revised, and each with its 1.2 layout), the scan shift through all
eight chains against the 1.2 chain table, the four-state run after reset
(RTL, the 1.3 synthesized netlist and both layouts' netlists), the
equivalence of each layout's netlist with the 1.3 RTL and the hand-off
read-backs pass (``make checks``). The gate counts the used spares among
the logic::

    base flow_gate: unloaded PASS 62346 cells each drive a pin or port, 525 unused spares aside; 201 multi-output cells leave an output unused
    base flow_gate: spares PASS 525 unused spares, every input tied by a tie cell of the pool

The 525 are the pool's 576 less the 19 used spares and the 32 tie-low
cells, which drive their tie nets. ``make eco13-checks-fail`` shows the
stage's own checks failing on bad input: the wire comparison of the 1.3
base DEF without the list of touched nets (``changed _024615_``), and the
spare list written from an edit list that names ``spare_b1_nand2_9``,
which the pool lacks. ``make handoff-fails`` shows the spare list's
read-back failing on a copy with the used ``spare_b1_xor2_0`` marked free
(``spare_b1_xor2_0 hangs on _024615_,_024630_, not spare_b1_tie``).

The bench passes its twelve runs with 98.5% line and 98.4% branch
coverage, and sign-off's mutant check catches 28 of 30 (18 of 20 control)
mutants, the figures of release 1.2, with the same four survivors. No
mutant of the default draw or of a second draw (seed 2, run by hand, with
two survivors of its own elsewhere in the RTL) fell on the changed lines.
The register-port unit bench (``make eco-unit-registers``, 3 and 8
decoders, two seeds each) checks 27 clear commands in 109 transfers: a
CONTROL write with bit 1 set gives ``margin_clear`` with every decoder's bit
in exactly one core cycle, plain and with BREADY slow, AWVALID first,
WVALID first, or both; no other write, read or idle port gives one; a
MARGIN write gives its own decoder's bit alone. ``make
eco-unit-registers-fails`` runs it on release 1.2's register port and on
six damaged ones (bit 1 ignored, a clear from any register, decoder 0
only, a MARGIN write selecting every decoder, a command of two core cycles,
ENABLE set by bit 1), and each fails with its own message, such as::

    PASS release_1_2: fails with 'ERROR CONTROL write 00000002 (plain): margin_clear in 0 core cycles, expected exactly one'
    PASS two_core_cycles: fails with 'ERROR CONTROL write 00000002 (plain): margin_clear in 2 core cycles, expected exactly one'

That a step of decoder d in the command's cycle wins is checked at the
decoder's pins by the decoder unit bench (``make eco-unit``), which drives
one decoder's clear; it was not extended to eight.

Faults
------

Sign-off's faults check plants each of the two faults in a copy of the
project and its build (``signoff/eco_1_3.toml``):

=========================== ============================================ ========================== ===========
fault                       what it plants                               caught by                  cost
=========================== ============================================ ========================== ===========
``release_1_2_registers``   ``tests/faults/release_1_2_registers.patch``  bench: "ID reads           about 1 min
                            takes the 1.3 RTL change back                 00001808, expected
                                                                          REVISION 13"
``edit_wrong_net``          ``make eco13-wrong-net``: the edit list      equiv: "1 of 9701          12 s to
                            with mask bit 1's XOR on decoder 2's select  registers' next states     build, 2.5 min
                            (``tests/faults/edits_wrong_net.txt``),      differ from the            to check
                            applied in place of the released one         synthesised netlist:
                                                                         u_regs.command_mask[1]"
=========================== ============================================ ========================== ===========

With the clean copies that it checks first, the faults check took 277 s
of each whole run. Run on its own in the trial run before the bench was
updated, the wrong-net fault took 353 s. On the 1.2 RTL the bench's first
finding is the ID read; run with ``+keep_going`` the margin run also fails
on MARGIN_CLEAR itself (MARGIN reads 48 after the clear).

Run times
---------

================================================ ==========
step                                             time
================================================ ==========
metal-only stage, each outline (8 threads)       18 s
equivalence of a 1.3 layout with the RTL         55 s
synthesis of the 1.3 RTL                         21 s
path report of the rewired nets, each outline    about 1 min
1.0 flow, 1.1 ECO, spare pool and 1.3 stage of   21 min
both outlines, from an empty build folder
whole sign-off run, base (with --record)         24 min 50 s
whole sign-off run, revised (with --record)      20 min 30 s
revised base-layer check (``--only``)            about 5 min
hand-off views of both outlines                  9 min
================================================ ==========
