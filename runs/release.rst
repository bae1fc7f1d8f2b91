Release 1.0
===========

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
--------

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
----------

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
---------------------

The register files' views are typical only, so every figure of a path or of
power through them is an estimate. The kit has no antenna rules and no
current-density limits. The DRC deck ran on a sample of 49 of the die's 242
windows, as sign-off draws them. The property proofs of three mutants
(``make mutant-proofs``) hold from reset and are not equivalence proofs of
the whole design.
