Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it (R1 to R10). A second review of the plan
added two cases on the clock crossing (S1 and S2), faults found later in
the work are listed as F1 to F4, the review of the plan for the 1.25 GHz
grade gave G1 to G5, and the review of the plan for the power recovery of
release 1.5 gave P1 to P5. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With unhalved distances a noiseless all-D0 stream gives candidates
       0, 96, 128 and 128 at step 5, and 128 reads as negative in an 8-bit
       modulo compare.
     - high
     - Pair metrics are halved, which bounds the step spread at 32, the path
       spread at 64 and compared sums at 96. Bounds kept by every step give
       48 as the largest path spread of any input, and 80 for compared sums
       (specification, Metric bound).
     - Bench run ``test=margin``, whose D0 stream at every window start takes
       MARGIN to 48 on every decoder; every MARGIN read at most 48;
       ``tests/cases/spread_bound.py``; RTL assertion on the spread in every
       step; MARGIN register against the model.
   * - R2
     - A block index taken from a free-running pair count breaks at the
       count's wrap, since no binary width is a multiple of the rotation.
     - high
     - Pair-in-block and block counters, each modulo its own length, in the
       distributor and the merge.
     - Bench run ``test=long``; RTL assertions on the counter ranges.
   * - R3
     - Below 24 block steps a window reaches a fifth block, but each block
       is written to three decoders only.
     - high
     - BLOCK_STEPS is never below 24.
     - ``make sizes`` runs the RTL against the model at 3 to 8 decoders.
   * - R4
     - At 3 decoders a ring filled as one circular stream is overwritten
       before the block is re-sliced.
     - high
     - Each ring holds only its decoder's windows, and a window's first
       words replace the previous window's convergence words.
     - ``make sizes`` at 3 decoders; RTL assertion on every ring write;
       live-word table in the specification.
   * - R5
     - A closed clock gate keeps the core reset, the enable flush and
       register clears from an idle decoder.
     - high
     - The gate opens during reset, flush and register commands, and gate
       bits reset to 0.
     - Bench runs ``test=idle_reset`` and ``test=clock_gate``; four-state
       simulation after reset (``tests/xprop``).
   * - R6
     - A 10 um revised strip moves every west pin 16 nm off its track.
     - medium
     - The strip height is a whole multiple of 0.192 um.
     - ``scripts/compare_pins`` between the outlines, seen to fail on a
       shifted pin.
   * - R7
     - D0 sent as (16, 16, 16, 16) with noise (0, 0, +17, +17) at a stream's
       first step decodes as D2, since paths from other start states differ
       in fewer than four pairs.
     - medium
     - The first L = 9 symbols of a stream are checked against the model
       only (specification, Correcting radius).
     - Bench run ``test=restart``; ``tests/cases/start_distance.py``.
   * - R8
     - A clock gate inferred by synthesis has its test enable tied off, so
       its bank shifts only in random cycles.
     - medium
     - The scan step connects every gate's test enable to scan_en.
     - Scan shift simulation through every chain (``tests/scan``); floorplan
       and scan check.
   * - R9
     - With 300 ps of core insertion and 80 ps on axi_clk, a read of a far
       counter misses the 851 ps between the clocks.
     - medium
     - Read data is captured on core_clk beside the register block,
       configuration is registered there, and the two trees are matched.
     - ``scripts/clock_insertion`` at the slow and fast corners; sign-off
       slack on the crossing paths.
   * - R10
     - Sized from synthesized area, the outline misses 60% and 66% once hold
       buffers and growth are added.
     - medium
     - Utilization is measured on the routed layout and the outlines are
       fixed from the first full pass.
     - Floorplan check in CI; utilization script on the routed layout.
   * - S1
     - axi_clk reaches its pin 40 ps after core_clk; a read-data path left
       at zero hold slack then fails by 32 ps.
     - medium
     - The integration notes limit the skew between the two clock pins to
       20 ps, and the constraints add it to the uncertainty of every path
       between the clocks.
     - Sign-off slack on the crossing paths with the added uncertainty.
   * - S2
     - A one-cycle AXI command spans two core cycles, so a status clear can
       erase a parity error that arrives in the second, and an injection
       can arm twice.
     - medium
     - Every command reaches the core as a pulse of one core cycle, and a
       new parity error wins over a clear in the same cycle.
     - Bench run ``test=parity``; RTL assertion on the command width.
   * - F1
     - At 3 decoders the re-slice of a 96-step block takes at least 96
       cycles, so waiting for the merge's release of the previous block made
       block latency grow by about 4 to 12 cycles a rotation until the merge
       stalled.
     - high
     - Alternate blocks are stored in opposite word orders, and a word is
       written once the merge has read the word at its address.
     - Decoder unit bench at 3 decoders (``tests/unit``); ``make sizes``.
   * - F2
     - An encoder with x1' = x1 ^ u2 has states that its subsets never
       reveal, so a window that starts with equal metrics keeps competing
       paths two pair differences away at every step.
     - high
     - The encoder x2' = x0, x1' = x2 ^ u1, x0' = x1 ^ u2 is observable and
       reaches four pair differences from step 9 of a stream.
     - ``tests/cases/start_distance.py`` prints L = 9.
   * - F3
     - A burst within the code's radius that puts more than 31 on one
       sample changes its point bits, which the code does not protect.
     - medium
     - The specification's radius caps one sample at 31, and the bench
       draws bursts within it.
     - Bench run ``test=restart``; model self-check ``tb/vd_model_check.sv``.
   * - F4
     - A write that clears ENABLE flushed the merge after it had read and
       counted up to 16 symbols, so SYMBOL_COUNT exceeded the symbols sent.
     - medium
     - The merge stops reading as soon as the write is seen, before the
       flush.
     - Bench runs ``test=enable`` and ``test=axi_reset``.
   * - G1
     - Release 1.3 base stands at 60.9% of the utilization check's 60% plus
       one point. A tighter synthesis aim at 800 ps, the spare pool and more
       hold buffers would put the grade's base outline over 61%.
     - high
     - Synthesis aims at 720 ps, 1.0's absolute aim, and the flow no longer
       chases scan_en's functional setup, so the grade's base layout uses
       less area than 1.3's. Utilization is reported in every closure run, and
       the pool would give way first.
     - Closure runs in ``runs/grade_1250.rst``; ``make grade-checks``
       (utilization of both grade layouts, pool included).
   * - G2
     - A grade that changes the shared synthesis aim, the 1.1 RTL or the
       flow's defaults moves the 1.0 to 1.3 netlists and layouts, and the 1.3
       edit list misses its nets.
     - high
     - The grade's settings are variables of its own in
       ``grade_1250/grade.mk``, with 1.0's values as the flow's defaults; the
       grade has no RTL change, and its design file names its sources.
     - ``make layout-sums-check`` (in make signoff and CI) against the sums of
       a build of a4e0cf4, and its failing case.
   * - G3
     - REVISION was described as the layout's release, so a second grade
       would read 0x13 against its own interface or fail the locked bench.
     - medium
     - REVISION names the function's release; both grades read 0x13 and keep
       every port's cycle behaviour.
     - ``make grade-lockstep`` (1.3 RTL and the grade's RTL side by side on the
       bench's twelve runs) and ``make grade-lockstep-fails`` (a copy with one
       cycle of extra latency fails).
   * - G4
     - At 800 ps the register files draw 851/800 of the locked power, which
       sign-off's figures do not show, and a chip grid sized for 1.3's share
       could end over 3%.
     - medium
     - The integration notes give the grade's drop per rail and outline and
       what it leaves the chip, beside an own estimate with the register-file
       powers scaled by 851/800.
     - Sign-off's IR check on both grade layouts; ``make grade-ir-estimate``.
   * - G5
     - Timing models written with the SDC's driving cell understate input
       hold at the chip, and a release defined as every layout passing has
       no answer for a grade that misses 800 ps.
     - medium
     - The models are written without a driving cell, as in 1.3, and a grade
       that misses is neither handed off nor released.
     - The hand-off's model read-back and its damaged case with a driving
       cell (``make handoff-fails``); the README's status section.
   * - P1
     - The clock-tree stage takes each register-file clock pin's net as a root
       and hangs both pins of a file on a buffer beside a register leaf below
       it. Behind a gate the root has no register below it, so the stage
       stops, and hanging the pins back on a leaf leaves the gates unloaded.
     - high
     - A 1.5 setting of the stage (``FLOW_MACRO_CLOCK_GATES=leaf``, in
       ``flow/macro_clock_gates.tcl``) takes the gates off their decoders'
       clocks while the tree is built, then feeds each from the leaf level
       nearest its file, sizes it to ICGx5 for the 25 fF pin and places it
       beside the file's clock pins. Unset, the stage is the released one.
     - The 1.5 clock-tree stage on both outlines; ``make lp15-gate``;
       sign-off's clocks and electrical checks on both 1.5 layouts; the 1.0
       base tree rebuilt byte for byte by the changed stage; ``make
       layout-sums-check`` and ``make grade-layout-sums-check``.
   * - P2
     - Gates written into ``rtl/`` would fail the 1.1 and 1.0 sums, the 1.3
       equivalence and the grade's sums.
     - high
     - ``rtl/`` and ``design.json`` stay as 1.3 has them. The 1.5 RTL is
       ``lowpower_1_5/rtl.patch``, applied by make to a copy named by
       ``lowpower_1_5/design.json``; every 1.5 setting is a variable of its
       own in ``lowpower_1_5/lowpower.mk``.
     - ``make layout-sums-check`` against a build of a4e0cf4 and ``make
       grade-layout-sums-check`` against a build of 91a9a44, in make signoff;
       release 1.3's and the grade's sign-off in the same make signoff.
   * - P3
     - With only the block's limits included, a 1.5 layout whose gates never
       close passes sign-off at 226 mW, and a comparison of the cells' share
       against 35 mW would let the gates add 2 mW unseen.
     - high
     - ``signoff/lowpower_1_5.toml`` includes the locked power limit (at most
       150 mW). Release 1.3's routed layout in 1.5's place is a sign-off
       fault. The project holds the cells' share to release 1.3's of the same
       outline (32.8 and 31.5 mW).
     - The fault in both 1.5 sign-off runs, caught by equivalence at the 48
       register-file clock pins, since sign-off takes no fault in its goals
       or record; ``make lp15-goal-fails`` (the power goal fails on both 1.3
       layouts, 226.2 and 224.9 mW); ``make lp15-cell-share`` and ``make
       lp15-cell-share-fails``.
   * - P4
     - The utilization check fails more than a point from its target either
       way, so recovering hold buffers can take the revised outline under 65%,
       and the gates can take the base over 61%.
     - medium
     - Utilization stands beside power and WNS in every closure run. Hold
       buffers are recovered only at the ring files' write pins, whose gates
       are fed one level above the leaf level, which keeps both outlines
       within a point of their targets.
     - Closure runs in ``runs/lowpower_1_5.rst``; ``make lp15-checks``
       (utilization of both 1.5 layouts, pool included).
   * - P5
     - A decoder's traceback and re-slice run after its ACS and past the
       next window's start, so busy never falls at eight decoders. A gate
       keyed to the ACS schedule would stall the output, and one keyed to
       busy never closes.
     - medium
     - No gate is keyed to the schedule or to busy. The register files are
       gated by access, and the registers with a valid of their own were
       weighed from the power breakdown and left ungated.
     - ``make lp15-gating`` (each decoder's busy over the workload, low in 0
       of 3,264 measured cycles, and every file's accesses);
       ``make lp15-breakdown`` (power by unit).
