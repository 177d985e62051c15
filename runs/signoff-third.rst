Third whole sign-off: base design signed off
============================================

The third whole run was made on the layout of RTL commit c76dfaa (the RTL
freeze) with the flow and configuration of commit b305e76, die 280.260 x
210.870 um. It was started as ``signoff run signoff/smse.toml -j 4 --record
--out build/signoff/full3`` and ran 68 minutes, beside a few short gate-level
simulations and a view build.

The verdict was ``SIGNOFF PASS smse: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. ``runs/signoff.csv`` was written by
this run's ``--record``. The project's own checks, run one by one on the same
layout, passed as well: ``make target-check`` (22 items), ``make scan-sim``
(flush of all 43 chains and the secure test entry), ``make reset-x-sim`` and
the three bad cases.

Figures
-------

======================  =======================================================
item                    figure
======================  =======================================================
setup, func, SS         +27.7 ps, ``u_lane[1]`` Poly1305 multiplier to window carry
hold, func, FF          +7.5 ps, ``mg_out`` capture to a lane's scan input
hold, func, SS          +13.7 ps
setup, shift, SS        +7.52 ns
slew, worst             289 ps against 320 ps (a scan enable pin at SS)
IR drop                 VDD 1.92 %, VSS 1.35 % against 3 %
power                   238.9 mW on the workload at TT
coverage                99.9 % of lines, 98.5 % of branches
mutants                 29 of 30, 17 of 20
DRC                     128 of 638 windows, no marker outside the 16 rules that
                        stock blocks break too
synthesized cells       98,922
======================  =======================================================

Against the second whole run, setup fell from +47.1 to +27.7 ps. The new
netlist is 4,600 cells larger, and the flow's own timing of the layout read
+18.6 ps in place of +33.7 ps. The worst paths are still the Poly1305
multiplier's partial-product window in the lanes.

Not run or not judged here: the DRC deck runs on a sample of windows
(another ``--seed`` draws others), and the SRAM timing views are typical
only, so paths through the macros are estimates.
