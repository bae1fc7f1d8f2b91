Releases
========

Each release was built from a fresh clone of its commit with an empty build
folder, a new link to a folder under /var/cache, and every router session
ran at 8 threads, as ``tools/tools.mk`` pins it.

Release 1.7
-----------

Release 1.7 times scan_en in the shift mode and has CI judge every
product's layouts (``runs/scan_en_1_7.rst``). Its release commit is
8dd7a4a; the commits after it that carry this record change only
documents. Release 1.6 (34c0ddf) changed only documents, and these runs
cover its text too.

Three fresh clones of 8dd7a4a ran side by side, each with an empty build
folder under /var/cache:

- ``make signoff``, the whole of it in one clone, passed in
  163 minutes: the three products' layouts built once, their
  hand-offs with the new scan_en read-back, a whole ``signoff run`` of
  each of the six layouts, the revised 1.3 base-layer check and every
  product's own checks, ``make layout-sums-check``,
  ``grade-layout-sums-check`` and ``lp15-layout-sums-check`` among them,
  all equal.
- ``make release`` passed in 88 minutes in a second clone, after ``make
  flow-final eco-synth eco-equivalence spares-gds eco13-synth eco13-gds
  grade-gds lp15-gds`` had built what it judges. A first attempt in the
  same clone, after building the layouts without ``eco13-synth``, failed
  the 1.3 base run on gatesim, size, equiv, faults and record for want of
  the synthesized netlist, and was stopped.
- CI's dry run (``.ci/run`` with an empty HOME) passed 43 steps and failed
  none in 66 minutes. Its new steps took 19 minutes between them: the
  grade's and release 1.5's pool stages (52 and 57 s), gates (12 and
  13 s), ``--early`` runs (83 to 111 s each), final-netlist proofs (15 to
  21 s each) and checks (81 and 86 s), and the 1.5 gate's damaged
  layouts (53 s).

The machine's memory peaked at 42 GB of 47 with the three running.

Verdicts of ``make release``::

    SIGNOFF PASS liskeard_vd-eco_1_3-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-eco_1_3-revised: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-grade_1250-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-grade_1250-revised: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-lowpower_1_5-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-lowpower_1_5-revised: 31 passed; not applicable: antenna, rebuilt, levels

Verdicts of ``make signoff``::

    SIGNOFF PASS liskeard_vd-eco_1_3-base: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-eco_1_3-revised: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PARTIAL liskeard_vd-eco_1_3_frozen-revised (not signed off): 6 passed; not run: ...
    SIGNOFF PARTIAL liskeard_vd-rehearsal_1_2-base (not signed off): 1 passed; not run: ...
    SIGNOFF PASS liskeard_vd-grade_1250-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-grade_1250-revised: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-lowpower_1_5-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-lowpower_1_5-revised: 31 passed; not applicable: antenna, rebuilt, levels

The ``make signoff`` clone stood in a folder from which sign-off's lock
check could not reach the specification's locked copies until its two 1.3
runs had begun, so those two read lock as not applicable; every later run
of that clone and all six runs of ``make release`` passed lock. The record
check held every run's figures to ``runs/signoff.csv``.

Release 1.5
-----------

Release 1.5 adds the power recovery of the 1.175 GHz product beside the
unchanged release 1.3 layouts and the 1.25 GHz grade. Its release commit is
0aaa6ac; the commits after it that carry this record change only
documents.

Each product from a clone of its own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the three products' parts one after the other, and
``make release`` theirs. Each part was run from a fresh clone of 0aaa6ac of
its own; the whole ``make signoff`` and ``make release`` were not run in one
clone. The parts below took 172 minutes of ``make signoff`` and 87 of ``make
release`` between them, on a shared machine, and one clone would have built
the 1.3 layouts once instead of three times, so the whole would likely have
ended within three hours; it was not run because the session had too little
time left for it after the runs that the machine stopped (below).

- Release 1.5: ``make lp15-signoff`` passed in 65 minutes (the 1.3 layouts
  that its fault, pin comparison and goal case read, the 1.5 RTL copy and
  synthesis, both 1.5 layouts with the pool to GDS, their hand-off, a whole
  ``signoff run`` of each and the own checks), and ``make lp15-release`` in
  27 minutes. Its synthesized netlist and both DEFs were byte for byte those
  of the working build that the record was made from.
- Release 1.3's product: ``make signoff-1-3`` passed in 59 minutes (the
  1.1 and 1.0 RTL derived and checked by sum, the 1.0 to 1.3 layouts to
  GDS, their hand-off, a whole ``signoff run`` of each 1.3 outline, the
  revised base-layer check and the own checks with ``make
  layout-sums-check``, whose eleven files equalled a4e0cf4's build), and
  ``make release-1-3`` in 29 minutes.
- The grade: ``make grade-signoff`` passed in 48 minutes (the 1.3 layouts,
  the grade's synthesis, both grade layouts with the pool to GDS, their
  hand-off, a whole ``signoff run`` of each and the grade's own checks with
  ``make grade-layout-sums-check``, whose five files equalled 91a9a44's
  build), and ``make grade-release`` in 31 minutes.

The two ran side by side; release 1.5's product ran before them, beside the
CI dry run and the stopped attempts below.

Verdicts, release 1.5::

    SIGNOFF PASS liskeard_vd-lowpower_1_5-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-lowpower_1_5-revised: 31 passed; not applicable: antenna, rebuilt, levels

and the same two lines from ``make lp15-release``. The record check (17 of
17 items) held the power to 107.848 and 108.301 mW, and the faults check
caught release 1.3's layout in 1.5's place by equivalence in each run.

Verdicts, release 1.3 and the grade (``make signoff-1-3`` and ``make
grade-signoff``)::

    SIGNOFF PASS liskeard_vd-eco_1_3-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-eco_1_3-revised: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PARTIAL liskeard_vd-eco_1_3_frozen-revised (not signed off): 6 passed; not run: ...
    SIGNOFF PASS liskeard_vd-grade_1250-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-grade_1250-revised: 31 passed; not applicable: antenna, rebuilt, levels

and the 1.3 and grade lines again from ``make release-1-3`` and ``make
grade-release``. The record check held their figures to
``runs/signoff.csv``, and their layouts equal release 1.4's by sum.

Runs stopped by the machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first attempts ran more products side by side. With four jobs (the
three products and a CI dry run) and then with three (release 1.5's
``make lp15-release`` beside fresh 1.3 and grade clones), the kernel's
out-of-memory killer stopped the 1.3 base sign-off run and the grade base
run's routing check (``openroad exited with -9``) at the same point of the
run, so those clones were discarded and run again from fresh clones, two at
a time. No sign-off check failed on its own in any of them.

CI dry run
~~~~~~~~~~

``.ci/run`` with an empty HOME on a fresh clone of 0aaa6ac passed 28 steps
and failed none in 51 minutes, sharing the machine with the product clones,
the new 1.5 steps (lockstep and gating with their failing copies, synthesis
with its proof, the 1.5 flow through detailed routing on both outlines)
taking 10 minutes of it.

Release 1.4
-----------

Release 1.4 adds the 1.25 GHz grade beside the unchanged release 1.3
layouts. Its release commit is 91a9a44; the commits after it that carry
this record change only documents.

Everything from one clone
~~~~~~~~~~~~~~~~~~~~~~~~~

On a fresh clone of 91a9a44 with an empty build folder, ``make signoff``
ran both products end to end in 157 minutes, under the three hours after
which it would have been split: release 1.3's part (``make signoff-1-3``:
the 1.1 and 1.0 RTL derived from ``rtl/`` and checked by sum, synthesis of
the 1.0, 1.1 and 1.3 RTL, both 1.0 outlines to their ECO stage, the 1.1
ECO, the spare pool, the 1.3 edits to GDS, the hand-off of both 1.3
outlines, a whole ``signoff run`` of each 1.3 outline, the revised
base-layer check and the own checks with ``make layout-sums-check``), then
the grade's (``make grade-signoff``: the grade's synthesis, both grade
layouts with the spare pool to GDS, their hand-off, a whole ``signoff
run`` of each and the grade's own checks). A CI dry run shared the machine
with its last five minutes. ``make release`` then ran ``signoff run
--release`` for both 1.3 outlines and both grade layouts in 69
minutes, the CI dry run below beside it for its first 46.

``make signoff``::

    SIGNOFF PASS liskeard_vd-eco_1_3-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-eco_1_3-revised: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PARTIAL liskeard_vd-eco_1_3_frozen-revised (not signed off): 6 passed; not run: ...
    SIGNOFF PASS liskeard_vd-grade_1250-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-grade_1250-revised: 31 passed; not applicable: antenna, rebuilt, levels

``make release``::

    SIGNOFF PASS liskeard_vd-eco_1_3-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-eco_1_3-revised: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-grade_1250-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-grade_1250-revised: 31 passed; not applicable: antenna, rebuilt, levels

In every one of these runs the faults check caught its faults and the
record check (16 of 16 items) held the main figures to ``runs/signoff.csv``:
release 1.3's outlines at setup +17.8 and +32.8 ps, the grade at +22.0
(base) and +16.7 ps (revised), hold +12.1 and +12.5 ps.

The PARTIAL line is the revised outline's base-layer check against its 1.2
layout, which runs only the checks it names, as in release 1.3. The
grade's synthesized netlist and both grade DEFs were byte for byte those
of the product clone below, and the 1.0 to 1.3 netlists and DEFs equal
the sums of the build of a4e0cf4 in both clones; the grade's GDS files
differ only in the dates of their library and cell headers, and are equal
with those zeroed.

Each product from a clone of its own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each product was first run from a fresh clone of its own, of commit
2c9bda4, all three runs below sharing the machine (15 cores, 47 GB) from
their start. In that commit ``make signoff`` and ``make release`` were
release 1.3's alone, as ``make signoff-1-3`` and ``make release-1-3`` are
now; commit 91a9a44 changes only the Makefile, so that ``make signoff``
and ``make release`` run both products, one after the other.

- Release 1.3's product: ``make signoff`` passed in 98 minutes (the 1.1
  and 1.0 RTL derived and checked by sum, synthesis of the 1.0, 1.1 and 1.3
  RTL, both 1.0 outlines to their ECO stage, the 1.1 ECO, the spare pool,
  the 1.3 edits to GDS, the hand-off of both 1.3 outlines, a whole
  ``signoff run`` of each 1.3 outline, the revised base-layer check and the
  own checks, now with ``make layout-sums-check``), and ``make release`` in
  52 minutes.
- The grade: ``make grade-signoff`` passed in 83 minutes (the 1.3 layouts
  that its fault and pin comparison read, the grade's synthesis, both grade
  layouts with the pool to GDS, their hand-off, a whole ``signoff run`` of
  each and the grade's own checks), and ``make grade-release`` in 54
  minutes.

Verdicts, release 1.3's product::

    SIGNOFF PASS liskeard_vd-eco_1_3-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-eco_1_3-revised: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PARTIAL liskeard_vd-eco_1_3_frozen-revised (not signed off): 6 passed; not run: ...

and in ``make release`` the first two again, with frozen, faults and
record (16 of 16) passing in each.

Verdicts, the grade, in ``make grade-signoff`` and again in ``make
grade-release``::

    SIGNOFF PASS liskeard_vd-grade_1250-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-grade_1250-revised: 31 passed; not applicable: antenna, rebuilt, levels

The record check (16 of 16 items) held each run's main figures to the rows
of ``runs/signoff.csv`` that the working build recorded, and the figures
were the same to the last digit: the grade base at setup +22.0 ps and hold
+12.1 ps, the revised grade at +16.7 and +12.5, 237.2 and 237.8 mW, and
release 1.3's outlines at their 1.3 figures. The faults check caught
release 1.3's layout in the grade's place. ``make layout-sums-check``
found the rebuilt 1.0 to 1.3 netlists and DEFs equal to the sums of the
build of a4e0cf4, eleven files, and failed on the damaged table. From the
logs::

    release-1-1-rtl-fails: the check failed on every damaged copy
    release-1-0-rtl-fails: the check failed on every damaged copy
    spares-checks-fail: reach, the wire comparison and the metal-only stage failed on their bad inputs
    eco13-checks-fail: the wire comparison and the spare list failed on their bad inputs
    handoff-fails: every read-back failed on its damaged view
    grade_1250 base handoff: 25 files in build/handoff/grade_1250/base/views.sha256
    grade_1250 revised handoff: 25 files in build/handoff/grade_1250/revised/views.sha256
    SCAN PASS: 8 chains
    PASS the late pcs port fails the lockstep comparison
    ir-estimate-fails: the estimate failed on each bad input

CI
~~

``.ci/run`` ran on a fresh clone of commit 2c9bda4 with an empty HOME,
beside the two product runs above, and gave 24 passed, 0 failed, in 54
minutes, under the 90 that CI may take. Its grade
steps took: the lockstep test 97 s, the grade's synthesis with its
equivalence run 56 s, and the grade's flow of both outlines through
detailed routing 648 s; the 1.0 flow took 444 s and the sign-off mutants
197 s.

A second dry run, on a fresh clone of 91a9a44 with an empty HOME, ran
beside ``make release`` of the release clone and gave 24 passed, 0 failed,
in 46 minutes: the lockstep test 57 s, the grade's synthesis with its
equivalence run 35 s, the grade's flow 612 s, the 1.0 flow 532 s.

Release 1.3
-----------

Release 1.3 is commit a4e0cf4. On a fresh clone of it with an empty build
folder, ``make signoff`` ran end to end in 117 minutes: the 1.1 and 1.0 RTL
derived from ``rtl/`` and checked by sum, synthesis of the 1.0, 1.1 and 1.3
RTL, both 1.0 outlines from floorplan to their ECO stage, the 1.1 netlist
patch with its proofs and the ECO on both routed 1.0 layouts, the spare
pool in both routed 1.1 layouts, the 1.3 edits on both routed 1.2 layouts
to GDS, the hand-off views of both 1.3 outlines with their read-backs, a
whole ``signoff run`` of each 1.3 outline, the revised outline's base-layer
check against its 1.2 layout, and the project's own checks. ``make
release`` then ran ``signoff run --release`` for each 1.3 outline, in
50 minutes. Two CI dry runs, one after the other, shared the
machine with all but the last 10 minutes of ``make signoff``, which is why
it took longer than 1.2's 79 minutes.

Verdicts
~~~~~~~~

``make signoff``::

    SIGNOFF PASS liskeard_vd-eco_1_3-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-eco_1_3-revised: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PARTIAL liskeard_vd-eco_1_3_frozen-revised (not signed off): 6 passed; not run: ...

``make release``::

    SIGNOFF PASS liskeard_vd-eco_1_3-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS liskeard_vd-eco_1_3-revised: 31 passed; not applicable: antenna, rebuilt, levels

Both whole runs include the record check (16 of 16 items), which held the
main figures to ``runs/signoff.csv`` as recorded from the working build
(``runs/eco_1_3.rst``), and the faults check, which caught both faults.
The 1.3 DEFs of both outlines were byte for byte those of the working
build, and the 1.2 DEFs those of the build of commit 0a06429, as
``runs/layout_sums_1_2.txt`` records for an earlier build of the same
tree. From the log of ``make signoff``::

    metal_eco: 37 nets routed again, 19 of them new: ...                                 base and revised
    release-1-1-rtl-fails: the check failed on every damaged copy
    release-1-0-rtl-fails: the check failed on every damaged copy
    eco13-checks-fail: the wire comparison and the spare list failed on their bad inputs
    handoff-fails: every read-back failed on its damaged view

CI
~~

``.ci/run`` ran on a fresh clone with an empty HOME while ``make signoff``
ran. On commit a4e0cf4 it gave 20 passed, 0 failed, in 52 minutes, with
the register-port unit bench's damaged copies in its sizes step (396 s,
against 244 s without them). Commit 2b9bdaf
leaves those to ``make checks`` and changes nothing else, and on it CI
gave 20 passed, 0 failed, in 48 minutes (42 for release 1.2 in the same
kind of dry run, 41 on the CI machine), of which the 1.0 flow took 9.6,
the 1.1 patch and its proofs 5.0, sign-off's mutants 5.1, the sizes and
unit benches 4.1, the early constraint checks of both 1.3 layouts 7.5, and
the 1.3 stage with its reach and path report 1.3.

Release 1.2
-----------

Release 1.2 is commit 0a06429. On a fresh clone of it with an empty build
folder, ``make signoff`` ran end to end in 79 minutes: the 1.0 RTL derived
from ``rtl/`` and checked by sum, synthesis of the 1.0 and 1.1 RTL, both
1.0 outlines from floorplan to their ECO stage, the 1.1 netlist patch with
its proofs and the ECO on both routed 1.0 layouts, the spare pool in both
routed 1.1 layouts to GDS, the hand-off views of both 1.2 outlines with
their read-backs, a whole ``signoff run`` of each 1.2 outline, the revised
outline's placement check against its 1.1 layout, and the project's own
checks, the rehearsal included. ``make release`` then ran ``signoff run
--release`` for each 1.2 outline, in 32 minutes. CI's dry run below ran on the
machine at the same time as the first 42 minutes of ``make signoff``.

Verdicts
~~~~~~~~

``make signoff``::

    SIGNOFF PASS liskeard_vd-spares_1_2-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS liskeard_vd-spares_1_2-revised: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL liskeard_vd-spares_1_2_placement-revised (not signed off): 6 passed; not run: ...

``make release``::

    SIGNOFF PASS liskeard_vd-spares_1_2-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS liskeard_vd-spares_1_2-revised: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both whole runs include the record check, which held the main figures to
``runs/signoff.csv`` as recorded from the working build
(``runs/spares_1_2.rst``): setup +17.8 ps and hold +12.3 ps on base, setup
+32.8 ps and hold +11.9 ps on revised. The 1.2 DEFs of both outlines and the
rehearsal's DEF were byte for byte those of the working build, and the 1.0
netlist and the 1.0 and 1.1 DEFs of both outlines those of the build of
commit 6369347 (``runs/layout_sums_1_1.txt``).

From the log of ``make signoff``::

    spares: 576 spare cells placed, 628 fill cells taken out under them                  base
    compare_wires: 65506 nets of the start, 0 changed, 0 removed, 32 added               base
    spares: 576 spare cells placed, 666 fill cells taken out under them                  revised
    compare_wires: 61974 nets of the start, 0 changed, 0 removed, 32 added               revised
    metal_eco: 4 nets routed again, 2 of them new: _000062_ rehearsal_between rehearsal_load spare_b2_tie
    PASS  frozen       1 of 1 items passed, 121 s                                        rehearsal, base_layers

CI
~~

``.ci/run`` ran on a fresh clone of commit 0a06429 with an empty HOME. It
gave 19 passed, 0 failed, in 42 minutes (44 for release 1.1), of which the
1.0 flow took 10.3, the 1.1 patch and its proofs 4.3, the ECO 1.4, the spare
pool and its reach 1.8, and the early constraint checks of both 1.2 layouts
7.4.

Release 1.1
-----------

Release 1.1 is commit 6369347. ``make signoff`` ran end to end in 79
minutes: synthesis of the frozen 1.0 RTL, both 1.0 outlines from floorplan
to their ECO stage (base first), the 1.1 sources and their synthesis, the
netlist patch of both outlines with its equivalence runs, the ECO on both
routed 1.0 layouts to GDS, the hand-off views of both ECO'd outlines with
their read-backs, a whole ``signoff run`` of each ECO'd outline, the revised
outline's placement check against its 1.0 layout, and the project's own
checks. ``make release`` then ran ``signoff run --release`` for each ECO'd
outline, in 37 minutes. The machine ran nothing else meanwhile.

Verdicts
~~~~~~~~

``make signoff``::

    SIGNOFF PASS liskeard_vd-eco_1_1-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS liskeard_vd-eco_1_1-revised: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL liskeard_vd-eco_1_1_placement-revised (not signed off): 6 passed; not run: ...

The third run is the revised outline's placement check, which runs only
lock, design, bench, placement, frozen and goals by design, and passed all
six.

``make release``::

    SIGNOFF PASS liskeard_vd-eco_1_1-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL liskeard_vd-eco_1_1-revised (not signed off): 29 passed; failed: mutants; not applicable: ...
            error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=registers.sh:
            Text file busy

The revised run's mutant check stopped before its first mutant, when
sign-off could not start its own copy of the bench, a script that it had
just written. Every other check of that run passed, and the same check had
passed on the same sources in both runs of ``make signoff``, in the base
release run and in the CI run below. The same command, repeated on the same
build at once, passed in 18 minutes::

    signoff run signoff/eco_1_1.toml -D variant=revised --release --out build/signoff_release/revised
    SIGNOFF PASS liskeard_vd-eco_1_1-revised: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both whole runs include the record check, which held the main figures to
``runs/signoff.csv`` as recorded from the working build
(``runs/eco_1_1.rst``). Every figure came out equal to the recorded one:
setup +17.8 ps and hold +12.3 ps on base, setup +32.9 ps and hold +11.9 ps on
revised, drops of 2.09% and 2.03% on the worse rail. The ECO'd DEF of each
outline was byte for byte the one of the working build.

CI
~~

``.ci/run`` ran on a fresh clone of commit e465d0f with an empty HOME, while
the machine also built the first, abandoned release candidate. It gave
18 passed, 0 failed, in 44 minutes, of which the 1.0 flow took 11.5, the
patch and its proofs 5.3, the ECO 2.1 and sign-off's mutants 3.6. The commits
after e465d0f change only the four-state check, which CI does not run, and
the documents.

Netlist patch and ECO
~~~~~~~~~~~~~~~~~~~~~

From the log of ``make signoff``::

    base     patched netlist equal to the 1.1 RTL, exit 0 after 40 s
    revised  patched netlist equal to the 1.1 RTL, exit 0 after 42 s
    1.1 synthesized netlist equal to the 1.1 RTL, exit 0 after 31 s
    eco: 25 cells added, 47 removed, 0 resized          base
    eco: 71 nets routed again                           base
    eco: 25 cells added, 45 removed, 0 resized          revised
    eco: 69 nets routed again                           revised
    netlist_edits: PASS same cells and connections      both

Own checks
~~~~~~~~~~

From the log of ``make signoff``::

    SLVT share 13.37% PASS (limit 35%)                        1.0 synthesized netlist
    SLVT share 14.08% PASS (limit 35%)                        1.1 synthesized netlist
    SLVT share 4.47% PASS (limit 35%)                         base ECO'd layout
    SLVT share 4.51% PASS (limit 35%)                         revised ECO'd layout
    base flow_gate: PASS
    revised flow_gate: PASS
    utilization: 60.6%, target 60% within 1.0 points          base
    utilization: 65.4%, target 66% within 1.0 points          revised
    clock_insertion: slow axi_clk less core_clk 5.2 ps, fast -6.5 ps, within the limit of 20 ps    base
    clock_insertion: slow axi_clk less core_clk 1.1 ps, fast -6.1 ps, within the limit of 20 ps    revised
    check_floorplan: PASS                                     base and revised
    compare_pins: PASS, outlines 108.0 and 98.4 um high
    PASS shift through every chain of build/eco/base/final.v
    PASS shift through every chain of build/eco/revised/final.v
    PASS RTL has no unknown control output after reset
    PASS ../synth/liskeard_vd.v has no unknown control output after reset
    PASS ../base/final.v has no unknown control output after reset
    PASS ../revised/final.v has no unknown control output after reset
    handoff-fails: every read-back failed on its damaged view
    largest path-metric spread: 48
    word_first_held_inverted: exit 1                          the equivalence run fails on a visible mutant
    exit 1 after 139 s                                        the patch with its rectification tie flipped

Every damaged case failed as it must: the SLVT-heavy netlist (66.67%), cut
and swapped chains, the four-state run without one reset, the gate's,
floorplan's and hand-off's damaged copies, the floorplan check's routed
bound on a layout that lost half its cells (41.2%), and the wrong patch.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

As in release 1.0, figures through the register files rest on their
typical-only views, the kit has no antenna rules and no current-density
limits, and the DRC deck ran on 49 of the die's 242 windows. The property
proofs of three mutants hold from reset and are not equivalence proofs of
the whole design. The 1.0 layouts were rebuilt as the ECO's start and not
signed off again here; release 1.0 stays reproducible from its own commit.


Release 1.0
-----------

The release was built from a fresh clone of commit c706659 with an empty
build folder, a new link to a folder under /var/cache. ``make signoff`` ran
end to end in 54 minutes: synthesis, equivalence of the synthesized
netlist, both outlines from floorplan to GDS with their ECO stages (the base
first, then the revised outline from the base's closed netlist), the
hand-off views of both outlines with their read-backs, a whole ``signoff
run`` for each outline, and the project's own checks. ``make release`` then
ran ``signoff run --release`` for each outline. Every router session ran at
8 threads, as ``tools/tools.mk`` pins it.

Verdicts
~~~~~~~~

``make signoff``::

    SIGNOFF PASS liskeard_vd-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS liskeard_vd-revised: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release`` (32 minutes)::

    SIGNOFF PASS liskeard_vd-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS liskeard_vd-revised: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both whole runs include the record check, which held the main figures to
``runs/signoff.csv`` as recorded from the layouts of 8f7161a's tree. Every
figure came out equal to the recorded one: setup +17.8 ps and hold
+16.6 ps on base, setup +32.9 ps and hold +11.9 ps on revised, drops of
2.09% and 2.03% on the worse rail, and the flow's stage figures equal line
for line to those of the working build.

Own checks
~~~~~~~~~~

From the log of ``make signoff``::

    SLVT share 13.37% PASS (limit 35%)                        synthesized netlist
    SLVT share 4.47% PASS (limit 35%)                         base layout
    SLVT share 4.51% PASS (limit 35%)                         revised layout
    base flow_gate: PASS
    revised flow_gate: PASS
    utilization: 60.6%, target 60% within 1.0 points          base
    utilization: 65.5%, target 66% within 1.0 points          revised
    clock_insertion: slow axi_clk less core_clk 5.2 ps, fast -6.5 ps, within the limit of 20 ps    base
    clock_insertion: slow axi_clk less core_clk 1.0 ps, fast -6.1 ps, within the limit of 20 ps    revised
    check_floorplan: PASS                                     base and revised
    compare_pins: PASS, outlines 108.0 and 98.4 um high
    PASS shift through every chain of build/flow/base/final.v
    PASS shift through every chain of build/flow/revised/final.v   (against the base's chain table)
    PASS RTL has no unknown control output after reset
    PASS build/synth/liskeard_vd.v has no unknown control output after reset
    handoff-fails: every read-back failed on its damaged view
    largest path-metric spread: 48
    word_first_held_inverted: exit 1                          the equivalence run fails on a visible mutant

Every damaged case of these checks failed as it must (SLVT share 66.67%
FAIL on the SLVT-heavy netlist, cut and swapped chains, the four-state run
without one reset, and the gate's, floorplan's and hand-off's damaged
copies). The hand-off read back every view of both outlines, among them
SPEF annotation of every net with a driver and a load (65,299 base, 61,765
revised) and the GDS equal to the DEF streamed again on every layer.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

The register files' views are typical only, so every figure of a path or of
power through them is an estimate. The kit has no antenna rules and no
current-density limits. The DRC deck ran on a sample of 49 of the die's 242
windows, as sign-off draws them. The property proofs of three mutants
(``make mutant-proofs``) hold from reset and are not equivalence proofs of
the whole design.
