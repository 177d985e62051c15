# smse: secured-message session engine

`smse` wraps and unwraps MCTP management messages as ChaCha20-Poly1305 records
for up to 256 sessions, in the self-encrypting SSD controller. It is one flat
ASAP7 block at 1.1 GHz with two AEAD lanes and 30 SRAM macros, between the
transport on the west edge and the management processor on the east edge,
with the host-DMA to flash back-end buses passing through it from north to
south. A 1.2 GHz speed grade, `smse_1200`, carries the function of ECO 3 on
the same die as a fifth level.

![routed layout of the base of release 1.3, as make final built it from a clean checkout of commit 7c2a825 (flow/picture.py)](runs/route-release-1.3.png)

## Status

The receive timeout follows the interface document's rule at every level
from commit 7c2a825 on: an open message is dropped once more than TIMEOUT
cycles with `tr_in_tready` high pass at `tr_in` after its last packet, also
while the packet ahead of it waits for a lane (interface document, section
Receive). The five levels, the base `smse`, the ECO revisions `smse_eco1`,
`smse_eco2` and `smse_eco3` and the 1.2 GHz grade `smse_1200`, were laid
out again for it from a clean checkout, ECO 1 to ECO 3 as scripts on the
routed database of the level below as before, and every one of the
project's own checks passed on those layouts (run record *Release 1.3*).

Release 1.3 is the sign-off of those five layouts under the release bars,
made level by level, one whole run at a time. Every level is signed off
(commit of each run in the table, run record *Release 1.3*):

| level | layout of release 1.3 | sign-off under the release bars |
|---|---|---|
| `smse` | commit 7c2a825, own checks pass | `SIGNOFF PASS smse: 29 passed` (commit bcfce28, 08:09 to 09:16 UTC) |
| `smse_eco1` | commit 7c2a825, own checks pass | `SIGNOFF PASS smse_eco1: 30 passed` (commit 5f39ec5, 16:39 to 17:26 UTC) |
| `smse_eco2` | commit 7c2a825, own checks pass | `SIGNOFF PASS smse_eco2: 30 passed` (commit 5f39ec5, 17:34 to 18:26 UTC) |
| `smse_eco3` | commit 6a30450, own checks pass | `SIGNOFF PASS smse_eco3: 30 passed` (commit 9f765f0, 09:31 to 10:28 UTC) |
| `smse_1200` | commit 7c2a825, own checks pass | `SIGNOFF PASS smse_1200: 29 passed` (commit 416777b, 18:34 to 19:26 UTC) |

The commits after 7c2a825 change no layout of the run: ECO 3's layout is
that of the script of 6a30450, ECO 2's layout built again at 4550acc has
the same final DEF, and the rest change sign-off's list of ECO 1's removed
gates, the floorplan check, the recorded figures and the documents. All ran on
2026-12-28. Release 1.2 (commit e693f52) and the grade's working build of
commit 70e8e5c are superseded: both time the receive timeout as it was
before the mend.

## Targets, 1.1 GHz levels

The figures are the base's on its layout of release 1.3 (commit 7c2a825,
run record *Release 1.3*), from its whole sign-off under the release bars
and the project's own checks, unless the row names a revision.

| target | specification | measured | source |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 27 ps uncertainty | 909 ps | +23.4 ps (shift +7.32 ns) | sign-off `slack` |
| clk_dp setup | 1000 ps | met | sign-off `slack` |
| hold at FF, 8 ps uncertainty | 0 ps | +7.8 ps (+22.0 ps at SS) | sign-off `slack` |
| port budgets | 410, 365, 500 ps | met, worst output +49.1 ps (`rst_core_n` to `tr_out_tvalid`), port registers within 19.2 ps of the mean arrival | sign-off `slack`, `sdc`, `clocks` |
| slew, capacitance, fanout | Liberty limits | no violator, worst slew 304.5 of 320 ps, every switching port buffered | sign-off `electrical` |
| SLVT cells | at most 35% | 6.35% of 113,554 cells with a function | `make target-check` |
| static IR drop per rail | at most 3% | 1.93% VDD, 1.35% VSS | sign-off `ir` |
| throughput `block_cycles` | at most 41.0 | 41.00 | sign-off `goals`, bench run `workload` |
| utilization at start of placement | 56% | 55.91% at freeze (netlist of c76dfaa), 55.18% for the RTL of release 1.3 | `make target-check` |
| outline | about 4:3 wide | 280.260 x 210.870 um (59,098.4 um2), height over width 0.752 | sign-off `goals`, `make target-check` |
| standard cells | about 80,000 (estimate) | 96,599 synthesized, 113,554 placed with a function (123,446 with taps) | sign-off `size`, `placement` |
| router DRC, overflow | none | 0 markers, no overflow | sign-off `routing` |
| DRC (KLayout deck) | no class of error beyond a stock block's | pass on 128 of 638 windows | sign-off `drc` |
| LVS, equivalence, RTL match, crossings | pass | pass (the RTL match rests 2 of 67,526 points on random cycles, which `make equiv` proves) | sign-off `lvs`, `equiv`, `rtl`, `crossings`; `make equiv` |
| gate-level simulation | pass | pass | sign-off `gatesim` |
| scan shift through every chain, secure test entry and exit | pass | pass on all four revisions, 43 chains | `make scan-sim` |
| four-state reset, no unknown control output | pass | pass, 7 outputs for 600 cycles | `make reset-x-sim` |
| coverage, lines and branches | 90% | 99.9%, 98.7% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 | sign-off `mutants` |
| power | reported | 237.5 mW on the workload at TT | sign-off `power` |
| ECO 1 | at most 400 cells added or moved | SIGNOFF PASS, 278 added, 6 removed, 5 resized, none moved, setup +23.4 ps at SS, hold +7.1 ps at FF, 237.6 mW | `make eco-disturbance`, sign-off `smse_eco1` (`frozen`, `goals`) |
| ECO 2 | at most 400 cells added or moved | SIGNOFF PASS, 78 added, none removed, 3 resized, none moved, setup +23.4 ps at SS, hold +7.8 ps at FF, 237.6 mW | `make eco-disturbance`, sign-off `smse_eco2` (`frozen`, `goals`) |
| ECO 3 | in metal alone, at most 400 cells changed | SIGNOFF PASS, 23 cells rewired, none added, removed, resized or moved, setup +23.4 ps at SS, hold +7.1 ps at FF, IR 1.93% and 1.35% | `make eco-disturbance`, sign-off `smse_eco3` (`frozen`) |
| views of every revision | GDS, LEF, Liberty, netlist, SPEF, SDC | built for all five revisions, LEF check 27 of 27 items on each | `make views-all`, `make lef-check` |

## Targets, 1.2 GHz grade

The figures are the grade's on its layout of release 1.3 (commit 7c2a825,
run record *Release 1.3*), from its whole sign-off under the release bars
(commit 416777b) and the project's own checks. The specification's limits
are the 1.1 GHz block's but for the period and the macro powers for IR.

| target | specification | measured | source |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 27 ps uncertainty | 833 ps | +15.3 ps (+6.5 ps by the flow's timing), shift +7.57 ns | sign-off `slack` |
| clk_dp setup | 1000 ps | met | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty | 0 ps | +8.3 ps at FF, +20.9 ps at SS | sign-off `slack` |
| port budgets | 410, 365, 500 ps outside | met, worst output +39.0 ps (`rst_core_n` to `tr_out_tvalid`), port registers within 18.6 ps of the mean arrival | sign-off `slack`, `clocks` |
| slew, capacitance, fanout | Liberty limits | no violator, worst slew 305 of 320 ps | sign-off `electrical` |
| SLVT cells | at most 35% | 4.68% of 109,631 cells with a function, none in Poly1305 | `make grade-target-check`, `make grade-vt-check` |
| static IR drop per rail | at most 3%, macros at 3.3 and 5.5 mW | 2.11% VDD, 1.48% VSS | sign-off `ir` |
| throughput `block_cycles` | at most 41.0 | 41.00, Poly1305 at 8 cycles a block | sign-off `goals` |
| die area | the 1.1 GHz block's | 59,098.4 um2, same outline, pins and macros | `make grade-target-check` |
| standard cells | under the limit and the fit of 110,000 | 91,548 synthesized, 109,631 placed with a function | `make grade-cells`, `make grade-target-check` |
| router DRC, DRC, LVS, equivalence, RTL match, crossings, gate-level simulation | pass | pass (the RTL match rests 3 of 67,099 points on random cycles, which `make grade-equiv` proves) | sign-off, `make grade-equiv` |
| scan shift through every chain, test entry, four-state reset | pass | pass, 43 chains | `make grade-scan-sim`, `make grade-reset-x-sim` |
| unit testbenches on the grade's RTL | pass | pass (Poly1305 at `BLOCK_CYCLES` 8) | `make grade-unit` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.8%, 98.6%; 30 of 30, 18 of 20 | sign-off `coverage`, `mutants` |
| power on the workload at TT | reported | 259.8 mW, of it 4.00 mW leakage | sign-off `power` |
| views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, LEF check 27 of 27 items | `make views-grade`, `make lef-check` |

## Open items

- Sign-off's RTL match rests a few compare points of each level on random cycles (2 of the base's 67,526); the project's equivalence checks prove them (integration notes, *Open items*).
- The bench's runs took 42.4 s on ECO 1 and 42.8 s on ECO 3 in sign-off, over the 40 s that sign-off's guide asks for and does not judge (integration notes, *Open items*).
- ECO 3's script reads the shapes that synthesis gave the logic it taps, and a new base may need it taught again (integration notes, *Open items*, and run record *Release 1.3*).
- Paths through the SRAMs rest on a typical-only timing model and are estimates (integration notes, *Open items*).
- The DRC deck runs on a sample of the die's windows (integration notes, *Open items*).
- Scan capture is not simulated, and a `test_mode` change close to a clock edge is covered by timing only (integration notes, *Open items*).
- The remaining hold buffers pad mostly input port paths (integration notes, *Open items*, and run record *Hold buffers of release 1.0*).
- The scan links are longer than in release 1.0, and some still jump a macro column (integration notes, *Open items*, and run record *Scan chains by clock leaf*).
- A path skew from a register to a clock gate is reported and not judged (integration notes, *Open items*).
- The port paths of `clk_core` can move by a few picoseconds when sign-off counts them from another register (integration notes, *Port budgets*, and run record *ECO 3*).
- ECO 3's bound of 400 changed cells is held by the project's disturbance check, since sign-off counts no rewired cell (integration notes, *Open items*, and run record *ECO 3*).
- The spares left after ECO 3 limit a further change in metal (integration notes, *Open items*).
- In release 1.2, ECO 3's slowest new nets, the outputs of the spare flops, came closest to the slew limit (run record *ECO 3*).
- Three control mutants survive on the 1.1 GHz levels and two on the grade (integration notes, *Open items*, and the testbench notes, section *Mutants*).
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
