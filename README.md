# liskeard-vd

liskeard-vd is the trellis decoder of one port of a 25 Gb/s twisted-pair
PHY in its low-latency mode. It decodes a 1000BASE-T-style 4D 8-state trellis
code on PAM-8, two 4D symbols per 851 ps core cycle (1.175 GHz, 2.35 GBd per
pair), with eight block-parallel sliding-window Viterbi decoders, each with
three register-file macros, and an AXI4-Lite register port on a synchronous
half-rate clock. It is one flat level, liskeard_vd, in ASAP7, delivered in a
base outline and a revised, shorter one for the grown crosstalk canceller to
the south.

![routed base layout](doc/layout.png)

## Targets and results

The figures below come from the sign-off runs recorded in
`runs/signoff.csv` on the tree of commit fe1737a, on layouts built from the
RTL frozen at ff2db60 and the flow of b8c1e5e (`runs/signoff.rst`). Setup is at the slow corner
(SS, 5% OCV, 10% on the typical-only register files), hold at the fast one.

| target | specification | base | revised |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) |
| core clock | 851 ps | setup +17.8 ps, hold +16.6 ps | setup +25.4 ps, hold +9.4 ps |
| AXI clock | 1702 ps, synchronous | in the same runs | in the same runs |
| throughput | 2 symbols a cycle | 2.00 (bench workload) | same RTL |
| uncertainty | setup 25 ps core, 50 ps AXI, hold 8 ps | as specified, plus 20 ps pin skew between the clocks | same |
| port budgets | eq 340 ps in, pcs 425 ps out, AXI 850 ps | met; port skew 7.9 ps | met; port skew 11.1 ps |
| outline | 2:1, long side north | 216.000 x 108.000 um | 216.000 x 98.400 um (9.600 um strip) |
| utilization | 60% base, 66% revised | 60.6% | 66.1% |
| routing layers | signals M1 to M7, grid on M8 and M9 | M2 to M7, 0 router violations | same |
| SLVT share | at most 35% of cells | 4.5% | 4.9% |
| static IR drop | at most 3% per rail | 2.09% | 2.03% |
| cells | about 77,000 | 49,807 synthesized (DECODERS = 8) | same netlist |
| SRAM macros | 18 at 6 decoders | 24 at 8 decoders | same |
| pins | north and west from the north-west corner, south x kept | reference | equal to 1 nm (`scripts/compare_pins`) |

The design is 35% short of the planned cell count at the largest accepted
decoder count (`runs/synthesis.rst`); it was neither padded nor shrunk.
Sign-off puts the workload's power at 227 mW, of which 193 mW are the
register files: their Liberty gives 6.3 mW each and sign-off adds the
specified 2.5, 1.5 or 0.8 mW on top. The grid is sized for that figure
(`runs/supply_grid.rst`), so the drop would be lower at the specified
macro powers alone. The register files' timing and power views are typical
only, so paths through them and their power are estimates.

## Status

Closed:

- Both outlines pass every sign-off check, each from a whole run of the
  installed `signoff` command, and the project's own checks pass: scan shift
  through all eight chains, the four-state run after reset, utilization,
  clock insertion (axi_clk within 20 ps of core_clk), floorplan and scan
  targets, the routed-layout gate, the SLVT share, and the pin comparison
  between the outlines. Each own check fails on its damaged input.
- The bench passes its twelve runs, with 98.5% line and 98.4% branch
  coverage and 28 of 30 (18 of 20 control) mutants caught. The RTL matches
  the reference model at every DECODERS from 3 to 8.
- Both layouts are proved equal to the RTL, and so to each other, by
  sign-off's equivalence checks and by the flow's own equivalence run.
- The RTL is frozen at ff2db60 and both outlines are fixed
  (`doc/floorplan.rst`).

Open and noted:

- The cell count is 35% under the plan at the largest accepted size.
- The path-metric spread reaches 48 in every stream tried, under the
  specification's bound of 64, so the bound itself is not reached by a test.
- Four mutants survive. By reasoning each changes nothing at eight
  decoders, but sign-off's proof did not decide them, so this is not
  proved (`mutants/mutants.csv` in a run's folder lists them).
- The scan shift simulation runs in the four-state simulator; the same
  netlist in Verilator gave wrong chains and was not used.
- liskeard_vd is one flat level, so no flat timing across a hierarchy is
  needed and none is run.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Python 3, Tcl, the installed sign-off command `signoff`,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). `.ci/run` installs the Debian packages
it needs.

| command | what it does |
|---|---|
| `make bench` | the testbench through sign-off's function checks |
| `make sizes` | the RTL against the reference model at DECODERS 3 to 8 |
| `make synth` | synthesis at full size, with the SLVT share |
| `make flow-gds` | both outlines from floorplan to GDS |
| `make checks` | the project's own checks, each with the damaged input that must fail it |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` for both outlines and the own checks |
| `.ci/run` | what CI runs on every landing |

Every stage saves its database under `build/` and is redone only when the
content of its inputs changes. `make handoff` writes the hand-off views of
each outline to `build/handoff/VARIANT/` (GDS, abstract LEF, SS, TT and FF
Liberty, netlist, SPEF and SDC) beside the routed databases in
`build/flow/VARIANT/`. The constraints are in `constraints/`, the pin orders
in `flow/pins/` and the sign-off configurations in `signoff/`.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification, interface and register map, floorplan and clocking, integration notes, design review |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model and the register-file simulation models |
| `tb/`, `tests/` | the testbench, the size test, the decoder unit bench, scan shift and four-state runs, test cases |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout stages, pin orders, outlines and make rules |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the per-outline feed points |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
