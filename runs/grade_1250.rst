The 1.25 GHz grade (800 ps)
===========================

The grade runs the function of release 1.3 at core_clk 800 ps and axi_clk
1600 ps, on the same outlines, pins and register files. It has a synthesis
and layouts of its own (``grade_1250/grade.mk``, design file
``grade_1250/design.json``, constraints ``constraints/grade_1250/``), and it
is judged by the configuration ``signoff/grade_1250.toml`` with the locked
testbench unchanged. The grade needed no RTL change: its design file names
the sources of ``rtl/``, and ``make grade-lockstep`` runs them beside release
1.3's on the bench's twelve runs.

All figures of the grade come from one build of the tree of commit eff7449;
the later commits change the pictures, the spare list's state column, the
hand-off and the documents, not the layouts. Closure runs were judged at global route, with the project's
class report (``scripts/path_classes.tcl``) on wires estimated from the
placement; the final figures come from extracted wires and from the whole
sign-off runs ``liskeard_vd-grade_1250-base`` and ``-revised`` recorded in
``runs/signoff.csv``.

Starting point
--------------

The routed 1.3 layouts were timed at 800/1600 ps with nothing else changed
(``make grade-start``, extracted wires, slow corner for setup, fast for
hold). Each endpoint counts once, in the first class whose rule it meets, in
the order of the table.

.. list-table:: Setup of the 1.3 layouts at 800 ps (ps)
   :header-rows: 1

   * - class
     - base WNS
     - base TNS
     - base failing
     - revised WNS
     - revised TNS
     - revised failing
   * - core-AXI crossings
     - 92.3
     - 0
     - 0
     - 98.0
     - 0
     - 0
   * - input ports
     - 66.6
     - 0
     - 0
     - 101.3
     - 0
     - 0
   * - output ports
     - 75.9
     - 0
     - 0
     - 77.7
     - 0
     - 0
   * - traceback after the survivor read
     - -33.8
     - -200.1
     - 17
     - -17.9
     - -65.1
     - 9
   * - ACS loop
     - -33.2
     - -2408.1
     - 281
     - -19.9
     - -514.7
     - 74
   * - re-slice assembly
     - -41.0
     - -4468.7
     - 206
     - -24.0
     - -245.9
     - 22
   * - ring read into the branch metrics
     - 2.2
     - 0
     - 0
     - -9.6
     - -19.7
     - 3
   * - sample bus across the band
     - 91.4
     - 0
     - 0
     - 31.5
     - 0
     - 0
   * - macro pins
     - -9.5
     - -9.5
     - 1
     - -7.5
     - -8.7
     - 2
   * - other (margin monitor, decoder control)
     - -30.5
     - -175.5
     - 8
     - -11.6
     - -46.6
     - 5
   * - all
     - -41.0
     - -7262.0
     - 513
     - -24.0
     - -900.7
     - 115

Hold does not depend on the period inside one clock, and stood at +12.4 ps
(base) and +12.7 ps (revised). The worst path of each class, stage by stage,
is in ``runs/grade_1250/start_base_setup.txt`` and
``start_revised_setup.txt``. In short, for base:

- ACS loop: ``metrics.step_first`` (the window-start flag) to
  ``acs.path_metric[61]``, 19 stages. The flag's inverter drives 44 loads and
  takes 43 ps before the first adder; the carry chain of the add and the
  compare-select take the rest.
- Re-slice assembly: ``reslice.pair_subset[2]`` to ``reslice.assembly[6]``,
  21 stages, the worst of release 1.3 too.
- Traceback: ``traceback.word[53]`` to ``traceback.group_subsets[1]``, 20
  stages, after the survivor word has been captured.
- Other: ``monitor.half_low[13]`` to ``monitor.spread[6]``, the margin
  monitor's compare, 19 stages.
- Macro pins: ``reslice.assembly[23]`` into the reverse register file's write
  data, 14 stages.

Ports and crossings had 67 ps or more: the port budgets stay absolute
(340 ps in, 425 ps out, 850 ps on AXI), and the inputs are buffered at their
pins.

Plan
----

Every class short of 800 ps missed by less than 6% of the period, and none
missed by more than 1.3's clock gave up (51 ps), so the plan took the
implementation means first, in this order, and kept RTL changes for a class
that would stay short:

- Vt mix. The SLVT share may reach 35% of cells and 1.3 used 4.4%. The
  synthesis keeps 1.0's leakage price and the layout's sizing chooses the
  flavour cell by cell on the failing paths, since SLVT, LVT and RVT masters
  share footprints. The budget by class, from the deficits above:

  ========================================== ============================
  class                                      SLVT budget
  ========================================== ============================
  ACS loop, re-slice, traceback, monitor     any stage of a failing path
  ring read, macro pins                      the paths within 10 ps of it
  ports, crossings, sample bus               none needed (67 ps or more)
  the whole block                            35% of cells, the limit
  ========================================== ============================
- Synthesis aim within the area budget (G1). Base 1.3 used 60.9% of the
  base core against a bound of 61%, which leaves 23 um2; the pool takes
  75 um2 and may give way.
- Placement with the 1.3 floorplan. No report showed a macro or region at
  fault: the failing paths lie inside the decoder columns.
- Clock tree as in 1.3 (30 ps target skew, M5 wire model, macro clocks from
  register leaves), no useful skew. The ACS registers already take their
  clock through their own gate, about 35 ps after the window-start flag's.
- Repair settings chosen from the paths.
- RTL, if the ACS loop stayed short: the window-start flag copied per group
  of adders, to take its fan-out out of the loop.

Closure runs
------------

Run 1: synthesis at the grade's periods, 1.0's settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 800/1600 ps with the aim of 1.0 (0.85 of the period, so
680 ps) gave 51,763 cells and 11,773 um2 (1.0: 49,807 and 11,611), with
20.1% SLVT in the netlist. The base flow ran to global route and was
stopped there:

============ ========= =========== ========= ======== ============ ========
stage        WNS (ps)  TNS (ps)    hold (ps) cells    utilization  overflow
============ ========= =========== ========= ======== ============ ========
placement    -2.8      -18.4       -3.6      60,520   58.2%
clock tree   -71.7     -66,385.7   2.0       66,337   60.7%
global route -45.4     -1,211.8    15.0      67,351   61.1%        2
============ ========= =========== ========= ======== ============ ========

The flow's worst ends were the enables of the eight column clock gates and
the register port's flops, from ``scan_en``. The flow times ``scan_en`` in
the functional mode too, so that the scan inputs get hold repair, and gives
it the scan ports' 425 ps input budget; at 800 ps that path misses by 45 ps.
Sign-off holds ``scan_en`` at 0 in the functional mode. In these runs it held
it at 1 in the shift mode as well, so that no signed-off mode timed it at
all; release 1.7 times it in the shift mode (``runs/scan_en_1_7.rst``). The
repair works from the worst end
("a near miss ... -8.96% of the period, -2.18% but for ports that stay
behind"), so it chased these ends and left the decoder paths. Without them
the class report of the same database read:

============================ ======== ======== ========
class                        WNS (ps) TNS (ps) failing
============================ ======== ======== ========
traceback                    -12.3    -12.8    2
ACS loop                     -8.9     -22.9    7
re-slice assembly            -17.4    -131.0   20
ring read, branch metrics    -4.4     -4.4     1
other                        -8.0     -8.0     1
all others                   38.0 up  0        0
============================ ======== ======== ========

Utilization was 61.1% before the pool and the ECO stage's hold buffers, so
the tighter aim alone would have failed the utilization check (G1). SLVT
stood at 7.1% of cells.

Run 2: scan_en's setup to the shift mode, synthesis at 1.0's absolute aim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two causes, two changes, both settings of the grade's own
(``grade_1250/grade.mk``), with 1.0's values as the flow's defaults:

- ``FLOW_SCAN_EN_SETUP = shift``: the flow adds a setup false path from
  ``scan_en`` in its functional timing, and keeps its hold timing. The
  reason given here was that sign-off's shift mode times that setup at
  10 ns. That was false when these runs were signed off, since the shift
  constraints held ``scan_en`` at 1 and a constant port starts no path, so
  nothing bounded those ends in the grade's layouts. Since release 1.7 the
  shift mode times them against the scan ports' 3 ns budget, and both grade
  layouts meet it without a change (``runs/scan_en_1_7.rst``). The
  signed-off SDC does not carry the false path.
- ``GRADE_SYNTH_AIM = 0.90``: 720 ps, against 1.0's 723 ps (0.85 of 851),
  so the grade's netlist keeps 1.0's area. Synthesis gave 50,460 cells and
  11,627 um2, and estimated 82 ps in hand at 800 ps.

======================= ========= ========= ========= ======== ============ ========
stage (base)            WNS (ps)  TNS (ps)  hold (ps) cells    utilization  overflow
======================= ========= ========= ========= ======== ============ ========
placement               37.0      0         -3.9      56,903   56.9%
clock tree              11.5      0         15.0      61,599   58.9%
global route            7.6       0         15.0      62,510   59.3%        1
detailed route          12.6      0         12.1      62,510   59.3%
ECO stage (final)       12.0      0         12.1      62,501   59.3%
with the spare pool                                   63,053   59.6%
======================= ========= ========= ========= ======== ============ ========

At global route every class met (class report on the placement estimate):

============================ ========== =============
class                        base (ps)  revised (ps)
============================ ========== =============
core-AXI crossings           91.9       91.2
input ports                  84.6       91.6
output ports                 45.1       87.2
traceback                    17.9       14.2
ACS loop                     8.2        17.4
re-slice assembly            15.5       21.0
ring read, branch metrics    64.8       38.4
sample bus across the band   73.9       25.3
macro pins                   25.3       26.6
other                        36.6       6.7
============================ ========== =============

No endpoint failed in any class. The ECO stage found nothing to repair on
either outline. SLVT: 6.8% of cells on base. The revised grade,
laid out from the base grade's closed netlist:

======================= ========= ========= ========= ======== ============ ========
stage (revised)         WNS (ps)  TNS (ps)  hold (ps) cells    utilization  overflow
======================= ========= ========= ========= ======== ============ ========
placement               37.1      0         -4.3      56,762   62.7%
clock tree              27.9      0         15.0      62,022   65.1%
global route            9.5       0         15.1      62,905   65.5%        3
detailed route          10.7      0         11.8      62,905   65.5%
ECO stage (final)       10.5      0         11.8      62,905   65.5%
with the spare pool                                   63,457   65.9%
======================= ========= ========= ========= ======== ============ ========

Run 2 met 800 ps on both outlines, so no RTL change was needed and the
window-start flag keeps 1.3's form. The grade took 5,265 hold buffers on
base, against 7,215 in 1.0's base layout, whose ECO stage had to add 1,020
after detailed routing.

Final figures
-------------

Both grade layouts give SIGNOFF PASS in whole runs with ``--record``
(their summaries in ``runs/grade_1250/signoff_base.log`` and
``signoff_revised.log``; ``liskeard_vd-grade_1250-base``: 29 checks passed, 30.5 minutes;
``-revised``: 30 checks passed with frozen, 33.1 minutes). The goals hold
period_ns at 0.800 and period_axi_clk_ns at 1.600, the die areas and a
throughput of 2.00 symbols a cycle. The revised grade's logic and pin order
show no change against the base grade. The fault, release 1.3's layout in
the grade's place, fails sign-off's timing as it must::

    fail setup/func/SS: -0.03321 ns (at least 0), g_column[7].u_decoder.reslice.pair_subset[2]$_DFF_P_/QN to g_column[7].u_decoder.reslice.assembly[6]$_DFFE_PP_/D; 325 of 21642 endpoints miss, by 3.484 ns in all

Sign-off's extraction reads about 8 ps better than the flow's on these
layouts (1.3 base at 800 ps: -33.2 ps against the flow's -41.0; grade base:
+22.0 against +12.0), so the class tables, which use the flow's extraction,
err on the safe side.

.. list-table:: Release 1.3 against the grade, sign-off's figures
   :header-rows: 1

   * - figure
     - 1.3 base
     - grade base
     - 1.3 revised
     - grade revised
   * - period core / AXI
     - 851 / 1702 ps
     - 800 / 1600 ps
     - 851 / 1702 ps
     - 800 / 1600 ps
   * - setup, func SS / TT / FF (ps)
     - 17.8 / 216.9 / 269.4
     - 22.0 / 180.8 / 226.8
     - 32.8 / 234.9 / 280.4
     - 16.7 / 181.5 / 228.2
   * - setup, shift SS (ps)
     - 390.3
     - 375.7
     - 469.3
     - 427.2
   * - hold, func FF / TT / SS (ps)
     - 12.3 / 23.7 / 37.5
     - 12.1 / 20.5 / 28.8
     - 12.1 / 20.7 / 29.7
     - 12.5 / 18.0 / 24.1
   * - hold, shift FF (ps)
     - 12.3
     - 12.1
     - 12.1
     - 12.5
   * - cells placed / logic cells
     - 62,322 / 49,685
     - 59,077 / 50,378
     - 58,790 / 49,685
     - 59,697 / 50,378
   * - cell area (um2)
     - 8,729
     - 8,438
     - 8,480
     - 8,496
   * - utilization, pool included
     - 60.9%
     - 59.6%
     - 65.8%
     - 65.9%
   * - SLVT share of cells
     - 4.4%
     - 6.7%
     - 4.5%
     - 6.6%
   * - core_clk insertion SS / FF (ps)
     - 363 / 199
     - 333 / 184
     - 295 / 164
     - 292 / 163
   * - axi_clk insertion SS (ps)
     - 369
     - 338
     - 298
     - 297
   * - clock skew, port skew (ps)
     - 17.2, 8.0
     - 18.4, 7.6
     - 25.2, 11.0
     - 23.0, 7.2
   * - leakage (mW)
     - 3.1
     - 3.1
     - 3.1
     - 3.1
   * - workload power (mW)
     - 226.2
     - 237.2
     - 224.9
     - 237.8
   * - static drop VDD / VSS
     - 1.98% / 2.09%
     - 2.09% / 2.20%
     - 2.03% / 1.98%
     - 2.14% / 2.09%
   * - own estimate VDD / VSS, register files x 851/800
     - 2.04% / 2.20% (x 1.0)
     - 2.17% / 2.34%
     - 2.12% / 2.14% (x 1.0)
     - 2.25% / 2.27%
   * - wire length (um)
     - 289,007
     - 295,223
     - 289,480
     - 297,915
   * - global-route overflow (flow)
     - 1 (4 after the 1.1 ECO)
     - 1
     - 0 (1 after the 1.1 ECO)
     - 3
   * - router violations
     - 0
     - 0
     - 0
     - 0

Setup at the typical and fast corners and hold at the slow and typical ones
fall by the 51 ps of the period and the faster cells that the grade's paths
took; hold at the fast corner, the binding one, stays at 12 ps. The power
rises by 11 to 13 mW: the register files by 9.7 mW through their
Liberty view at the faster clock, the cells by the rest. Sign-off's
register-file figures are the specification's 1.175 GHz ones; the own
estimate scales them by 851/800 and reads 0.12 to 0.18 points above
sign-off (``doc/integration.rst``, "Release 1.4"). The grade's clock
insertion is 30 ps shorter on base, from a tree built on the new placement;
both trees keep their insertion within 20 ps of each other at both corners
(``make grade-checks``). The grade's utilization is lower than 1.3's
because it took 5,265 and 5,641 hold buffers where 1.0 took 7,215 and
5,166 and because its synthesis keeps 1.0's area.

Setup WNS by class (ps, the flow's extraction; 1.3 at its own 851 ps, the
grade at 800 ps):

============================ ======== ========== =========== =============
class                        1.3 base grade base 1.3 revised grade revised
============================ ======== ========== =========== =============
core-AXI crossings           143.3    118.9      149.0       97.9
input ports                  117.6    88.0       152.3       95.3
output ports                 126.9    89.2       128.7       101.6
traceback                    17.2     25.4       33.1        12.8
ACS loop                     17.8     12.0       31.1        21.1
re-slice assembly            10.0     18.4       27.0        26.2
ring read, branch metrics    53.2     71.9       41.4        39.4
sample bus across the band   142.4    75.5       82.5        28.0
macro pins                   41.5     28.3       43.5        31.5
other                        20.5     42.6       39.4        10.5
all                          10.0     12.0       27.0        10.5
============================ ======== ========== =========== =============

No endpoint fails in any class at either corner; hold by class is at least
+12.0 ps on both grade layouts. The worst path of each class on the grade
layouts (``runs/grade_1250/base_setup.txt``, ``revised_setup.txt``, with
every stage):

- ACS loop, base: ``metrics.branch_metric[30]`` to ``acs.path_metric[10]``,
  18 stages (3 SLVT, 8 LVT, 7 RVT), +12.0 ps. The window-start flag is no
  longer on the worst path of the loop.
- Re-slice, base: ``reslice.pair_subset[1]`` to ``reslice.assembly[6]``, 18
  stages (6 SLVT), +18.4 ps.
- Traceback, revised: ``traceback.trace_state[2]`` to
  ``traceback.group_subsets[1]``, 21 stages (12 SLVT), +12.8 ps.
- Other, revised: ``monitor.half_high[3]`` to ``monitor.spread[6]``, 18
  stages, +10.5 ps, the worst end of the revised grade in the flow's
  extraction.
- Sample bus, revised: ``u_distributor.stage_first[3][3]`` to
  ``write_address[6]`` of decoder 3, 16 stages, +28.0 ps, the distributor's
  long wire across the band in the shorter outline.

The SLVT cells sit where the layout's sizing put them, on the traceback,
re-slice and ACS paths (up to 12 of 21 stages); the share of the block stays
at 6.7% against the 35% allowed.

Spare pool
~~~~~~~~~~

The pool of release 1.2 (576 cells, 32 tie nets) was placed by its own
stage into both routed grade layouts. No signal net changed
(``compare_wires``: 0 changed, 32 added), and every function has a spare
within 29.0 um of every cell on base and 25.8 um on revised, inside the 30
um target. No spare is used.

Checks
~~~~~~

The project's own checks on both grade layouts, in the working build:

============================================ ==========================================
check                                        result
============================================ ==========================================
routed-layout gate (``make grade-gate``)     PASS on both; 544 unused spares tied by
                                             the pool's ties, setup +12.0 / +10.5 ps
                                             and hold +12.1 / +11.8 ps in the flow
floorplan and scan targets                   PASS on both: 24 macros, pins in the order
                                             of the pin files, 16 clock gates on
                                             scan_en, 8 chains of 1369 to 1370 flops
                                             and one of 107
scan shift (``make grade-scan-sim``)         every chain of both netlists against the
                                             grade's chain table; the cut and swapped
                                             chains fail (6 passed on each)
four-state run after reset                   RTL, the grade's synthesized netlist and
                                             both layouts' netlists (5 passed), and the
                                             RTL without one reset fails
utilization, pool included                   59.6% (base), 65.9% (revised), PASS
clock insertion and skew, both corners       core_clk 334 / 184 ps on base, 294 / 164
                                             on revised, axi_clk within 4.3 and 6.9 ps
                                             of it, PASS
SLVT share                                   6.70% and 6.60%, PASS
pins                                         base against revised, and each against
                                             the 1.3 layout of its outline, PASS
equivalence with the grade's RTL             the synthesized netlist and both layouts'
                                             netlists, scan held off: EQUIVALENT
lockstep with release 1.3's RTL              12 runs, every output equal at every
                                             cycle; the late copy fails all 12
own IR estimate                              PASS on both (2.34% and 2.27% worst);
                                             ``make ir-estimate-fails`` fails as it must
hand-off read-backs (``make grade-handoff``) every view of both variants read back
============================================ ==========================================

Run times
~~~~~~~~~

Synthesis takes about a minute on four threads. The flow from floorplan to
the ECO stage took 8.0 minutes on base and 6.4 on revised, on eight threads
beside other jobs, most of it in the clock tree (about 3 minutes) and the
ECO stage; the spare stage takes about 3 minutes an outline. The whole
sign-off runs took 30.5 (base) and 33.1 (revised) minutes.

Pictures
~~~~~~~~

.. image:: grade_1250_base.png

.. image:: grade_1250_revised.png
