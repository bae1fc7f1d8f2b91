Synthesis at full size and the decoder count
============================================

The first full synthesis ran on the complete RTL as soon as it compiled, at
the planned six decoders, with the settings of ``tools/synth.tcl``: the ASAP7
slow corner in RVT, LVT and SLVT, registers kept as the RTL names them, no
register stored inverted, flops without a scan twin barred, and the functional
constraints. A run takes 20 to 30 s on four threads. The synthesis tool's own
figures rest on its estimate of the layout (wires, clock tree and port
buffers)::

  Note: [FLOW-040] 36123 cells, 7236 of them registers, area 8542.8; the clock
  of 851 ps is met with 3 ps to spare, by an estimate of the layout

Decoder count
-------------

The count grows by about 5,900 cells a decoder on a base of about 600, so the
planned 77,000 cells would take some 13 decoders. The accepted range ends at
8, which is therefore the size nearest to 77,000, and the RTL default was set
to 8. Even there the block has about 49,700 cells, 35% fewer than planned.
The design was neither padded nor shrunk to reach the figure. At 8 decoders
BLOCK_STEPS is 24 and each decoder starts a window every 96 cycles.

The sizes were compared with ``make synth-size-N``, first with the tool
aiming at the full period and then again with the settings kept below:

========= ============ ============ ========= =========== ======
DECODERS  cells, aim 1 cells, final registers area (um2)  SLVT
========= ============ ============ ========= =========== ======
3         18,332       19,385       3,756     4,415       13.1%
4         24,275       25,609       4,934     5,849       12.9%
5         29,968       32,000       6,117     7,313       14.7%
6         36,378       38,851       7,302     8,813       18.7%
7         41,801       44,066       8,490     10,166      13.4%
8         47,711       49,474       9,681     11,569      13.6%
========= ============ ============ ========= =========== ======

The last three columns are for the final settings. The default build
(``make synth``) on the RTL of 06:04 gave 49,749 cells, 9,699 registers and
11,604 um2 at 8 decoders.

Margin for the layout
---------------------

Aiming at the full period, the build met 851 ps with 0 to 4 ps to spare at
every size, which leaves the layout nothing for wires and repair. The tool
was then asked to aim at a share of the period (``SYNTH_AIM``), on the same
RTL at 8 decoders:

====== ======== =========== ============== ======
aim    cells    area (um2)  slack by the   SLVT
                            estimate (ps)
====== ======== =========== ============== ======
1      47,754   11,385      0              8.2%
0.9    49,258   11,525      86             16.4%
0.85   49,749   11,604      129            15.0%
====== ======== =========== ============== ======

An aim of 0.85 buys 129 ps for 4% more cells and 2% more area, and SLVT stays
well under the specification's 35%, so it is the setting now in
``tools/tools.mk``.

Timing
------

With that margin the latest paths, by the estimate, are the add-compare-select
loop and the traceback's four chained steps::

  Path from g_column[1].u_decoder.metrics.step_first$_DFF_P_/QN
         to g_column[1].u_decoder.acs.path_metric[59]$_DFF_P_/D:
         arrives at 682.869, is needed at 684.061, slack 1.192
   156.953  INVx5 (the window-start flag, 35 loads behind two inverters)
   194.320  OR2x2 (the predecessor's metric forced at a window start)
   462.068  four FAx1 (the branch metric sums)
   577.697  MAJx2, XNOR2x2 (the modulo compare)
   682.869  AND2x2, AO32x1, AO221x1 (the select decode and the 4:1 choice)

  Path from g_column[0].u_decoder.traceback.word[57]$_DFFE_PP_/QN
         to g_column[0].u_decoder.traceback.group_subsets[1]$_DFFE_PP_/D:
         arrives at 699.570, is needed at 701.733, slack 2.163

The window-start flag costs about 160 ps at the head of the loop, since it
reaches every adder input before the sums start. Forcing the metrics after
the compare, or loading zeros at the end of the previous window, would take
it off the loop. No RTL path misses 851 ps. The PCS outputs leave the merge's
registers directly and have 20 ps left in the estimate, which counts the
clock tree's delay against the port budget.

A plain timing of the netlist (``report_checks``, ideal clocks and no
buffers) shows a worst slack of -120 ps. Its worst paths run through nets
that the tool leaves to the flow's buffering, such as an INVx1 that drives 19
write-mask pins of a survivor memory (87 fF, a slew of 1.2 ns), so that figure
is not a property of the RTL.

Clock gates
-----------

Only the instantiated gates (two for each decoder) are in the netlist.
Inferring gates for enabled banks was tried at six decoders:

================================ ======== ======== ============= ==========
setting                          gates    cells    area (um2)    slack (ps)
================================ ======== ======== ============= ==========
none (kept)                      6        34,518   8,345         4
inferred, any bank               824      29,418   7,994         3
inferred, 32 bits and more       116      30,757   8,019         5
================================ ======== ======== ============= ==========

The gates save 4 to 5% of the area but put 116 to 824 gated branches into the
clock tree, each of which the scan step must also connect to scan_en. Area is
not short and the tree builder balances gated branches coarsely, so no gate
is inferred.

Checks
------

* Equivalence with the RTL: proved for the default netlist in about 25 s (24
  macros compared at their pins, both clocks listed, pulse rules off), and
  earlier at 6 decoders in 19 s. The RTL holds an x constant, so the check
  lets an x of the RTL take any value.
* SLVT share of the default netlist: 14.98%.
* Sign-off's constraint checks (``signoff run --early``) on the netlist at 6
  decoders: lock, sdc, constrained and exceptions passed in both modes, against
  a stand-in for ``design.json``, which did not exist yet. The first attempt
  failed the sdc check in shift mode, because the specification's port budgets
  name the functional mode alone::

    fail input_delay/shift: eq_sample[0], eq_sample[10], eq_sample[11] and 62
      more: no [[timing.port]] gives input_ns (the SDC has [0, 0.34] ns as
      written at SS)

  The sign-off configuration now gives the functional ports their functional
  budgets in shift mode too, and the scan ports half a core period in the
  functional mode.

The same checks on the first placed layout of the base outline passed in
both modes, with taps (5 of 5 items), and the netlist written from its routed
database, with scan flops and chains, was proved equal to the RTL with scan_en
held at 0 (26 s, 4,241 tap cells dropped as cells without function).

Not checked here: timing after placement, and hold.
