Release 1.7: scan_en in the shift mode, and CI on every product
================================================================

Release 1.7 mends two checks that were weaker than the specification and
the README said. It changes constraints, sign-off configuration, own checks
and CI, and no layout.

scan_en was timed by no signed-off mode
---------------------------------------

The specification gives the scan ports, scan_en among them, a 3 ns input
budget in the shift mode. ``constraints/func.sdc`` held scan_en at 0 by case
analysis and ``constraints/shift.sdc`` held it at 1, and the grade's shift
constraints source the latter. A port held constant starts no path, so no
signed-off run of any product timed scan_en to a scan flop's SE pin or a
clock gate's test enable, and neither handed shift SDC bounded it. The only
bound was the flow's own functional timing at 425 ps, which the grade's
flow leaves out for setup (``FLOW_SCAN_EN_SETUP = shift``) on the written
reason that sign-off times that setup in the shift mode. That reason was
false, so nothing bounded those ends in the grade's layouts.

The new own check, ``scripts/scan_en_bound.tcl``, finds every SE pin of a
scan flop or clock gate whose net is not tied off (the spare pool's 64
flops are), and requires a setup path and a hold path from scan_en to each.
On release 1.6's shift constraints it failed on the routed layouts (a copy
of release 1.6's ``shift.sdc`` and ``grade_1250/shift.sdc`` beside the
current ``common.sdc``)::

    scan_en_bound: eco_1_3_base_release_1_6_shift setup timed 0 of 9709, worst slack none
    scan_en_bound: eco_1_3_base_release_1_6_shift hold timed 0 of 9709, worst slack none
    scan_en_bound: grade_1250_base_release_1_6_shift setup timed 0 of 9709, worst slack none
    scan_en_bound: grade_1250_base_release_1_6_shift hold timed 0 of 9709, worst slack none

Fix
~~~

The shift constraints no longer hold scan_en. Its paths to all ends are
timed there against the 3 ns budget, and the scan muxes and clock gates are
timed on both inputs, the functional ones at the shift mode's 10 ns. The
functional mode keeps scan_en at 0, since it is static there. The grade
flow's setup false path stays as it is, and its reason is now true.

The flow reads only the functional constraints, so no layout changed. The
rebuilt 1.0 to 1.3 netlists and layouts equal a build of a4e0cf4 by sum
(``make layout-sums-check``), the grade's a build of 91a9a44 (``make
grade-layout-sums-check``) and release 1.5's a build of 0aaa6ac (``make
lp15-layout-sums-check``, whose table ``runs/layout_sums_lowpower_1_5.txt``
is new).

The first whole sign-off runs of both 1.3 layouts with the new shift
constraints failed one check::

    FAIL  crossings    4 of 5 items passed
          fail unlisted/shift: 2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to
          u_axi_reset_sync.first_stage (core_clk), core_rst_n (asynchronous) to u_core_reset_sync.first_stage (core_clk).

With scan_en free, the reset pins reach their synchronizers' first stages
through the scan muxes' functional inputs in the shift mode too. The reset
crossing had been listed for the functional mode alone, so
``signoff/block.toml`` now lists it for the shift mode as well, and the
runs were made again.

Results
~~~~~~~

Whole sign-off runs with ``--record`` on the six layouts, built by make
from the tree of commit 41eae5c (the layouts byte-equal to their releases'
builds):

======================= ============ ============ ============= ============
layout                  sign-off     scan_en ends setup SS (ps) hold FF (ps)
======================= ============ ============ ============= ============
release 1.3, base       SIGNOFF PASS 9,709        +6,556.3      +23.7
release 1.3, revised    SIGNOFF PASS 9,709        +6,591.3      +29.9
grade 1.25 GHz, base    SIGNOFF PASS 9,709        +5,513.9      +29.8
grade 1.25 GHz, revised SIGNOFF PASS 9,709        +5,126.8      +23.0
release 1.5, base       SIGNOFF PASS 9,757        +6,567.0      +33.0
release 1.5, revised    SIGNOFF PASS 9,757        +6,581.4      +24.0
======================= ============ ============ ============= ============

The verdicts::

    SIGNOFF PASS liskeard_vd-eco_1_3-base: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS liskeard_vd-eco_1_3-revised: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS liskeard_vd-grade_1250-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS liskeard_vd-grade_1250-revised: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS liskeard_vd-lowpower_1_5-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS liskeard_vd-lowpower_1_5-revised: 30 passed; not applicable: antenna, rebuilt, levels, record

The shift-mode figures come from sign-off's timing reports
(``timing/shift/SS/sta.tsv`` and ``timing/shift/FF/sta.tsv`` of each run),
counting the endpoints whose path starts at scan_en. The other recorded
figures did not move: setup and hold slack, power, areas and wire length
are those of the earlier record. Exceptions fell by one (the case analysis)
and timed endpoints rose by the 9,709 SE pins of scan flops and clock gates
(9,757 on release 1.5, whose 48 register-file gates add theirs).

The own check on the same layouts, with wires estimated from the
placement and the slow corner alone, so its slack figures are estimates and
its hold figures are not the fast corner's (sign-off's above are the
measure)::

    scan_en_bound: eco_1_3_base ends 9709 (scan flops 9693, clock gates 16), tied spare flops 64
    scan_en_bound: eco_1_3_base setup timed 9709 of 9709, worst slack 6521.3 ps
    scan_en_bound: eco_1_3_base hold timed 9709 of 9709, worst slack 59.6 ps
    scan_en_bound: eco_1_3_base PASS
    scan_en_bound: eco_1_3_revised ends 9709 (scan flops 9693, clock gates 16), tied spare flops 64
    scan_en_bound: eco_1_3_revised setup timed 9709 of 9709, worst slack 6555.0 ps
    scan_en_bound: eco_1_3_revised hold timed 9709 of 9709, worst slack 62.5 ps
    scan_en_bound: eco_1_3_revised PASS
    scan_en_bound: grade_1250_base ends 9709 (scan flops 9693, clock gates 16), tied spare flops 64
    scan_en_bound: grade_1250_base setup timed 9709 of 9709, worst slack 5437.0 ps
    scan_en_bound: grade_1250_base hold timed 9709 of 9709, worst slack 88.0 ps
    scan_en_bound: grade_1250_base PASS
    scan_en_bound: grade_1250_revised ends 9709 (scan flops 9693, clock gates 16), tied spare flops 64
    scan_en_bound: grade_1250_revised setup timed 9709 of 9709, worst slack 5033.3 ps
    scan_en_bound: grade_1250_revised hold timed 9709 of 9709, worst slack 72.1 ps
    scan_en_bound: grade_1250_revised PASS
    scan_en_bound: lowpower_1_5_base ends 9757 (scan flops 9693, clock gates 64), tied spare flops 64
    scan_en_bound: lowpower_1_5_base setup timed 9757 of 9757, worst slack 6540.1 ps
    scan_en_bound: lowpower_1_5_base hold timed 9757 of 9757, worst slack 59.0 ps
    scan_en_bound: lowpower_1_5_base PASS
    scan_en_bound: lowpower_1_5_revised ends 9757 (scan flops 9693, clock gates 64), tied spare flops 64
    scan_en_bound: lowpower_1_5_revised setup timed 9757 of 9757, worst slack 6538.2 ps
    scan_en_bound: lowpower_1_5_revised hold timed 9757 of 9757, worst slack 57.6 ps
    scan_en_bound: lowpower_1_5_revised PASS

``make scan-en-bound-fails`` runs it on the 1.3 base layout with two
damaged copies of the shift constraints, one that holds scan_en at 1 again
and one that adds the grade flow's setup false path. Both fail, the first
with no path of either kind and the second with every hold path but no
setup path. The hand-off reads each handed shift SDC back with the same
check, and ``make handoff-fails`` requires it to fail on a handed SDC with
the case analysis appended.

CI on every product
-------------------

``.ci/run`` built the grade's and release 1.5's layouts only through
detailed routing, and ``flow/7_droute.tcl`` records router violations and
slack without failing on them, so a landing that left negative slack or
router violations on those layouts passed CI. CI now builds each through
the pool stage and runs on each layout what it runs on the 1.3 layouts:
the routed-layout gate, ``signoff run --early`` on the final DEF, the proof
of the last netlist against that product's RTL, and the floorplan, scan
shift and scan_en checks. ``make lp15-gate-fails`` shows the gate failing on
four damaged copies of the base 1.5 layout, one of them a fault of the 1.5
clock-tree stage that no 1.3 layout can show::

    changed by tests/cases/gate_macro_gate_cut.tcl
    clock input of g_column\[0\].u_decoder.reverse.read_gate.u_cell cut
    flow_gate: check_setup FAIL 65 unclocked register/latch pins; 36 unconstrained endpoints: g_column[0].u_decoder.reverse.regfile/rclk; spare_b0_flop_0/
    flow_gate: FAIL
    changed by tests/cases/gate_clock_tight.tcl
    flow_gate: setup FAIL worst slack -455.5 ps at the slow corner
    flow_gate: hold FAIL worst slack -78.4 ps at the fast corner
    flow_gate: FAIL
    changed by tests/cases/gate_drc_marked.tcl
    flow_gate: router_drc FAIL 1 violation in build/lowpower_1_5/damaged/drc_marked/7_droute.drc.rpt
    flow_gate: FAIL
    changed by tests/cases/gate_wire_removed.tcl
    flow_gate: wiring FAIL 1 of 60692 signal nets unrouted: _000001_
    flow_gate: FAIL

Not run or left open
~~~~~~~~~~~~~~~~~~~~

- The shift mode's scan_en timing covers its paths inside the block. The
  chip must still deliver scan_en within the 3 ns budget.
- The grade's scan_en tree has the least setup slack of the products in the
  shift mode, since its flow leaves that setup out; it is far inside the
  budget and no change was made.
