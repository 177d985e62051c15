ECO 2: replay flag and mask bit
===============================

ECO 2 was applied by ``eco/eco2.tcl`` to ECO 1's routed database
(``build/eco1/pnr/final.odb``) and signed off with ``signoff run
signoff/smse_eco2.toml -j 4 --record --out build/signoff/eco2-full``, which
ran 68 minutes. The verdict was ``SIGNOFF PASS smse_eco2: 29 passed``.

The change adds the two flops ``u_control.u_registers.flags[8]`` and
``mask[8]``, made like their bit 0 neighbours with the replay-reject verdict
as the set event and ``cfg_data[8]`` as the written bit, a new term at the
``mg_irq`` register's D pin, and bit 8 of the register read data for indexes
0 and 1.

Disturbance
-----------

====================================  ============  ============
figure                                ECO 1         ECO 2
====================================  ============  ============
cells added                                         38
cells removed, resized, moved                       0, 0, 0
nets rerouted                                       80
frozen: placement, clock tree, pins                 0 changes
setup, func, SS (sign-off)            +27.7 ps      +27.7 ps
hold, func, FF (sign-off)             +7.5 ps       +7.5 ps
setup, shift, SS (sign-off)           +7.52 ns      +7.52 ns
IR drop, VDD and VSS                  1.92, 1.35 %  1.92, 1.35 %
power on the workload, TT             238.9 mW      238.9 mW
router markers                        0             0
====================================  ============  ============

The tightest ECO endpoint is ``rsp_data[8]`` at +90 ps in the flow's own
timing at SS. The two flops joined core chains 15 and 18.

Checks
------

The equivalence check of sign-off proved the routed netlist equal to the
patched RTL (ECO 1 and ECO 2 applied, 21,374 registers), and ``make eco2-equiv`` did the same
with the project's recipe. The bench, mutants (29 of 30, 17 of 20) and coverage passed on the
patched copy, and the gate-level scan simulation passed on the ECO netlist.
