Release 1.1: registers without read side effects
=================================================

Release 1.1 changes the register port so that no read changes a register.
SYMBOL_COUNT counts freely from the core reset and ignores writes, and
MARGIN is cleared by a write alone (``doc/interface.rst``, "Changes from
release 1.0"). The change was made as a late ECO on the routed, signed-off
1.0 layouts of both outlines, not as a new layout. rtl/ and the flow keep
the frozen 1.0 design, so that make rebuilds the 1.0 databases, and the RTL
and bench changes stand as patches in ``eco/1_1/`` that make applies to a
copy of the sources.

All figures below come from one build of the tree of this record's commit,
in this order: the 1.0 layouts from the frozen RTL, the 1.1 synthesis, the
netlist patch and its proofs, the ECO stages, and whole sign-off runs with
``--record``.

The RTL change
--------------

``eco/1_1/rtl.patch`` touches three files. The two count-clear registers of
each decoder (``u_regs.count_clear[d]`` and ``g_column[d].count_clear_column``)
and the counter's clear go, and the register port's read handshake no longer
raises a command, so a MARGIN read clears nothing. Synthesis of the 1.1 RTL
gives 49,739 cells against 49,807.

The netlist patch
-----------------

``eco/1_1/patch_netlist.py`` turns each outline's 1.0 closed netlist
(``build/flow/VARIANT/final.v``) into the 1.1 netlist with the smallest
change. Each of the 16 removed registers is taken out of its scan chain, its
output net is driven by a tie cell of the value it would hold, and the
constant is carried through the gates it reaches: a gate whose output becomes
constant goes and its loads get a tie, and a gate whose output is still a
function keeps its tied input. Logic that then drives nothing is swept.
command_valid, whose next state changed, is rectified in place: tying
``_077962_.A1`` (the AO32 at its D pin) to 0 gives the 1.1 function, found by
comparing the old cone with the 1.1 netlist's cone over all 65,536 values of
their 16 common inputs. ``eco/1_1/registers.txt`` lists the registers that
the RTL patch removes or changes, and the equivalence runs show that nothing
else needed to change.

============================== ======================= =======================
action                         base                    revised
============================== ======================= =======================
registers removed              16 (SDFHx1 13, SDFHx2 3) 16 (SDFHx1 13, SDFHx2 2,
                                                       SDFHx4 1)
cells with a constant output   21 (INVx1 16, BUF 5)    18 (INVx1 16, BUFx2 2)
cells that then drive nothing  10 (AND2x2 8, AND4x1,   11 (AND2x2 8, AND4x1,
                               BUFx3)                  INVx1 2)
tie cells added                25 (TIEHI 16, TIELO 9)  the same 25
scan inputs reconnected        13                      13
rectification                  ``_077962_.A1`` to 0    the same
============================== ======================= =======================

The removed cells, by name. The buffers are the 1.0 layout's own, so they
differ between the outlines; every other name is the same in both.

====================== ==================================================================
kind                   cells
====================== ==================================================================
registers              ``u_regs.count_clear[0]`` to ``[7]``,
                       ``g_column[0].count_clear_column`` to ``g_column[7]``
constant output        INVx1 ``_057094_``, ``_057871_``, ``_057890_``, ``_057891_``,
                       ``_057892_``, ``_058039_``, ``_058920_``, ``_061652_``,
                       ``_061846_``, ``_061847_``, ``_064993_``, ``_066003_``,
                       ``_066004_``, ``_069026_``, ``_069027_``, ``_069028_``;
                       base hold buffers ``hold15994``, ``hold16418``, ``hold16524``,
                       ``hold18395``, ``hold19019``; revised ``hold9080``, ``hold9089``
drive nothing          AND2x2 ``_077915_``, ``_081561_``, ``_081562_``, ``_082652_``,
                       ``_082874_``, ``_085982_``, ``_085983_``, ``_086260_``; AND4x1
                       ``_077914_``; base ``rebuffer893``; revised ``rebuffer840``,
                       ``rebuffer842``
====================== ==================================================================

The ties are named after the cell they stand for
(``eco_1_1_tie_u_regs_count_clear_0``, ``eco_1_1_tie__066004_``), and the
rectification tie is ``eco_1_1_tie_u_regs_command_valid``. 25 cells keep a
tied input: eight AND2 gates of the counters' enables, eight AND3 and AND5
gates of the clock-gate enables, eight OA211 and AO33 gates, and
``_077962_``. The patch lists every action in ``build/eco/VARIANT/patch.tsv``.

Equivalence
-----------

The project's equivalence run (the equivalence script in ``tools/``, scan held off, 4
threads) proved each patched netlist equal to the 1.1 RTL, with the 1.1
synthesis as hints. The same run proved the 1.1 synthesized netlist equal to
the same RTL, so the patched and synthesized netlists are equal. Later in
the same build, the netlist of each ECO'd layout was proved equal to the 1.1
RTL too.

=================================================== ============ ===========
netlist                                             verdict      time
=================================================== ============ ===========
base, patched                                       equal, exit 0  37 s
revised, patched                                    equal, exit 0  39 s
1.1 synthesized                                     equal, exit 0  25 s
base, patched with the rectification tie flipped    unequal, exit 1 136 s
base and revised, ECO'd layouts                     equal, exit 0  about 50 s each
=================================================== ============ ===========

The deliberately wrong patch (``tests/cases/eco_patch_wrong.py``, the
command_valid tie turned from TIELO to TIEHI) was found unequal, with a
counterexample at the reverse memory's write data, so the run can fail.

Layout
------

``eco/1_1/layout.tcl`` reads each outline's routed 1.0 database and applies
the patch's edits cell by cell. The router's own netlist update of the
patched netlist then found nothing left to change (``tools/README.rst`` says
why it serves as a confirmation and not as the edit). Each tie is placed at
the site of the removed cell it stands for, and the rectification tie near
the cells it connects. Only the fill around those spots is taken out, and the
new cells are legalized with every other cell fixed. Only the nets whose pins
changed lose their wires, and the incremental global route and the detailed
route then wire them again. The netlist that the layout then holds is
compared with the patched netlist cell by cell and pin by pin
(``eco/netlist_edits.py``), with no difference on either outline. The flow's
own timing and hold ECO stage (``flow/9_eco.tcl``) ran next and found nothing
to repair: setup and hold were positive, no router marker and no cell that
drives nothing.

.. image:: eco_1_1_base.png

The picture shows the routed base layout, with the second metal in grey and
the register files' spines in black. Red rings mark the 25 cells that the
ECO added and blue rings the 47 it removed. They gather in the north band,
where the register port and the column registers stand (``eco_1_1_revised.png``
shows the revised outline).

===================================== ========= =========
stage figure                          base      revised
===================================== ========= =========
cells added, removed                  25, 47    25, 45
fill cells taken out                  313       313
nets with new pins, routed again      71        69
global-route overflow (incremental)   4         1
detailed-route violations             0         0
flow setup, hold after the ECO (ps)   7.3, 12.4 27.2, 12.7
===================================== ========= =========

Sign-off
--------

``signoff run signoff/eco_1_1.toml --record`` gave SIGNOFF PASS for both
outlines (29 checks each; antenna, rebuilt, levels and faults not
applicable, record written). The base run's [frozen] table keeps placement,
pins and outline against the routed 1.0 base layout, with the 47 removed
cells under except. The revised run's keeps logic and pin order against the
ECO'd base. The revised outline's placement against its own 1.0 layout was
judged by ``signoff/eco_1_1_revised_placement.toml`` with ``--only
lock,design,bench,placement,frozen,goals`` (SIGNOFF PARTIAL, every check run
passing). Both [frozen] tables are generated from the ECO's list of removed
cells (``eco/frozen_config.py``)::

    base     frozen   placement  0 changes; pins 0 changes; outline 0 changes; 0 except names unmatched
             figures  cells_added 25, cells_removed 47, cells_resized 0, cells_moved 0, nets_rerouted 91
    revised  frozen   logic 0 changes; pin_order 0 changes (against the ECO'd base)
    revised  frozen   placement  0 changes; pins 0 changes; outline 0 changes (against the 1.0 revised layout)
             figures  cells_added 25, cells_removed 45, cells_resized 0, cells_moved 0, nets_rerouted 90
    both     goals    cells_moved 0 (at most 0), cells_resized 0 (at most 0)

Sign-off counts 91 and 90 nets rerouted against the stage's 71 and 69 nets
with new pins, since the detailed route also moved the wires of about 20
neighbouring nets.

Before and after, by sign-off (setup at SS with 5% OCV, hold at FF; the 1.0
figures are those of ``runs/signoff.rst`` and ``runs/relayout.rst``, which
this build's 1.0 layouts repeat exactly). Run time is wall-clock time on
this build's machine, which ran other jobs alongside: the full layout counts
from floorplan to the end of the ECO stage, the ECO from the netlist stage
to the end of the timing stage, with the patch script and its proofs on
top.

============================ ========================================= =========================================
figure                       base 1.0 / 1.1                            revised 1.0 / 1.1
============================ ========================================= =========================================
setup slack                  +17.8 / +17.8 ps, both                    +32.9 / +32.9 ps, both
                             ``g_column[7]...reslice.pair_subset[2]``  ``g_column[5]...reslice.pair_metric_b[2]``
                             to ``assembly[6]``                        to ``assembly[5]``
hold slack                   +16.6 ps, ``g_column[4]...words_ready[2]`` +11.9 / +11.9 ps, both
                             to ``acs_no_acquisition`` SI /            ``g_column[2]...acs.decision[13]`` to the
                             +12.3 ps, ``u_merge.pcs_symbol[1]`` to     survivor file's ``wdata_in[29]``
                             ``g_column[4]...unread[31]`` SI
static drop VDD, VSS         1.98%, 2.09% / 1.98%, 2.09%               2.03%, 1.98% / 2.03%, 1.98%
power (workload, TT)         227.5 / 226.2 mW                          226.1 / 224.9 mW
utilization                  60.6% / 60.6%                             65.5% / 65.4%
cells (flow count)           65,768 / 65,746                           62,018 / 61,998
router violations            0 / 0                                     0 / 0
run time                     about 5.0 min / 26 s                      about 4.1 min / 27 s
============================ ========================================= =========================================

The one figure that moved is base hold, on a scan path that the patch
rejoined: the removed flop ``u_regs.count_clear[5]`` sat between
``u_merge.pcs_symbol[1]`` and ``g_column[4].u_decoder.unread[31]`` in chain
4, with a hold buffer (``hold18395``) on its output that went with it. The
rejoined path still meets hold by 12.3 ps, and the timing stage's floor of
5 ps called for no repair.

Scan
----

Chains 0 to 4 lose the 16 flops: 1371, 1369, 1368, 1369 and 1366 flops,
against 1372, 1371, 1372, 1372 and 1372. Chains 5 to 7 and every chain's
ends are unchanged. ``build/eco/VARIANT/scan_chains.txt`` is the 1.0 table
without those flops, with positions and polarities counted again, and the
hand-off carries it. The shift simulation passed through every chain of both
ECO'd layouts' netlists against it, and failed on the cut and swapped
copies as it must.

Own checks on the ECO'd layouts
-------------------------------

All passed on both outlines: the routed-layout gate, the floorplan and scan
check (the utilization item now held on a routed layout to the outline's
figure within one point, which fails on a layout that lost half its cells),
utilization (60.6% and 65.4%), clock insertion (axi_clk less core_clk 5.2 and
-6.5 ps on base, 1.1 and -6.1 ps on revised), the SLVT share (4.5% on both),
the pin comparison between the outlines, the four-state run after reset on
the 1.1 RTL, its synthesized netlist and both ECO'd layouts' netlists (where
scan_out, driven by each chain's last flop, is left to the shift
simulation), the hand-off views of both outlines with every
read-back, and the hand-off read-backs' failures on damaged views.

Not run or not judged
---------------------

The paths and power through the register files rest on their typical-only
views, so those figures are estimates, as in 1.0. The 2\ :sup:`32` wrap of
SYMBOL_COUNT is not reached in simulation. The gate-level runs of the new
bench are sign-off's (gatesim), and no other netlist simulation of it was
made. The DRC deck ran on 49 of the die's 242 windows, as sign-off draws
them.
