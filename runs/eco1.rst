ECO 1: old key records rejected
===============================

ECO 1 was applied by ``eco/eco1.tcl`` to the signed-off base database
(``build/pnr/final.odb``, RTL commit c76dfaa) and signed off with
``signoff run signoff/smse_eco1.toml -j 4 --record --out
build/signoff/eco1-full``, which ran 74 minutes. The verdict was ``SIGNOFF
PASS smse_eco1: 29 passed``, the [frozen] table included.

The change adds 16 generation flops to the receive in-flight table, a 16-to-1
read of the generation into the commit, the retired-generation kill at the
``check_ok`` register, and new terms at the state word's register and write
data pins for bits 4 and 5. Nine gates that fed only the old logic of those
two bits lost their loads and were removed.

Disturbance
-----------

====================================  ============  ============
figure                                base          ECO 1
====================================  ============  ============
cells added                                         254 (45 by repair)
cells removed, resized, moved                       9, 0, 0
nets rerouted                                       589
frozen: placement, clock tree, pins                 0 changes
setup, func, SS (sign-off)            +27.7 ps      +27.7 ps
hold, func, FF (sign-off)             +7.5 ps       +7.5 ps
setup, shift, SS (sign-off)           +7.52 ns      +7.52 ns
IR drop, VDD and VSS                  1.92, 1.35 %  1.92, 1.35 %
power on the workload, TT             238.9 mW      238.9 mW
router markers                        0             0
====================================  ============  ============

The worst setup path is the base's (a lane's Poly1305 window) and is not
touched. The tightest ECO endpoint is ``check_ok`` at +10.8 ps in the flow's
own timing at SS.

Checks
------

The equivalence check of sign-off proved the routed netlist equal to the
patched RTL (21,372 registers, 2,506 macro inputs), and ``make eco1-equiv``
did the same with the project's recipe. The bench, mutants (29 of 30, 17 of
20, the base's survivors) and coverage passed on the patched copy, and the
gate-level scan simulation passed on the ECO netlist (the new flops sit on
chains 17 to 19).
