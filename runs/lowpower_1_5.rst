Release 1.5: power recovery at 1.175 GHz
========================================

Release 1.5 gates each register file's write and read clocks by access and
lays the 1.175 GHz product out again on both outlines. The function, pins,
outlines, register files and timing at 851/1702 ps are those of release
1.3. The RTL is release 1.3's with ``lowpower_1_5/rtl.patch``, which make
applies to a copy in ``build/lowpower_1_5/rtl``; the design file is
``lowpower_1_5/design.json``, the make include ``lowpower_1_5/lowpower.mk``
and the sign-off configuration ``signoff/lowpower_1_5.toml``, which includes
the locked power limit of at most 150 mW.

The 1.3 figures come from the whole sign-off runs of a build of commit
91a9a44 (``runs/release.rst``). The 1.5 figures come from one build of the
tree of commit 3f673ed and from the whole sign-off runs
``liskeard_vd-lowpower_1_5-base`` and ``-revised`` recorded in
``runs/signoff.csv``. Closure runs were judged at global route and with the
project's class report (``scripts/path_classes.tcl``, flow extraction); the
reports named below are in ``runs/lowpower_1_5/``.

Starting point
--------------

Sign-off's power of the routed 1.3 layouts on the locked workload (3,944 ns,
4,635 core cycles at 851 ps), broken down by ``scripts/power_breakdown.py``
(``runs/lowpower_1_5/power_1_3_*.txt``). The fixed register-file power is
the specification's 2.5, 1.5 and 0.8 mW per instance, which sign-off adds to
its own sum.

==================================== ========= =========
sign-off part (mW)                   base      revised
==================================== ========= =========
power_mw                             226.229   224.853
internal                             173.189   172.046
switching                            11.494    11.263
leakage                              3.146     3.144
fixed register-file power            38.400    38.400
macro_power_mw                       193.414   193.398
clock_power_mw                       8.079     6.890
sequential_power_mw                  15.369    15.356
combinational_power_mw               9.367     9.210
standard cells (power less macros)   32.816    31.455
==================================== ========= =========

==================================== ========= =========
class (mW)                           base      revised
==================================== ========= =========
register files                       193.414   193.398
  of which clock pins                151.693   151.693
  of which Liberty leakage           3.094     3.094
clock tree, gates included           8.079     6.890
flops (9,693)                        15.369    15.356
hold buffers                         1.375     1.126
other logic                          7.992     8.083
==================================== ========= =========

By unit, the register files dominate: each decoder's ring file takes
8.98 mW, its survivor file 7.97 mW and its reverse file 7.26 mW, against
0.59 mW for its branch metrics, 0.62 mW for its ACS, 0.30 mW for traceback,
0.35 mW for re-slice and 0.27 mW for the margin monitor. The distributor
takes 1.86 mW, the merge 0.38 mW and the register port 0.19 mW. The clock
pins' share is within 0.1% of 1.345 pJ on every edge of rclk and wclk, as
the files' Liberty views state for both edges and both slews. The views
also give 0.013 pJ a transition on the address, data and mask pins, which
sign-off's figure leaves out (7.26 mW at these activities).

The gating test (``make lp15-gating``, ``runs/lowpower_1_5/duty.txt``) gives
each file's accesses on the workload. In every full 96-cycle window, each
decoder writes its ring in 36 cycles and reads it in 48, writes its
survivor file in 72 and reads it in 12, and writes and reads its reverse
file in 6 each, as the plan has it. Over the whole workload the pins see an
edge in 23.4% of cycles against 31.25% in a full window, because the
locked input runs at full rate for 3,264 of the 4,635 cycles (its eq_valid
duty is 0.753) and the files idle at the start and in the tail. Each
decoder's busy is never low in the measured windows, so no gate can be
keyed to it (design review P5).

Predicted saving of access gating, from the clock-pin energy alone:

============ =============== ============= ================== ================
file         accesses (w/r)  ungated mW    gated, full window gated, workload
============ =============== ============= ================== ================
ring (8)     36 / 48         71.607        43.158             37.624
survivor (8) 72 / 12         63.607        35.158             29.624
reverse (8)  6 / 6           58.007        10.592             9.796
all          114 / 66        193.221       88.908             77.044
============ =============== ============= ================== ================

That is 104.3 mW saved at the full window's duty (121.9 mW left on base)
and 116.2 mW at the workload's (110.1 mW left), before the gates' own
power.

Means
-----

Register-file clocks gated by access. Each wrapper has a write gate opened
by its write enable and a read gate opened by its read enable, test enable
scan_en, from ``vd_clock_gate`` (an ICG cell). The clock-tree stage sets the
gates aside while the tree is built, then feeds each from the leaf level of
its decoder's tree nearest its file and places it beside the file's clock
pins (``flow/macro_clock_gates.tcl``, design review P1). The gate is sized
to ICGx5, whose Liberty table gives about 52 ps into 26 fF at the typical
corner; on the layouts the worst register-file clock pin reads 41.5 ps
(``make lp15-macro-slew``, limit 60 ps). This moves the register-file line.
Run 1 put every gate at the leaf level: sign-off's workload power of the
base layout fell from 226.2 to 108.5 mW, the register files from 193.4 to
77.3 mW and the standard cells from 32.8 to 31.3 mW, since the 24
register-file clock buffers of 1.3 went and the 48 gates switch their
25 fF pins only on access (clock tree 8.08 to 6.50 mW).

Hold buffers by endpoint class (``scripts/hold_buffers.py``):

======================= ======= ============= ========= =======
layout                  total   file inputs   scan      other
======================= ======= ============= ========= =======
1.3 base                7,210   4,609         2,120     481
1.3 revised             5,164   3,812         991       361
1.5 base, run 1         5,335   3,652         1,268     415
1.5 revised, run 1      5,457   3,706         1,371     380
1.5 base, run 2         3,971   2,197         1,353     421
1.5 revised, run 2      4,190   2,554         1,258     378
======================= ======= ============= ========= =======

The register files hold 50 ps at every input in their views, and their
clock arrived with the registers' leaves, so the flops that launch their
inputs needed about 50 ps more delay on the fastest path. The ring's write
data from the distributor took the most: 2,145 buffers on 512 pins in run
1, 4.2 a pin, some of them also on the path's setup. Run 2 feeds the ring
files' write gates one level above the leaf level
(``FLOW_MACRO_CLOCK_EARLY=fakeregfile_128x64/wclk``), so that those pins
see the clock about one buffer earlier. The ring's write data then took
717 buffers, and the base layout 3,971 in all. The cost falls on the setup
of the same pins: the class of the sample bus into the ring (distributor to
ring write data) fell from 129.1 to 96.4 ps at the slow corner, and the
worst register-file pin, a reverse write, from 20.8 to 19.5 ps. A trial that
also fed the survivor files' write gates early removed 269 more cells on
base but left setup 5 ps lower, and one with every write gate early took
the base to 58.7% at global route, about 59.0% with the pool, at the lower
edge of its band; neither was taken. Run 2 saved 0.70 mW of the
standard cells on base (108.5 to 107.8 mW) and took utilization from 60.6%
to 59.4% (base) and 66.5% to 65.9% (revised), pool included, both within a
point of their targets.

Registers with a valid of their own. The branch-metric pipelines hold 1,768
flops, which draw 3.48 mW in all (run 1, base). Their stages are valid in
72 of 96 cycles, so a gate keyed to the valid would save at most a quarter
of that, about 0.9 mW before the gates' own power, for a change of the
decoders' RTL beyond the wrappers. It was not taken. The ACS registers
already sit behind a gate keyed to the step. No gate is keyed to the ACS
schedule or to busy.

Measured against predicted
--------------------------

The register files' power of the signed-off 1.5 layouts (the same on both
outlines to 0.02 mW):

============ ========== ================= ================= ==================
file         measured   full window        workload          gap to full window
============ ========== ================= ================= ==================
ring (8)     37.787     43.158            37.624            -12.4%
survivor (8) 29.643     35.158            29.624            -15.7%
reverse (8)  9.830      10.592            9.796             -7.2%
all          77.259     88.908            77.044            -13.1%
============ ========== ================= ================= ==================

The gaps over 10% against the full window come from the workload's
activity, not from the gates: the workload's files are accessed at 3/4 of
the full window's rate over the run, and the prediction from the measured
enables' duty matches the measured power within 0.4% for each file type.
The remaining 0.2 mW of each type is the enables and read-data nets.

Closure runs
------------

======= ============================= ======== ======== ========= ======== ================
run     change                        outline  setup    hold      util.    power (sign-off)
======= ============================= ======== ======== ========= ======== ================
1       gates at the leaf level       base     +23.7    +12.2     60.6%    108.5 mW
1       same                          revised  +29.9 f  +11.7 f   66.5%    not run
2       ring write gates one level up base     +28.4    +13.4     59.4%    107.8 mW
2       same                          revised  +30.2    +12.6     65.9%    108.3 mW
======= ============================= ======== ======== ========= ======== ================

Setup and hold are sign-off's in ps (slow and fast corner), but where marked
f, the flow's. Utilization includes the spare pool. Both runs were judged
at global route first: run 1 base had 0 overflow and +9.0 ps setup there,
run 2 base 0 and +15.7 ps. No ECO repair was needed; the scripted ECO stage
(``flow/9_eco.tcl``) ran and left timing as routed.

Release 1.3 against release 1.5
-------------------------------

======================================== ========== ========== ========== ==========
figure                                   1.3 base   1.5 base   1.3 rev.   1.5 rev.
======================================== ========== ========== ========== ==========
power_mw                                 226.229    107.848    224.853    108.301
  internal                               173.189    55.582     172.046    55.977
  switching                              11.494     10.733     11.263     10.771
  leakage                                3.146      3.133      3.144      3.154
  register files                         193.414    77.259     193.398    77.246
  clock tree with gates                  8.079      6.472      6.890      6.779
  flops                                  15.369     15.294     15.356     15.365
  hold buffers                           1.375      0.746      1.126      0.814
  other logic                            7.992      8.076      8.083      8.096
  standard cells                         32.816     30.589     31.455     31.055
register-file clock edges, workload      100%       23.4%      100%       23.4%
setup, func, SS (ps)                     17.8       28.4       32.8       30.2
setup, func, TT (ps)                     216.9      199.4      234.9      197.3
setup, func, FF (ps)                     269.4      256.9      280.4      255.9
hold, func and shift, FF (ps)            12.3       13.4       12.1       12.6
hold, func, TT (ps)                      23.7       22.4       20.7       17.8
hold, func, SS (ps)                      37.5       33.2       29.7       29.5
setup, shift SS (ps)                     390.3      409.5      469.3      444.3
synthesized cells                        49,729     49,715     49,729     49,715
placed cells (sign-off)                  62,322     57,687     58,790     58,566
hold buffers                             7,210      3,971      5,164      4,190
cell area (um2)                          8,728.7    8,395.8    8,480.0    8,492.5
utilization, pool included               60.9%      59.4%      65.8%      65.9%
SLVT share of cells                      4.43%      2.71%      4.47%      4.94%
core_clk insertion, SS (ps)              363        349        295        313
core_clk insertion, TT (ps)              259        249        211        225
core_clk insertion, FF (ps)              199        192        164        176
clock skew, sign-off (ps)                17.2       22.9       25.2       28.7
core_clk arrival spread, SS (ps)         40.5       63.7       60.1       62.4
core_clk arrival spread, FF (ps)         22.2       33.8       30.7       35.5
register-file clock pin slew, TT (ps)    n/a        41.5       n/a        40.7
IR drop VDD, sign-off                    1.98%      0.73%      2.03%      0.65%
IR drop VSS, sign-off                    2.09%      0.77%      1.98%      0.68%
IR drop VDD, own estimate                2.04%      2.04%      2.12%      2.12%
IR drop VSS, own estimate                2.20%      2.20%      2.14%      2.14%
wire length (um)                         289,007    290,758    289,480    286,704
vias                                     521,428    509,567    514,367    512,537
global-route overflow (tiles)            4          0          1          0
======================================== ========== ========== ========== ==========

The project's own IR estimate (``make lp15-ir-estimate``) gives the timer's
power at a net activity of 0.2 and charges every register-file clock edge,
as if no gate closed, so it reads 232 mW and the drop of release 1.3 to
0.01 point (``make ir-estimate-1-3`` gives the 1.3 column). It is the bound
for a chip grid that does not count on the gating.

WNS by path class at flow extraction (``runs/lowpower_1_5/start_*`` for
1.3, ``base_*`` and ``revised_*`` for 1.5; ps):

============================== ========= ========= ========= =========
setup class, slow corner       1.3 base  1.5 base  1.3 rev.  1.5 rev.
============================== ========= ========= ========= =========
core-AXI crossing              143.3     108.3     149.0     118.1
input ports                    117.6     95.6      152.3     89.9
output ports                   126.9     108.6     128.7     118.0
traceback after survivor read  17.2      27.8      33.1      32.0
ACS loop                       17.8      23.5      31.1      20.1
re-slice assembly              10.0      32.5      27.0      42.4
ring read into branch metrics  53.2      41.7      41.4      51.2
sample bus across the band     142.4     96.4      82.5      103.1
register-file pins             41.5      19.5      43.5      35.2
other                          20.5      35.3      39.4      40.3
============================== ========= ========= ========= =========

============================== ========= ========= ========= =========
hold class, fast corner        1.3 base  1.5 base  1.3 rev.  1.5 rev.
============================== ========= ========= ========= =========
core-AXI crossing              27.6      25.1      28.5      26.7
input ports                    17.8      16.4      15.4      8.8
output ports                   26.6      35.1      20.7      32.9
traceback after survivor read  17.0      13.6      12.7      14.3
ACS loop                       17.1      15.4      15.6      14.7
re-slice assembly              17.0      14.7      13.9      14.1
ring read into branch metrics  17.1      14.7      14.3      15.1
sample bus across the band     15.6      16.1      15.7      15.7
register-file pins             22.7      16.9      13.0      15.8
other                          12.4      14.4      14.0      14.1
============================== ========= ========= ========= =========

The worst path of each class, with its stages, is in the class reports.
The worst register-file pin path of the 1.5 base is a reverse write from a
re-slice assembly flop, whose capture clock passes the decoder's gate, one
tree buffer and the file's write gate (ICGx5, 77 ps at SS into 25 fF); the
1.3 layout reached the same pin through a BUFx12 beside a leaf. The
register-file class lost setup on both outlines for that reason and, on
base, for the ring's earlier write clock. The sample bus into the ring lost
setup on base for the earlier clock; the re-slice and traceback classes
gained from the new placement and the smaller hold repair. The revised
input-port hold (8.8 ps at flow extraction) reads 12.6 ps in sign-off.
Insertion is within 14 ps of 1.3 on base; on revised it rose by 18 ps at
SS with the new tree, and axi_clk follows core_clk within 8.4 ps at every
corner (``make lp15-checks``, limit 20 ps). Sign-off's skew rose by 3.5 to
5.7 ps. The spread of all core_clk register arrivals on base rose from 40.5
to 63.7 ps at SS with the new tree, to about the spread that the revised
1.3 layout already had; the tree builder's skew bound holds within each
gated tree, not across the decoders' gates. Wire length and vias moved by
under 1% and 2.3%.

Tests of the change
-------------------

- ``make lp15-lockstep``: release 1.5's RTL beside release 1.3's on the
  bench's twelve runs at 851 ps, every output port compared in every cycle,
  12 of 12 equal; ``make lp15-lockstep-fails``: a copy of the 1.5 RTL one
  cycle late fails on the pcs port.
- ``make lp15-gating``: each of the 48 register-file clock pins has an edge
  in exactly the cycles with an access of its port, on all twelve bench
  runs; ``make lp15-gating-fails``: a copy with one gate stuck open (decoder
  5's survivor read gate) and one with one stuck closed (decoder 2's reverse
  write gate) each fail on that gate alone in 12 of 12 runs. The locked
  bench passes the stuck-open copy, so this test is the project's answer to
  stuck-open gates; sign-off's mutant draw held no stuck-open gate, and its
  three mutants on the gate lines (a gated clock stuck at 0 on two read
  pins, a gate's clock input stuck at 1) were caught.
- The locked bench passes on the 1.5 RTL, the synthesized netlist and both
  layouts' netlists in sign-off (bench, gatesim), with 98.5% line and 98.4%
  branch coverage and 28 of 30 (18 of 20 control) mutants caught, as in
  release 1.3; the four survivors are release 1.3's, on unchanged lines.
- Equivalence: sign-off's equiv and rtl checks on both layouts, and the
  project's own proofs of both layouts' netlists against the 1.5 RTL (``make
  lp15-equivalence-final``) and of the synthesized netlist
  (``build/lowpower_1_5/equivalence_synth``). The checker was also run on
  the 1.5 synthesized netlist against the 1.3 RTL: it refutes exactly the 48
  register-file clock pins, which by design have no edge in a cycle without
  an access, and it compares the files at their pins only, so it cannot
  show that a file ignores such an edge. No proof of the 1.5 RTL against the
  1.3 RTL was obtained; the lockstep test carries that claim.
- Scan: the floorplan and scan check counts 64 clock gates (16 of 1.3 and
  the 48 new), each with its test enable on scan_en, so every gate is open
  in shift; scan shift through all eight chains of both layouts against the
  1.5 chain table (``make lp15-scan-sim``).
- Sign-off's faults check puts release 1.3's routed layout in 1.5's place:
  its equivalence check catches it at the 48 clock pins. Sign-off takes no
  fault in its goals or its record, so ``make lp15-goal-fails`` judges the
  1.3 layouts with the 1.5 configuration and limits: the power goal fails at
  226.2 mW (base) and 224.9 mW (revised).

Pictures
--------

.. image:: lowpower_1_5_base.png

.. image:: lowpower_1_5_revised.png
