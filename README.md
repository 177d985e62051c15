# smse: secured-message session engine

`smse` wraps and unwraps MCTP management messages as ChaCha20-Poly1305 records
for up to 256 sessions, in the self-encrypting SSD controller. Ciphertext
packets use the transport streams on the west edge, plaintext and
configuration packets the management streams on the east edge, and the
host-DMA to flash back-end buses pass north to south through two register
stages each way. It is one flat ASAP7 block at 1.1 GHz with two AEAD lanes and
30 SRAM macros.

![routed layout](runs/route-third.png)

The design is described in `doc/`: the specification (`specification.rst`),
the ports, formats and rules (`interface.rst`), the units
(`microarchitecture.rst`), the integration notes (`integration.rst`), the
design review (`design_review.rst`) and the two functional ECOs (`eco.rst`).

## Status

The design is **not signed off** at the current RTL. A read-through after
freeze found the secure test entry and exit unsafe (design review T-1, T-2),
and the gate-level scan simulation of the fix found one more leak (S-3). The
RTL was changed after freeze for that alone; the freeze now stands at commit
b91fa6b, at the same outline, 280.260 x 210.870 um (`flow/outline.toml`,
`runs/rtl-freeze.rst`). The base was rebuilt at that outline, with a new
closure stage of threshold swaps on the routed layout, both ECO scripts were
replayed on it, and each routed netlist was proved equal to its RTL. The
scan shift, secure entry and exit, four-state reset, target and disturbance
checks pass on all three (`runs/test-entry.rst`). Sign-off runs of the
figure checks alone (size, placement, routing, power, slack) passed on all
three and renewed `runs/signoff.csv`. The whole `make release` from a clean
checkout, which alone signs the design off, has not yet finished at this
RTL. `signoff/pending` is empty.

Before the change, each part passed on its own: `SIGNOFF PASS smse` on the
layout of RTL c76dfaa (`runs/signoff-third.rst`), `SIGNOFF PASS smse_eco1`
and `SIGNOFF PASS smse_eco2` on the ECO layouts (`runs/eco1.rst`,
`runs/eco2.rst`), and the same base layout again under the release bars
(29 checks, at commit 5816ee2 with the die-area goal in force). The table
below still gives the figures of that layout (`build/signoff/full3`, flow
of commit b305e76); on the rebuilt layout the flow's own timing reads +5.9 ps
setup at SS and +7.6 ps hold at FF, and sign-off's slack check +14.5 ps and
+6.1 ps.

`LANES` is 2: four lanes synthesized to 155,000 cells, over the 110,000 that
a whole sign-off run fits on this machine, so the engine has two lanes and 30
macros in place of the 34 that four lanes need (see the specification's size
section).

| target | specification | measured | source |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 27 ps uncertainty | 909 ps | +27.7 ps worst slack (func; shift +7.52 ns) | sign-off `slack` |
| clk_dp setup | 1000 ps | met, inside the figure above | sign-off `slack` |
| hold at FF, 8 ps uncertainty | 0 ps | +7.5 ps (+13.7 ps at SS) | sign-off `slack` |
| port budgets (410, 365, 500 ps) | from the mean clock arrival | met | sign-off `slack`, `sdc`, `clocks` |
| slew, capacitance, fanout | Liberty limits | no violator (worst slew 289 of 320 ps), every switching port buffered | sign-off `electrical` |
| SLVT cells | at most 35% | 11.55% of 122,229 routed cells (11.6% at synthesis) | `make target-check` |
| static IR drop per rail | at most 3% | 1.92% VDD, 1.35% VSS | sign-off `ir` |
| throughput `block_cycles` | at most 41.0 | 41.00 | sign-off `goals`, bench run `workload` |
| utilization at start of placement | 56% | 55.91% | `make target-check` |
| outline | about 4:3 wide | 280.260 x 210.870 um, height over width 0.752 | `make target-check` |
| standard cells | about 80,000 (estimate) | 98,922 synthesized, 122,229 routed | sign-off `size`, `runs/runs.csv` |
| router DRC, overflow | none | 0 markers, no overflow | flow run route-third |
| DRC (KLayout deck) | no class of error beyond a stock block's | pass (128 of 638 windows) | sign-off `drc` |
| LVS, equivalence, RTL match, crossings | pass | pass | sign-off `lvs`, `equiv`, `rtl`, `crossings` |
| gate-level simulation | pass | pass | sign-off `gatesim` |
| scan shift through every chain, secure test entry | pass | pass, 43 chains | `make scan-sim` |
| four-state reset, no unknown control output | pass | pass, 7 outputs for 600 cycles | `make reset-x-sim` |
| coverage, lines and branches | 90% | 99.9%, 98.5% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| power | (reported) | 238.9 mW on the workload at TT | sign-off `power` |
| ECO 1 | signed off, at most 400 cells added or moved | SIGNOFF PASS; 254 added, 9 removed, 0 moved; setup +27.7 ps, hold +7.5 ps, IR 1.92% and 1.35% | `runs/eco1.rst` |
| ECO 2 | signed off, at most 400 cells added or moved | SIGNOFF PASS; 38 added, 0 moved; setup +27.7 ps, hold +7.5 ps, IR 1.92% and 1.35% | `runs/eco2.rst` |

## Building

The project needs the `signoff` command (the sign-off), the ASAP7 platform of
the installed flow scripts (`$FLOW_HOME/platforms/asap7`), and the synthesis,
place-and-route, simulation and equivalence tools named in
[`tools/README.rst`](tools/README.rst), which also says which tool runs each
step. All build output goes to `build/`.

| command | what it does |
|---|---|
| `make test` | what CI runs: reference model tests, bench with mutants and coverage, synthesis, the flow to the routed layout, early sign-off on the placed design, equivalence of the final netlist, the floorplan check and its failing case, and for both ECOs the bench, the layout script, its layout gate, equivalence and the disturbance bound |
| `make synth` | synthesis at SS into `build/synth/` |
| `make final` | the flow through detailed routing, fill, the final netlist and GDS into `build/pnr/` |
| `make views-all` | the hand-off views of the base and both ECO revisions (`views-base`, `views-eco1`, `views-eco2`) into `build/views/REVISION`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make lef-check` | each abstract against its routed DEF and the frozen outline |
| `make release` | `make signoff` with the release bars at every level, then `make views-all` |
| `make signoff` | the whole sign-off of `signoff/smse.toml` on the built layout and of both ECO revisions, then the project's own checks: targets that sign-off does not measure (`flow/checks.mk`), the scan shift and four-state reset simulations (`tb/gate/`) and their bad cases |
| `make eco1`, `make eco2` | an ECO's patched copy of the tree: model tests, control unit testbench, bench with mutants and coverage, synthesis and cell count |
| `make eco1-pnr`, `make eco2-pnr` | an ECO's script on the routed database (ECO 2 on ECO 1's), with GDS and timing, into `build/eco1/pnr` or `build/eco2/pnr` |
| `make eco1-equiv`, `make eco2-equiv`, `make eco-disturbance` | the ECO netlists against the patched RTL, and the cells each ECO adds, removes and moves |
| `make model` | the two Murphi models (outside CI; needs `rumur`) |

The constraints are in `constraints/` (one SDC per mode), the layout stages in
`flow/` (one Tcl script per stage), the reference model in `model/`, the
testbench in `tb/`, and run records in `runs/` (`runs/runs.csv` has one row
per stage and run).

The block is one level, so flat timing across a hierarchy does not apply.
