# smse: secured-message session engine

`smse` wraps and unwraps MCTP management messages as ChaCha20-Poly1305 records
for up to 256 sessions, in the self-encrypting SSD controller. Ciphertext
packets use the transport streams on the west edge, plaintext and
configuration packets the management streams on the east edge, and the
host-DMA to flash back-end buses pass north to south through two register
stages each way. It is one flat ASAP7 block at 1.1 GHz with two AEAD lanes and
30 SRAM macros.

![routed layout of ECO 3, the last revision, as make eco3-pnr built it at commit 270dbbe (flow/picture.py)](runs/route-eco3.png)

The design is described in `doc/`: the specification (`specification.rst`),
the ports, formats and rules (`interface.rst`), the units
(`microarchitecture.rst`), the integration notes (`integration.rst`), the
design review (`design_review.rst`) and the three functional ECOs (`eco.rst`).

## Status: release 1.2

Release 1.2 (commit e693f52, `runs/release-1.2.rst`) is the signed-off
release: one `make release` from a clean checkout, into an empty build
folder, built the base, ECO 1, ECO 2 and ECO 3 to GDS and gave SIGNOFF PASS
with the sign-off's release bars at all four levels, with every own check
and bad case passing (3 hours 57 minutes):

```
SIGNOFF PASS smse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS smse_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS smse_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS smse_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Release 1.1 (commit a2e8e8a, `runs/release-1.1.rst`) stays buildable from
its own commit. An earlier attempt at release 1.2, at commit 270dbbe, was
stopped when its ECO 1 level was killed for memory beside another run
(`runs/runs.csv`).

Release 1.2 ships four revisions with the same outline, pins, macros and clock
tree. The base (`smse`) has no ECO. ECO 1 (`smse_eco1`, on the base) rejects
records under an old key once the new key is in use. ECO 2 (`smse_eco2`, on
ECO 1) adds the REPLAY flag and its mask bit. ECO 3 (`smse_eco3`, on ECO 2)
adds the RETIRED flag and its mask bit, and sets REPLAY only for replays under
a live key. Each ECO holds the ones below it, so firmware that uses RETIRED
takes ECO 3, firmware that uses REPLAY alone takes ECO 2, and firmware
written for the base's flags can run on any of them. Each revision comes with
its views, which `make views-all` builds into `build/views/REVISION` and
which are not committed: GDS, abstract LEF, routed netlist, SPEF and Liberty
at SS, TT and FF, and the SDC of the functional and shift modes. How chip
integration uses them is in the integration notes.

What changed since release 1.1 is ECO 3 alone. The base, ECO 1 and ECO 2 are
rebuilt from the same sources and give the same layouts: their final DEFs
have the SHA-256 of release 1.1's, and every figure of their reports equals
release 1.1's. ECO 3 is a
change in metal on ECO 2's routed layout: its logic comes from the spare
cells that the base placed in two islands, and no cell is added, removed,
moved or resized (`runs/eco3.rst`).

| figure, ECO 3 against ECO 2 | ECO 2 | ECO 3 |
|---|---|---|
| cells added, removed, resized, moved | (81, 0, 0, 0 against ECO 1) | 0, 0, 0, 0 |
| cells rewired (at most 400) | | 23, of them 20 spares |
| spares used, configuration and commit island | 0 of 42, 0 of 42 | 16 of 42, 4 of 42 |
| nets rerouted | | 34 by `make eco-disturbance`, 52 by sign-off's `frozen` |
| base layers, clock tree, pins | | unchanged (sign-off `frozen`) |
| setup at SS, hold at FF (sign-off) | +21.5 ps, +7.4 ps | +19.6 ps, +7.2 ps |
| power on the workload at TT | 236.5 mW | 236.5 mW |

ECO 3's worst setup path is the base's own (`mg_out_tready` to the
management output register), 1.9 ps below ECO 2's worst, though the change
does not touch it. The cause is the register that sign-off counts the
`clk_core` port budgets from, the one nearest the mean clock arrival: the
mean moved by hundredths of a picosecond, sign-off took another register,
and with the derates its clock comes 4.3 ps later on late paths and 4.2 ps
earlier on early ones. The paths from `clk_core` input ports lost 4.3 ps
of setup and of hold slack at SS (0.2 ps at FF); paths between registers did
not move (run record *ECO 3*).

Release 1.0 is commit 1ebbd10 (`runs/release-1.0.rst`). Releases are named by
their commits.

`LANES` is 2: four lanes synthesized to 155,000 cells, over the 110,000 that
a whole sign-off run fits on this machine, so the engine has two lanes and 30
macros in place of the 34 that four lanes need (see the specification's size
section). The RTL is the frozen RTL of commit b91fa6b, changed after freeze
only for the secure test entry and exit (design review T-1, T-2, S-3), at the
frozen outline of 280.260 x 210.870 um (`flow/outline.toml`,
`runs/rtl-freeze.rst`, `runs/test-entry.rst`).

The figures below come from the release 1.2 run at commit e693f52
(`build/signoff/smse`, `smse_eco1`, `smse_eco2`, `smse_eco3` and the own
checks of the same run). The base's figures equal release 1.1's.

| target | specification | measured | source |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 27 ps uncertainty | 909 ps | +22.5 ps worst slack (func; shift +7.48 ns) | sign-off `slack` |
| clk_dp setup | 1000 ps | met, inside the figure above | sign-off `slack` |
| hold at FF, 8 ps uncertainty | 0 ps | +7.3 ps (+23.0 ps at SS) | sign-off `slack` |
| port budgets (410, 365, 500 ps) | from the mean clock arrival | met, worst +31.2 ps (`rst_core_n` to `tr_out_tvalid`) | sign-off `slack`, `sdc`, `clocks` |
| slew, capacitance, fanout | Liberty limits | no violator (worst slew 295 of 320 ps), every switching port buffered | sign-off `electrical` |
| SLVT cells | at most 35% | 6.94% of the 111,309 cells with a function | `make target-check` |
| static IR drop per rail | at most 3% | 1.92% VDD, 1.35% VSS | sign-off `ir` |
| throughput `block_cycles` | at most 41.0 | 41.00 | sign-off `goals`, bench run `workload` |
| utilization at start of placement | 56%, fixed at RTL freeze | 55.91% at freeze (netlist of c76dfaa), 54.85% for the frozen RTL at the same die | `make target-check` |
| outline | about 4:3 wide, frozen | 280.260 x 210.870 um (59,098.4 um2), height over width 0.752 | sign-off `goals`, `make target-check` |
| standard cells | about 80,000 (estimate) | 94,777 synthesized, 111,309 placed cells with a function (121,231 with taps) | sign-off `size`, `placement` |
| router DRC, overflow | none | 0 markers, no overflow | sign-off `routing` |
| DRC (KLayout deck) | no class of error beyond a stock block's | pass (128 of 638 windows) | sign-off `drc` |
| LVS, equivalence, RTL match, crossings | pass | pass | sign-off `lvs`, `equiv`, `rtl`, `crossings` |
| gate-level simulation | pass | pass | sign-off `gatesim` |
| scan shift through every chain, secure test entry and exit | pass | pass on all four revisions, 43 chains; after test mode the streams stay closed until `rst_core_n` | `make scan-sim` |
| four-state reset, no unknown control output | pass | pass, 7 outputs for 600 cycles | `make reset-x-sim` |
| coverage, lines and branches | 90% | 99.9%, 98.5% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 | sign-off `mutants` |
| power | (reported) | 236.4 mW on the workload at TT (236.6 mW in release 1.0) | sign-off `power` |
| ECO 1 | signed off, at most 400 cells added or moved | SIGNOFF PASS; 275 added, 6 removed, 0 resized, 0 moved | sign-off `smse_eco1`, `make eco-disturbance` |
| ECO 2 | signed off, at most 400 cells added or moved | SIGNOFF PASS; 81 added, 0 removed, 0 resized, 0 moved | sign-off `smse_eco2`, `make eco-disturbance` |
| ECO 3 | signed off in metal alone, at most 400 cells changed | SIGNOFF PASS; 0 added, removed, resized or moved, base layers unchanged, 23 cells rewired; setup +19.6 ps at SS, hold +7.2 ps at FF, IR 1.92 % and 1.35 % | sign-off `smse_eco3` (`frozen` with the base layers), `make eco-disturbance` |
| views of every revision | GDS, LEF, Liberty, netlist, SPEF, SDC | built for all four revisions; the LEF check passes 27 of 27 items on each | `make views-all`, `make lef-check` |

Open items, none of them a sign-off miss:

- The hold buffers that remain pad mostly input port paths: the
  pass-through bits take about two each for the port repair's 20 ps margin,
  and the management slices' leaves arrive about 40 ps after the register that
  the input budget counts from. Sibling clock-gate branches and the SRAM
  clocks' lead over the registers add the others (`runs/hold-study.rst`). The
  hold repair keeps its 8 ps margin: the global-route estimate is up to 8.7 ps
  optimistic, and the repair's padding covers that today.
- The scan link wire is 47,182 um against 43,283 um in release 1.0, since a
  chain must walk up and back down a stripe about one leaf wide, and 21
  links still jump a macro column.
- Sign-off's `frozen` check counts no rewired cell, so ECO 3's bound of 400
  changed cells is held by the project's disturbance check, which counts the
  cells whose connections changed (23). The spare flops that hold RETIRED and
  its mask bit keep their names (`spare_config_flop_0` and `_1`); both
  equivalence checks pair them with the RTL by function.
- ECO 3 used 20 of the 84 spares. The configuration island has no OR2 left,
  and a fourth change in metal would start from 26 and 38 free spares.
- ECO 3's slowest new nets are the spare flops' outputs, 287 and 280 ps of
  slew against the 320 ps limit at SS (four loads, 71 um each; run record
  *ECO 3*).
- The port paths of `clk_core` count from one register that sign-off picks
  nearest the mean clock arrival, and a change of hundredths of a picosecond
  in that mean moved them by 4.3 ps at SS between ECO 2 and ECO 3 (0.2 ps
  at FF). ECO 3's port paths still meet with +19.6 ps of setup and +20.1 ps
  of hold at SS and +7.2 ps of hold at FF, but a later change may move them
  by as much again without touching them.
- Sign-off's figure `rtl_simulation_s` for the bench's twelve runs reads
  36.1, 40.2, 38.6 and 38.9 s on the base, ECO 1, ECO 2 and ECO 3 in the
  release 1.2 run (42.5 s
  on ECO 3's working build), around the guideline of 40 s for all runs
  together, which sign-off does not judge; mutants and gate runs repeat
  them. ECO 3's interrupt-timing steps take a
  write-1-to-clear and a mask write to act after the same number of cycles
  (open question 7 of the testbench notes in ECO 3's patch).
- Three control mutants survive in the sign-off's draw, each with its reason
  in `tb/README.rst`. The test controller's mutants that act only while
  `test_mode` is 1 or on what a chain shifts out are caught by the gate-level
  scan simulation, not at the ports.
- Scan capture is not simulated, and `test_mode` changing close to a clock
  edge is covered by the synchronizer's timing only.
- Paths through the SRAMs rest on a typical-only timing model and are
  estimates, and the DRC deck runs on 128 of the die's 638 windows.
- A path skew of 174.7 ps on clk_core at SS, on a path from a register to a
  clock gate, is reported by the target check and not judged, since the
  specification gives no skew budget (35.4 ps over all registers).

## Building

The project needs the `signoff` command (the sign-off), the ASAP7 platform of
the installed flow scripts (`$FLOW_HOME/platforms/asap7`), and the synthesis,
place-and-route, simulation and equivalence tools named in
[`tools/README.rst`](tools/README.rst), which also says which tool runs each
step. All build output goes to `build/`.

| command | what it does |
|---|---|
| `make test` | what CI runs: reference model tests, bench with mutants and coverage, synthesis, the flow to the routed layout, early sign-off on the placed design, equivalence of the final netlist, the floorplan check and its failing case, and for the three ECOs the bench, the layout script, its layout gate, equivalence and the disturbance bound |
| `make synth` | synthesis at SS into `build/synth/` |
| `make final` | the flow through detailed routing, fill, the final netlist and GDS into `build/pnr/` |
| `make views-all` | the hand-off views of the base and the three ECO revisions (`views-base`, `views-eco1` to `views-eco3`) into `build/views/REVISION`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make lef-check` | each abstract against its routed DEF and the frozen outline |
| `make release` | `make signoff` with the release bars at every level, then `make views-all` |
| `make signoff` | the whole sign-off of `signoff/smse.toml` on the built layout and of the three ECO revisions, then the project's own checks: targets that sign-off does not measure (`flow/checks.mk`), the scan shift and four-state reset simulations (`tb/gate/`), the ECO disturbance bound (cells rewired for ECO 3), the abstracts against their DEF, and their bad cases |
| `make hold-study` | the hold slack at FF of every endpoint of a checkpoint, for comparison with the sign-off's timing, and the routed layout's hold buffers by the path each pads (`runs/hold-study.rst`) |
| `make test-entry-paths` | the timed paths of the test controller's clear and hold on the routed layout, with their slack |
| `make eco1` to `make eco3` | an ECO's patched copy of the tree: model tests, control unit testbench, bench with mutants and coverage, synthesis and cell count |
| `make eco1-pnr` to `make eco3-pnr` | an ECO's script on the routed database (ECO 2 on ECO 1's, ECO 3 on ECO 2's in metal alone), with GDS and timing, into `build/ECO/pnr` |
| `make eco1-equiv` to `make eco3-equiv`, `make eco-disturbance` | the ECO netlists against the patched RTL, and the cells each ECO adds, removes, moves and rewires |
| `make model` | the two Murphi models (outside CI; needs `rumur`) |

The constraints are in `constraints/` (one SDC per mode), the layout stages in
`flow/` (one Tcl script per stage), the reference model in `model/`, the
testbench in `tb/`, and run records in `runs/` (`runs/runs.csv` has one row
per stage and run).

The block is one level, so flat timing across a hierarchy does not apply.
