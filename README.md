# smse: secured-message session engine

`smse` wraps and unwraps MCTP management messages as ChaCha20-Poly1305 records
for up to 256 sessions, in the self-encrypting SSD controller. Ciphertext
packets use the transport streams on the west edge, plaintext and
configuration packets the management streams on the east edge, and the
host-DMA to flash back-end buses pass north to south through two register
stages each way. It is one flat ASAP7 block at 1.1 GHz with two AEAD lanes and
30 SRAM macros.

![routed layout](runs/route-second.png)

The design is described in `doc/`: the specification (`specification.rst`),
the ports, formats and rules (`interface.rst`), the units
(`microarchitecture.rst`), the integration notes (`integration.rst`) and the
design review (`design_review.rst`).

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow to
GDS exist at full size, and the RTL is not frozen yet. The first whole
sign-off run (on the layout of flow commit 9b237d1) failed the supply-pin
check of the grid, so the drop could not be computed; the flow was mended in
6dfc1a3 and the whole run has not been repeated. Its DRC, clock, gate
simulation and mutant checks had not ended when these figures were taken.
The two ECOs have not been started. Open items stand in `signoff/pending`.

`LANES` is 2: four lanes synthesized to 155,000 cells, over the 110,000 that
a whole sign-off run fits on this machine, so the engine has two lanes and 30
macros in place of the 34 that four lanes need (see the specification's size
section).

Figures come from the RTL of commit 7d4ad6a and the flow of commit 9b237d1
(run record `runs/route-second.rst`, sign-off output `build/signoff/route2`
and the first whole run), the bench figures from commit 76a3197, and coverage
and mutants from commit 2ec163a.

| target | specification | measured | source |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 27 ps uncertainty | 909 ps | +47.1 ps worst slack (func and shift) | sign-off `slack`, route2 |
| clk_dp setup | 1000 ps | met, inside the figure above | sign-off `slack`, route2 |
| hold at FF, 8 ps uncertainty | 0 ps | +7.8 ps | sign-off `slack`, route2 |
| port budgets (410, 365, 500 ps) | from the mean clock arrival | met | sign-off `slack`, `sdc` |
| slew, capacitance, fanout | Liberty limits | no violator, every switching port buffered | sign-off `electrical`, route2 |
| SLVT cells | at most 35% | 16.6% of 113,733 (14.7% at synthesis) | count of the final netlist, route-second |
| static IR drop per rail | at most 3% | 1.35% VDD, 1.50% VSS (grid-only estimate); sign-off `ir` open | `runs/floorplan-ir.rst` |
| throughput `block_cycles` | at most 41.0 | 41.00 | bench run `workload` |
| utilization at start of placement | 56% | 55.9% | `runs/place-lanes2.rst` |
| standard cells | about 80,000 (estimate) | 94,280 synthesized, 113,763 routed | `make synth`, route-second |
| router DRC, overflow | none | 0 markers, no overflow | route-second |
| LVS, equivalence, RTL match | pass | pass | first whole run |
| DRC (KLayout deck) | no marker beyond a stock block's | not finished | first whole run |
| coverage, lines and branches | 90% | 99.9%, 98.5% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| ECO 1 and ECO 2 | both signed off | not started | |

## Building

The project needs the `signoff` command (the sign-off), the ASAP7 platform of
the installed flow scripts (`$FLOW_HOME/platforms/asap7`), and the synthesis,
place-and-route, simulation and equivalence tools named in
[`tools/README.rst`](tools/README.rst), which also says which tool runs each
step. All build output goes to `build/`.

| command | what it does |
|---|---|
| `make test` | what CI runs: reference model tests, bench with mutants, synthesis, the flow to the routed layout, early sign-off on the placed design, equivalence of the final netlist, the floorplan check and its failing case |
| `make synth` | synthesis at SS into `build/synth/` |
| `make final` | the flow through detailed routing, fill, the final netlist and GDS into `build/pnr/` |
| `make views` | the hand-off views: abstract LEF, Liberty per corner, netlist, SPEF, SDC by mode |
| `make signoff` | the whole sign-off of `signoff/smse.toml` on the built layout |
| `make model` | the two Murphi models (outside CI; needs `rumur`) |

The constraints are in `constraints/` (one SDC per mode), the layout stages in
`flow/` (one Tcl script per stage), the reference model in `model/`, the
testbench in `tb/`, and run records in `runs/` (`runs/runs.csv` has one row
per stage and run).

The block is one level, so flat timing across a hierarchy does not apply.
