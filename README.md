# smse: secured-message session engine

`smse` wraps and unwraps MCTP management messages as ChaCha20-Poly1305 records
for up to 256 sessions, in the self-encrypting SSD controller. It is one flat
ASAP7 block at 1.1 GHz with two AEAD lanes and 30 SRAM macros, between the
transport on the west edge and the management processor on the east edge,
with the host-DMA to flash back-end buses passing through it from north to
south. A 1.2 GHz speed grade, `smse_1200`, carries the function of ECO 3 on
the same die as a fifth level.

![routed layout of ECO 3, the last revision, as make eco3-pnr built it at commit 270dbbe (flow/picture.py)](runs/route-eco3.png)

## Status

Release 1.2 (commit e693f52, run record *Release 1.2*) is the signed-off
release of four levels: the base `smse` and the ECO revisions `smse_eco1`,
`smse_eco2` and `smse_eco3`. One `make release` from a clean checkout built
all four to GDS and gave SIGNOFF PASS under the release bars, with every one
of the project's own checks passing:

```
SIGNOFF PASS smse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS smse_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS smse_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS smse_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

The revisions, their views and the earlier releases are described in the
integration notes (sections *ECO revisions*, *Views* and *Release history*).

The speed grade `smse_1200` (ECO 3's function at 833 ps) is signed off in the
working build and is not part of a release yet. On the layout and sources of
commit 70e8e5c, a whole sign-off with `--record` wrote its figures, and a
second one under the release bars gave the same figures and
`SIGNOFF PASS smse_1200: 29 passed` (run record *Speed grade smse_1200*).
Release 1.3, one `make release` of all five levels from a clean checkout, is
still to be made (integration notes, section *Speed grade smse_1200*).

## Targets, 1.1 GHz levels

The figures come from the release 1.2 run at commit e693f52 (run record
*Release 1.2*) and are the base's unless the row names a revision.

| target | specification | measured | source |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 27 ps uncertainty | 909 ps | +22.5 ps (shift +7.48 ns) | sign-off `slack` |
| clk_dp setup | 1000 ps | met | sign-off `slack` |
| hold at FF, 8 ps uncertainty | 0 ps | +7.3 ps (+23.0 ps at SS) | sign-off `slack` |
| port budgets | 410, 365, 500 ps | met, worst +31.2 ps (`rst_core_n` to `tr_out_tvalid`) | sign-off `slack`, `sdc`, `clocks` |
| slew, capacitance, fanout | Liberty limits | no violator, worst slew 295 of 320 ps, every switching port buffered | sign-off `electrical` |
| SLVT cells | at most 35% | 6.94% of 111,309 cells with a function | `make target-check` |
| static IR drop per rail | at most 3% | 1.92% VDD, 1.35% VSS | sign-off `ir` |
| throughput `block_cycles` | at most 41.0 | 41.00 | sign-off `goals`, bench run `workload` |
| utilization at start of placement | 56% | 55.91% at freeze (netlist of c76dfaa), 54.85% for the frozen RTL | `make target-check` |
| outline | about 4:3 wide | 280.260 x 210.870 um (59,098.4 um2), height over width 0.752 | sign-off `goals`, `make target-check` |
| standard cells | about 80,000 (estimate) | 94,777 synthesized, 111,309 placed with a function (121,231 with taps) | sign-off `size`, `placement` |
| router DRC, overflow | none | 0 markers, no overflow | sign-off `routing` |
| DRC (KLayout deck) | no class of error beyond a stock block's | pass on 128 of 638 windows | sign-off `drc` |
| LVS, equivalence, RTL match, crossings | pass | pass | sign-off `lvs`, `equiv`, `rtl`, `crossings` |
| gate-level simulation | pass | pass | sign-off `gatesim` |
| scan shift through every chain, secure test entry and exit | pass | pass on all four revisions, 43 chains | `make scan-sim` |
| four-state reset, no unknown control output | pass | pass, 7 outputs for 600 cycles | `make reset-x-sim` |
| coverage, lines and branches | 90% | 99.9%, 98.5% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 | sign-off `mutants` |
| power | reported | 236.4 mW on the workload at TT | sign-off `power` |
| ECO 1 | at most 400 cells added or moved | SIGNOFF PASS, 275 added, 6 removed, none resized or moved | sign-off `smse_eco1`, `make eco-disturbance` |
| ECO 2 | at most 400 cells added or moved | SIGNOFF PASS, 81 added, none removed, resized or moved | sign-off `smse_eco2`, `make eco-disturbance` |
| ECO 3 | in metal alone, at most 400 cells changed | SIGNOFF PASS, 23 cells rewired, none added, removed, resized or moved, setup +19.6 ps at SS, hold +7.2 ps at FF, IR 1.92% and 1.35% | sign-off `smse_eco3` (`frozen`), `make eco-disturbance` |
| views of every revision | GDS, LEF, Liberty, netlist, SPEF, SDC | built for all four revisions, LEF check 27 of 27 items on each | `make views-all`, `make lef-check` |

## Targets, 1.2 GHz grade

The figures come from the sign-off run with `--record` on the layout and
sources of commit 70e8e5c, and the project's own checks on the same layout
(run record *Speed grade smse_1200*). The specification's limits are the
1.1 GHz block's but for the period and the macro powers for IR.

| target | specification | measured | source |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 27 ps uncertainty | 833 ps | +7.96 ps (`tr_out_tready` to the transport output register; shift +7.56 ns) | sign-off `slack` |
| clk_dp setup | 1000 ps | met | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty | 0 ps | +6.64 ps at FF, +22.8 ps at SS | sign-off `slack` |
| port budgets | 410, 365, 500 ps outside | met, port registers within 28.8 ps of the mean arrival (41.7 ps allowed) | sign-off `slack`, `clocks` |
| slew, capacitance, fanout | Liberty limits | no violator | sign-off `electrical` |
| SLVT cells | at most 35% | 5.19% of 108,204 cells with a function, none in Poly1305 | `make grade-target-check`, `make grade-vt-check` |
| static IR drop per rail | at most 3%, macros at 3.3 and 5.5 mW | 2.10% VDD, 1.48% VSS | sign-off `ir` |
| throughput `block_cycles` | at most 41.0 | 41.00 (Poly1305 at 8 cycles a block) | sign-off `goals` |
| die area | the 1.1 GHz block's | 59,098.4 um2, same outline, pins and macros | sign-off `goals` |
| standard cells | under the limit and the fit of 110,000 | 89,862 synthesized, 108,204 placed with a function | sign-off `size`, `make grade-cells` |
| router DRC, DRC, LVS, equivalence, RTL match, crossings, gate-level simulation | pass | pass | sign-off |
| scan shift through every chain, test entry, four-state reset | pass | pass, 43 chains | `make grade-scan-sim`, `make grade-reset-x-sim` |
| unit testbenches on the grade's RTL | pass | pass (Poly1305 at `BLOCK_CYCLES` 8) | `make grade-unit` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.8%, 98.4%; 30 of 30, 17 of 20 | sign-off `coverage`, `mutants` |
| power on the workload at TT | reported | 259.3 mW, of it 4.01 mW leakage (ECO 3: 236.5 mW, 4.02 mW) | sign-off `power` |
| views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, LEF check 27 of 27 items | `make views-grade`, `make lef-check` |

## Open items

None of these is a sign-off miss of release 1.2 or of the grade.

- Release 1.3 is not made yet; the grade passed the release bars in the working build only (run record *Speed grade smse_1200*).
- The grade's worst setup margin is 8.0 ps at SS, on `tr_out_tready` to the transport output register (integration notes, *Speed grade smse_1200*).

- Paths through the SRAMs rest on a typical-only timing model and are estimates (integration notes, *Open items*).
- The DRC deck runs on a sample of the die's windows (integration notes, *Open items*).
- Scan capture is not simulated, and a `test_mode` change close to a clock edge is covered by timing only (integration notes, *Open items*).
- The remaining hold buffers pad mostly input port paths (integration notes, *Open items*, and run record *Hold buffers of release 1.0*).
- The scan links are longer than in release 1.0, and some still jump a macro column (integration notes, *Open items*, and run record *Scan chains by clock leaf*).
- A path skew from a register to a clock gate is reported and not judged (integration notes, *Open items*).
- The port paths of `clk_core` can move by a few picoseconds when sign-off counts them from another register (integration notes, *Port budgets*, and run record *ECO 3*).
- ECO 3's bound of 400 changed cells is held by the project's disturbance check, since sign-off counts no rewired cell (integration notes, *Open items*, and run record *ECO 3*).
- The spares left after ECO 3 limit a further change in metal (integration notes, *Open items*).
- ECO 3's slowest new nets, the outputs of the spare flops, come closest to the slew limit (run record *ECO 3*).
- The bench's RTL simulation time is around the sign-off's guideline (integration notes, *Open items*).
- Three control mutants survive (integration notes, *Open items*, and the testbench notes, section *Mutants*).
- The chip should time the block's port paths at FF with its own tree (integration notes, *Open items*).

## Building

The project needs the `signoff` command (the sign-off), the ASAP7 platform of
the installed flow scripts (`$FLOW_HOME/platforms/asap7`), and the synthesis,
place-and-route, simulation and equivalence tools named in
[`tools/README.rst`](tools/README.rst), which also says which tool runs each
step. All build output goes to `build/`.

| command | what it does |
|---|---|
| `make test` | what CI runs: reference model tests, bench with mutants and coverage, synthesis, the flow to the routed layout, early sign-off on the placed design, equivalence of the final netlist, the floorplan check and its failing case, for the three ECOs the bench, the layout script, its layout gate, equivalence and the disturbance bound, and for the grade its unit testbenches, bench, synthesis count, flow, early sign-off and equivalence |
| `make synth` | synthesis at SS into `build/synth/` |
| `make final` | the flow through detailed routing, fill, the final netlist and GDS into `build/pnr/` |
| `make views-all` | the hand-off views of five revisions (`views-base`, `views-eco1` to `views-eco3`, `views-grade` for `smse_1200`) into `build/views/REVISION`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make lef-check` | each of the five abstracts against its routed DEF and the frozen outline |
| `make release` | `make signoff` with the release bars at every level, then `make views-all` |
| `make signoff` | the whole sign-off of `signoff/smse.toml` on the built layout, of the three ECO revisions and of the grade, then the project's own checks: targets that sign-off does not measure (`flow/checks.mk`), the scan shift and four-state reset simulations (`tb/gate/`), the ECO disturbance bound, the abstracts against their DEF, the grade's unit testbenches and checks, and their bad cases |
| `make hold-study` | the hold slack at FF of every endpoint of a checkpoint, for comparison with the sign-off's timing, and the routed layout's hold buffers by the path each pads (`runs/hold-study.rst`) |
| `make class-timing`, `make grade-class-timing` | timing by path class of a layout at SS and FF, the base's or the grade's |
| `make test-entry-paths` | the timed paths of the test controller's clear and hold on the routed layout, with their slack |
| `make eco1` to `make eco3` | an ECO's patched copy of the tree: model tests, control unit testbench, bench with mutants and coverage, synthesis and cell count |
| `make eco1-pnr` to `make eco3-pnr` | an ECO's script on the routed database (ECO 2 on ECO 1's, ECO 3 on ECO 2's in metal alone), with GDS and timing, into `build/ECO/pnr` |
| `make eco1-equiv` to `make eco3-equiv`, `make eco-disturbance` | the ECO netlists against the patched RTL, and the cells each ECO adds, removes, moves and rewires |
| `make grade-src` | the grade's patched copy of the tree (the three ECO patches on the base) under `build/smse_1200/src` |
| `make grade-unit` | the unit testbenches of `tb/unit` on the grade's RTL |
| `make grade-bench` | the bench with mutants and coverage on the grade's RTL |
| `make grade-cells` | synthesis of the grade at 833 ps, and its cell count against the fit of 110,000 |
| `make grade-flow` | the base's layout stages with the grade's constraints and settings, into `build/smse_1200/pnr` |
| `make grade-early`, `make grade-equiv` | early sign-off on the grade's placed design, and equivalence of its final netlist |
| `make signoff-smse_1200` | the whole sign-off of the grade: its copy, synthesis, layout and GDS |
| `make model` | the two Murphi models (outside CI; needs `rumur`) |

The other `grade-` targets (`grade-synth`, `grade-place` and so on) run the
base's step of the same name for the grade.

The design is described in `doc/`: the specification (`specification.rst`),
the ports, formats and rules (`interface.rst`), the units
(`microarchitecture.rst`), the integration notes (`integration.rst`), the
design review (`design_review.rst`) and the three functional ECOs (`eco.rst`).
The constraints are in `constraints/` (one SDC per mode and
level), the layout stages in `flow/` (one Tcl script per stage), the
reference model in `model/`, the testbench in `tb/`, and run records in
`runs/` (`runs/runs.csv` has one row per stage and run).
