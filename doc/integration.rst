Integration notes
=================

liskeard-vd is placed four times on the quad-port PHY, once per port, between
the port's equalizer to the north and its crosstalk canceller to the south.
This page lists what the chip must provide and what it can rely on. Ports,
registers and pin order are in :doc:`interface`, the outline and grid in
:doc:`floorplan`. Everything below holds for both outlines unless a table
gives the two apart.

Clocks
------

core_clk runs at 1.175 GHz (851 ps). axi_clk runs at half that rate and must
be divided from core_clk with its rising edges on alternate core_clk edges.
The block times both clocks as one synchronous system, so the chip must keep
the two clock pins of each instance in phase.

=============================================== ==========
requirement                                     limit
=============================================== ==========
skew between core_clk and axi_clk at the pins   20 ps
core_clk period                                 851 ps
axi_clk period                                  1702 ps
clock duty cycle                                50%
=============================================== ==========

The 1.25 GHz grade runs core_clk at 800 ps and axi_clk at 1600 ps, with
the same skew and duty-cycle limits ("Release 1.4: the 1.25 GHz grade").
The 20 ps pin skew is included in the setup and hold uncertainty of every
path between the two clocks inside the block. A larger skew at the chip level
is not covered by the block's sign-off.

In scan shift both clocks run at 100 MHz. scan_en is 1 while the chains
shift and changes between shift and capture cycles, so the shift constraints
time it from its port to every scan flop's SE pin and every clock gate's test
enable, with the scan ports' 3 ns input budget (Port timing).

Resets
------

core_rst_n and axi_rst_n are active low and may be asserted and released
asynchronously. Each passes a two-stage synchronizer on its own clock, so
each clock must run for at least three of its cycles after a release before
the block is used. A pulse on core_rst_n or axi_rst_n must span a rising edge
of its clock, and a shorter one may be ignored. The two resets are
independent: the core reset keeps the register contents, and the AXI reset
clears ENABLE, which stops decoding.

The chip brings the block up in this order.

==== ================================================ =====================================
step action                                           until
==== ================================================ =====================================
1    run core_clk and axi_clk with core_rst_n and     at least 3 cycles of each clock
     axi_rst_n low
2    release both resets, in either order             at least 3 cycles of each clock
3    write CONTROL with ENABLE set                    the write handshake completes at
                                                      core edge T
4    send samples with eq_valid                       eq_valid sampled at T + 3 is step 0
==== ================================================ =====================================

If core_rst_n rises before core edge T', the core-domain registers answer
SLVERR to every transfer whose address handshake completes before T' + 3.
A core reset alone, in mid-stream, drops the stream and clears the counters,
margin monitors and parity status. ENABLE stays set, so eq_valid sampled at
T' + 3 and later is accepted again from step 0. An AXI reset alone clears
CONTROL and CLOCK_GATE, which flushes the stream as a write that clears
ENABLE does (specification, Stream control), and leaves the core-domain
registers as they were.

Port timing
-----------

The budgets below are the specification's and count from the mean clock
arrival at the block's port registers. In sign-off every port is driven by a
BUFx4 cell and loaded with 4 fF.

=============== ====================== ============================
ports           budget outside         clock
=============== ====================== ============================
eq_*            input delay 340 ps     core_clk
pcs_*           output delay 425 ps    core_clk
s_axi_*         850 ps in and out      axi_clk
scan_*          3 ns in and out        both, shift mode only
=============== ====================== ============================

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V in the slow corner
that sets timing. Signals use M1 to M7. The block draws its own straps up to
M7 and the chip's grid on M8 and M9 over its area, pairs of 2 um straps
every 6.25 um.

The chip's bumps stand on a checkerboard of the two rails with a pitch of
25 um, counted from the north-west corner of the die, so the bumps keep
their place over the block in both outlines. The columns lie at x = 4.5 um
and every 25 um east of it, and the first row lies 8.5 um below the north
edge. Each bump feeds the nearest M9 strap of its rail at five points, 4 um
apart, over the 16 um of its pad, 90 points a rail. The points are listed in
each outline's sign-off configuration, which the hand-off carries.

========= ====== ============================ ==================================
outline   rail   bump rows, y (um)            bump columns, x (um)
========= ====== ============================ ==================================
base      VDD    99.5, 49.5                   4.5, 54.5, 104.5, 154.5, 204.5
base      VDD    74.5, 24.5                   29.5, 79.5, 129.5, 179.5
base      VSS    99.5, 49.5                   29.5, 79.5, 129.5, 179.5
base      VSS    74.5, 24.5                   4.5, 54.5, 104.5, 154.5, 204.5
revised   VDD    89.9, 39.9                   4.5, 54.5, 104.5, 154.5, 204.5
revised   VDD    64.9, 14.9                   29.5, 79.5, 129.5, 179.5
revised   VSS    89.9, 39.9                   29.5, 79.5, 129.5, 179.5
revised   VSS    64.9, 14.9                   4.5, 54.5, 104.5, 154.5, 204.5
========= ====== ============================ ==================================

Coordinates count from the south-west corner of each outline's die. The
feed strap lies 1.5 um east of a VDD bump and 1.5 um west of a VSS bump.

The specification allows a static drop of 3% of the supply on each rail,
and the drops of the block and the chip add. The block's own drop from the
feed points, measured by the sign-off runs liskeard_vd-eco_1_1-base and
liskeard_vd-eco_1_1-revised on the release 1.1 layouts (run record
"Release 1.1: registers without read side effects"), leaves the chip the
rest:

========= ====== ============= ============ ======================
outline   rail   block drop    block drop   left to the chip
========= ====== ============= ============ ======================
base      VDD    1.98%         13.9 mV      1.02% (7.1 mV)
base      VSS    2.09%         14.6 mV      0.91% (6.4 mV)
revised   VDD    2.03%         14.2 mV      0.97% (6.8 mV)
revised   VSS    1.98%         13.8 mV      1.02% (7.2 mV)
========= ====== ============= ============ ======================

The chip's drop from its supply to the feed points must therefore stay
under 0.91% on base and 0.97% on revised, on the worse rail. These figures
are estimates, because 193 of the block's 226 mW come from the register
files, whose power comes in part from their typical-only Liberty view.

Scan
----

Eight chains are stitched by location, and the revised outline keeps the
chains of the base's netlist. The table gives the chains of release 1.1. Chains 0 to 6 are clocked by core_clk and
chain 7 by axi_clk, so no chain crosses a clock.

====== ========== ======= ========================
chain  clock      flops   scan_out against scan_in
====== ========== ======= ========================
0      core_clk   1371    inverted
1      core_clk   1369    inverted
2      core_clk   1368    true
3      core_clk   1369    inverted
4      core_clk   1366    true
5      core_clk   1371    inverted
6      core_clk   1372    true
7      axi_clk    107     inverted
====== ========== ======= ========================

Each scan flop shifts out of its inverted output, so the polarity
alternates along a chain. The flop at position 0 holds the bit shifted in at scan_in,
the flop at position 1 its complement, and so on, and scan_out inverts when
the chain has an odd number of flops. The placement stage writes the chain
table, the ECO of release 1.1 takes its removed flops out of it, and the
hand-off carries it as ``scan_chains.txt``: one line for each position of
each chain, with the chain, the position, the flop and its polarity, and a
last line for the chain's scan_out port.

Hand-off views
--------------

``make handoff`` writes the views of each outline of release 1.3 into
``build/handoff/base/`` and ``build/handoff/revised/``, those of the
1.25 GHz grade into ``build/handoff/grade_1250/VARIANT/`` and those of
release 1.5 into ``build/handoff/lowpower_1_5/VARIANT/`` (``make
handoff-1-3``, ``make grade-handoff`` and ``make lp15-handoff`` write one
product's). Each view is read
back once in a session of its own before ``views.sha256`` lists it, and a
view that fails to read stops the build. ``make handoff-fails`` damages a
copy of each base view and requires every read-back to fail on it, and
``make lp15-handoff-fails`` does the same for release 1.5's RTL copy.

Release 1.5's RTL is made by make from ``rtl/`` and its patch, so its
hand-off also carries that RTL in ``rtl_1_5/`` with ``rtl_1_5.sha256``, and
``rtl.sha256`` lists ``rtl/``, ``lowpower_1_5/`` and ``constraints/``. The
read-back applies the patch again to a fresh copy of ``rtl/`` and compares.

A timing model's setup and hold entries are read back against flat timing
of the handed netlist and SPEF. An entry that asks less than flat timing
must be within 1.0 ps, since it could hide a miss at the chip; one that asks
more may be up to 5 ps more, since it only costs margin. Release 1.5's SS
and TT models ask 1.8 ps more hold of s_axi_rready than flat timing gives
(291.6 against 289.8 ps at SS on base), the only entry over 1.0 ps.

=========================== ============= ========================================== ==========================
file                        mode, corner  built by                                   register files
=========================== ============= ========================================== ==========================
liskeard_vd.odb             all           the spare stage, the routed database       
liskeard_vd.def             all           the spare stage, from the same database    
liskeard_vd.gds             all           the DEF streamed by KLayout with the       empty cells, no layout
                                          library layouts (``flow/gds.py``)
liskeard_vd.lef             all           write_abstract_lef on the routed database
liskeard_vd.v               all           write_verilog without fill, decap and taps
liskeard_vd.spef            all           extract_parasitics with the platform's
                                          rules
liskeard_vd_func.sdc        functional    write_sdc after constraints/func.sdc and   10% derate, see below
                                          the common constraints on the database
liskeard_vd_shift.sdc       scan shift    write_sdc after constraints/shift.sdc      10% derate, see below
                                          and the common constraints
liskeard_vd_SS.lib          functional,   write_timing_model on the extracted        minimum period only
                            SS            layout, one session a corner
liskeard_vd_TT.lib          functional,   as above                                   minimum period only
                            TT
liskeard_vd_FF.lib          functional,   as above                                   minimum period only
                            FF
scan_chains.txt             scan shift    the placement stage of the base outline,
                                          less the flops that the 1.1 patch removes
pins/\*.pins                all           ``flow/pins/`` as in the tree
signoff/\*.toml             all           the outline's sign-off configuration as
                                          in the tree, with every file it includes
signoff/includes.txt        all           which configuration includes which
liskeard_vd_spares.txt      all           the spare stage: every spare cell's name,
                                          master, cluster, place, orientation and
                                          tie net
rtl.sha256                  all           the sha256 of every file of ``rtl/`` and
                                          of ``design.json`` in the tree, read back
                                          against the tree
=========================== ============= ========================================== ==========================

The database is in the router's own format, which OpenROAD cannot read, so
other tools take the DEF. The SDC files name the ports and the leaf pins of
the routed netlist. They
set the port budgets with reference to a register clock pin near the mean
arrival, since the tree is built, and they drive every input with BUFx4 from
the slow library. The timing models are written from a copy of the
constraints without that driving cell, so that the chip's own drivers are
not counted twice at the ports. The Liberty read-back holds each
input's setup and hold entries at zero transition to flat timing of the
handed netlist and SPEF without driving cells, within 1 ps, so a model that
counted them fails (``make handoff-fails``). Each corner's model is written
in a session of its own with only that corner's libraries loaded, since with
several loaded the fast model would take the slow corner's clock-to-output
and hide hold misses at the chip; the corners read-back requires the
clock-to-output to fall from SS to TT to FF. The corners are SS at 0.63 V and
100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C.

The register files (fakeregfile_128x64, fakeregfile_64x64 and
fakeregfile_32x46) have a typical Liberty view only, which every corner
uses. The common constraints derate their cell delays to 0.90 early and
1.10 late in place of the 5% that covers on-chip variation elsewhere. Every
figure for a path that starts or ends at a register file is therefore an
estimate at all three corners: the block's internal slack, flat timing of
the netlist and SPEF at the chip, and the minimum period of each clock in
the timing models. No timed path runs between a port and a register file
(found on the base netlist with its SPEF at SS), so the models' port arcs do
not rest on those views.

The read-backs compare each view with figures that the writing session
takes from the routed database.

=========================== =================================================================
view                        read back by
=========================== =================================================================
database                    the router, against the database's instances, nets, wired nets,
                            ports and die
DEF                         OpenROAD with the platform's LEF, against the same figures
LEF                         OpenROAD with the technology LEF: outline, ports and directions,
                            supply pins, and each edge's pins in the order of its pin file
Liberty, each corner        the timer: pins and directions against the LEF, a clock arc to
                            every output, and a setup check on every input that drives a
                            cell; each input's setup and hold at zero transition within
                            1 ps of flat timing without driving cells; then the
                            clock-to-output falls from SS to TT to FF
netlist                     OpenROAD, linked with the platform's cell and macro views at SS,
                            with no unresolved cell and the database's cell count
SPEF                        the timer on the linked netlist: every net with a driver and a
                            load annotated, the nets without a wire counted
SDC, each mode              the timer on the linked netlist, with no warning, and the shift
                            mode's also on the database, where every SE pin and test enable
                            must end a setup and a hold path from scan_en
chain table                 the netlist: each entry shifts from the one before it through
                            buffers and pairs of inverters, and every scan flop is listed
GDS                         the DEF streamed again and compared cell by cell, on every layer
sign-off configuration      each file parsed, with every include present
spare list                  the router, against the database: each spare's master, place,
                            orientation and tie net, and the count of spare cells
=========================== =================================================================

Outlines
--------

Two outlines are delivered. The revised outline is laid out from the base's
closed netlist. It keeps the width and the north edge and gives up a
full-width strip at the south for the grown crosstalk canceller. North and
west pins keep their positions relative to the north-west corner, and south
pins keep their order and x positions, so either outline fits the same
top-level routing to the neighbours.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed release 1.0 layouts of both
outlines. Its only change at the ports is in the register map: SYMBOL_COUNT
counts freely from the core reset and ignores writes, and MARGIN is cleared
by a write alone. No read changes a register (see :doc:`interface`). The
rest is as in release 1.0.

===================================== ==========================================
item                                  release 1.1 against release 1.0
===================================== ==========================================
ports, pin order and pin shapes       unchanged
outline, rows and supply grid         unchanged
bump feed points                      unchanged
register map                          SYMBOL_COUNT RO and free-running, MARGIN
                                      cleared by writes only
scan chains                           16 flops fewer in chains 0 to 4, so
                                      scan_out of chains 0 and 3 is now
                                      inverted against scan_in
cells                                 47 removed and 25 tie cells added on
                                      base, 45 and 25 on revised
placement of the 1.0 cells            unchanged (none moved or resized)
timing models                         written again from the ECO'd layouts
===================================== ==========================================

Software that read SYMBOL_COUNT as a count since the last read must take the
difference of two reads modulo 2\ :sup:`32` instead, and must write MARGIN
to clear it. Test programs that shift a known pattern through the chains
must use the release 1.1 chain table, which the hand-off carries.

Metal-only changes
------------------

From release 1.2 a logic fix can be made on the base layers of either
outline, with new metal and vias only. The spare list of the hand-off
(``liskeard_vd_spares.txt``) gives every spare cell's name, master, cluster,
place, orientation and tie net, and from release 1.3 whether a release has
used it (``used``, with the tie net column ``-``) or not (``free``).
:doc:`floorplan` describes the pool. Spares are chosen from the cluster
nearest the logic to be changed. In release 1.2 no cell was more than 30 um
(Manhattan) from a spare of each function; release 1.3 used 19 spares, and
the reach that remains is in ``reach.txt`` of each 1.3 layout.

A change is written as a list of edits, one a line, and applied by
``eco/metal_eco.tcl`` to the released database:

=================================== ==========================================================
edit                                effect
=================================== ==========================================================
``release CELL PIN``                takes a spare's input off its cluster's tie net
``cut CELL PIN``                    takes any pin off its net
``connect CELL PIN NET``            puts a released spare pin, an open spare output or a cut
                                    pin onto NET, which is made if it is new
=================================== ==========================================================

The stage stops if a cell, place, orientation or fill cell changes, if a
pin that is neither a spare's nor a cut one is connected, if a net changes
its pins without an edit, or if a touched net is left with fewer than two
pins. It routes only the touched nets, with every other wire kept, and make
then compares every other net of the DEF with the released one.
``make metal-eco METAL_EDITS=FILE METAL_VARIANT=base METAL_DIR=DIR`` runs it,
and ``eco/1_2/rehearsal.txt`` is an example, which wires two spare
inverters as a buffer into a register-port net.

A spare flop's clock, data, scan-in and scan-enable pins all sit on the tie
net. A change that uses one releases them, connects the clock pin to the
leaf net of the needed clock that ``clusters.txt`` of the spare stage names
for its cluster, and ties or connects scan-in and scan-enable. The flop is
outside the scan chains unless the change stitches it in, and the chain
table must then be updated.

These checks show a change to be metal-only and correct:

- sign-off's frozen check with keep = ["base_layers"] against the released
  DEF, which holds the same cells in the same places, fill included
  (``signoff/rehearsal_1_2.toml``, run with ``--only frozen``), and which
  fails on a copy with one cell moved or added (``make rehearsal-fails``),
- the equivalence of the changed layout's netlist with the changed RTL,
- and a whole sign-off run of the changed layout, with the release's
  configuration.

The rehearsal of release 1.2 passed the first two on the base outline
(``runs/spares_1_2.rst``). It is not part of the release.

Release 1.2
-----------

Release 1.2 adds the spare-cell pool to the routed release 1.1 layouts of
both outlines. It changes the layout only.

===================================== ==========================================
item                                  release 1.2 against release 1.1
===================================== ==========================================
ports, pin order and pin shapes       unchanged
outline, rows and supply grid         unchanged
register map and function             unchanged
scan chains and chain table           unchanged
cells                                 576 spare cells and their 32 tie nets
                                      added on each outline
placement of the 1.1 cells            unchanged (none moved, resized or
                                      removed)
wires of the 1.1 nets                 unchanged
timing models                         written again from the 1.2 layouts
hand-off                              the spare list added
===================================== ==========================================

Release 1.3
-----------

Release 1.3 adds two register fields by a change of metal alone on the
routed release 1.2 layouts of both outlines (see :doc:`interface`, "Changes
from release 1.2"). Software can clear every decoder's MARGIN in one core
cycle by writing CONTROL with bit 1 set, so that all decoders measure their
spread over the same interval, and can read the function's release in
ID[23:16] (0x13). A write to CONTROL keeps ENABLE in bit 0 as before, so a
driver for release 1.2 that writes bit 1 as 0 sees no change.

===================================== ==========================================
item                                  release 1.3 against release 1.2
===================================== ==========================================
ports, pin order and pin shapes       unchanged
outline, rows and supply grid         unchanged
register map                          CONTROL[1] MARGIN_CLEAR, ID[23:16]
                                      REVISION
scan chains and chain table           unchanged (no spare flop used)
cells, places and fill                unchanged (base layers as in 1.2)
spares                                19 used in clusters b1 and d1r0, marked
                                      ``used`` in the spare list
wires                                 37 nets routed again on M2 to M7, 19 of
                                      them new; every other net as in 1.2,
                                      but one net of the revised outline that
                                      the router moved beside a new pin
timing models                         written again from the 1.3 layouts
===================================== ==========================================

Test programs keep the release 1.2 chain table. The edits are in
``eco/1_3/edits.txt`` and the record of the change in ``runs/eco_1_3.rst``.

Release 1.4: the 1.25 GHz grade
-------------------------------

Release 1.4 adds a second speed grade of the release 1.3 function, for the
chip's faster bin: core_clk at 800 ps (1.25 GHz, 2.5 GBd per pair) and
axi_clk, divided by two from it, at 1600 ps. The 1.175 GHz layouts of
release 1.3 stay as released, so the block comes in two grades of the same
function, each in both outlines. The grade is synthesized and laid out
again from the 1.3 RTL, and every port behaves cycle for cycle as in
release 1.3. Both grades read 0x13 in REVISION, which names the function,
so software tells them apart by the chip's own identification.

===================================== ==========================================
item                                  1.25 GHz grade against release 1.3
===================================== ==========================================
clocks                                core_clk 800 ps, axi_clk 1600 ps, the
                                      same 20 ps pin skew and 50% duty cycle
port budgets                          unchanged in ps (eq 340 in, pcs 425 out,
                                      AXI 850), so a larger share of the
                                      period
ports, pin order and pin shapes       unchanged, on both outlines
outline, rows, supply grid, bumps     unchanged
register files                        the same 24, in the same places
register map, reset, flush            unchanged, REVISION reads 0x13
cells and wires                       a new synthesis and layout (50,460
                                      synthesized cells, 59,077 placed on
                                      base)
scan chains and chain table           new, from the grade's own placement
spare pool                            the 1.2 pool, placed by the same stage
timing models                         written from the grade's layouts at
                                      800/1600 ps, without a driving cell
sign-off configuration                ``signoff/grade_1250.toml``
===================================== ==========================================

The hand-off of the grade stands beside that of release 1.3, in
``build/handoff/grade_1250/VARIANT/``, with the same views. A chip that
takes the grade uses its timing models, netlist, SPEF, SDC and chain table,
since cell and net names differ from release 1.3's; pins, LEF abstract and
outline are interchangeable.

The grade's chains, stitched by location in its base layout and kept by the
revised one:

====== ========== ======= ========================
chain  clock      flops   scan_out against scan_in
====== ========== ======= ========================
0      core_clk   1369    inverted
1      core_clk   1370    true
2      core_clk   1369    inverted
3      core_clk   1370    true
4      core_clk   1369    inverted
5      core_clk   1370    true
6      core_clk   1369    inverted
7      axi_clk    107     inverted
====== ========== ======= ========================

At 800 ps the block draws more: switching and the register files' clock
energy rise with the clock. Sign-off's workload power of the grade is
237 mW on base, against 226 mW for release 1.3, but its register-file
figures are the specification's 1.175 GHz ones. The project's own estimate
(``make grade-ir-estimate``) scales the register files' specified power by
851/800 as well, and reads a little higher than sign-off on release 1.3
(2.20% against 2.09% on base VSS), so it is the bound that the chip's grid
should be sized for. The drop of the block from its feed points, and what
it leaves the chip of the 3% on the worse rail:

========= ====== ================ ================ ==================
outline   rail   sign-off, grade  own, scaled      left to the chip
========= ====== ================ ================ ==================
base      VDD    2.09% (14.6 mV)  2.17% (15.2 mV)  0.83% (5.8 mV)
base      VSS    2.20% (15.4 mV)  2.34% (16.4 mV)  0.66% (4.6 mV)
revised   VDD    2.14% (15.0 mV)  2.25% (15.8 mV)  0.75% (5.2 mV)
revised   VSS    2.09% (14.6 mV)  2.27% (15.9 mV)  0.73% (5.1 mV)
========= ====== ================ ================ ==================

The last column is 3% less the larger of the two figures. A chip grid
sized for release 1.3's share, 0.91% of the supply on base, does not cover
the grade: with the grade's own estimate the chip may drop only 0.66% on
base and 0.73% on revised, on the worse rail, against 0.91% and 0.97% for
release 1.3. The figures are estimates, since 203 of the 237 mW come from
the register files, whose views are typical only.


Release 1.5: power recovery at 1.175 GHz
----------------------------------------

Release 1.5 is the 1.175 GHz product with each register file's write and
read clocks gated by access (specification, Clock gating). The function,
the register map with REVISION 0x13, the pins, the outlines and the timing
at 851/1702 ps are release 1.3's; the block was synthesized and laid out
again, so cells, nets and the chain table are new. Release 1.3's layouts
and the 1.25 GHz grade stay as released, and the grade keeps release 1.3's
power.

===================================== ==========================================
item                                  release 1.5 against release 1.3
===================================== ==========================================
ports, pin order and pin shapes       unchanged, on both outlines
outline, rows, supply grid, bumps     unchanged
clocks, port budgets, timing          unchanged (851/1702 ps)
register files                        the same 24, in the same places, each
                                      port's clock behind a gate of its own
register map, reset, flush            unchanged, REVISION reads 0x13
clock gates                           64 (48 new, ICGx5 beside the files),
                                      every test enable on scan_en
cells and wires                       a new synthesis and layout (49,715
                                      synthesized cells, 57,687 placed on
                                      base)
scan chains and chain table           new, from release 1.5's own placement
spare pool                            the 1.2 pool, placed by the same stage
timing models                         written from the 1.5 layouts, without a
                                      driving cell
sign-off configuration                ``signoff/lowpower_1_5.toml``
===================================== ==========================================

Sign-off's workload power at 851 ps, by class (mW):

=============================== ========= ========= ========= =========
class                           1.3 base  1.5 base  1.3 rev.  1.5 rev.
=============================== ========= ========= ========= =========
register files                  193.4     77.3      193.4     77.2
clock tree with its gates       8.1       6.5       6.9       6.8
flops                           15.4      15.3      15.4      15.4
hold buffers                    1.4       0.7       1.1       0.8
other logic                     8.0       8.1       8.1       8.1
total                           226.2     107.8     224.9     108.3
=============================== ========= ========= ========= =========

The register files' power views are typical only and charge 1.345 pJ on
every edge of rclk and wclk alike, whatever the access; the saving is this
model's figure, and silicon memories that draw less on an idle edge would
save less. Sign-off's figure also leaves out the 0.013 pJ per transition
that the views give the address, data and mask pins, about 7.3 mW on this
workload. The workload runs each file at three quarters of a full window's
access rate, so a port at full rate draws about 15% more in the files
(88.9 mW against 77.3 mW by the same views).

The static drop of the block, and what it leaves the chip of the 3% on the
worse rail:

========= ====== ================ ================== ====================
outline   rail   sign-off, 1.5    own, every edge    left to the chip
========= ====== ================ ================== ====================
base      VDD    0.73% (5.1 mV)   2.04% (14.3 mV)    2.27% or 0.96%
base      VSS    0.77% (5.4 mV)   2.20% (15.4 mV)    2.23% or 0.80%
revised   VDD    0.65% (4.5 mV)   2.12% (14.8 mV)    2.35% or 0.88%
revised   VSS    0.68% (4.8 mV)   2.14% (15.0 mV)    2.32% or 0.86%
========= ====== ================ ================== ====================

The first figure of the last column counts on the gating, the second does
not: the project's own estimate (``make lp15-ir-estimate``) charges every
register-file clock edge, as release 1.3 draws. A chip grid sized for
release 1.3 covers release 1.5 either way.

An integrator takes release 1.5's timing models, netlist, SPEF, SDC and
chain table from ``build/handoff/lowpower_1_5/VARIANT/``, since cell and net
names differ from release 1.3's. Pins, LEF abstract, outline and timing
budgets are interchangeable with release 1.3's. The chains, stitched by
location in the base layout and kept by the revised one:

====== ========== ======= ========================
chain  clock      flops   scan_out against scan_in
====== ========== ======= ========================
0      core_clk   1369    inverted
1      core_clk   1370    true
2      core_clk   1369    inverted
3      core_clk   1370    true
4      core_clk   1369    inverted
5      core_clk   1370    true
6      core_clk   1369    inverted
7      axi_clk    107     inverted
====== ========== ======= ========================
