Release 1.2
===========

Release 1.2 was made from a clean clone of commit e693f52, with ``build/`` a
new, empty folder, as ``make release THREADS=8 SIGNOFF_JOBS=12``. That is
``make signoff`` with the release bars (``--release``) at every level, then
the hand-off views of the four revisions. It ran from 09:40 UTC on
2026-12-27 to 13:37 UTC (3 hours 57 minutes), one sign-off at a time with nothing
else running on the machine, and the make command ended with exit status
0. The base's level ran from 09:40 (the flow first) to 10:41, ECO 1's to
11:39, ECO 2's to 12:36, ECO 3's to 13:28, and the own checks to 13:37. The
views of the four revisions were built in the same run, ahead of the LEF
check that reads them.

What is new against release 1.1 (commit a2e8e8a) is ECO 3, the fourth
revision ``smse_eco3``: the RETIRED flag (IRQ_STATUS and IRQ_MASK bit 9),
made in metal alone on ECO 2's routed layout from the spare cells of the
base (run record *ECO 3*). The base, ECO 1 and ECO 2 are built from the same
sources as in release 1.1. Their final DEFs have the SHA-256 of release
1.1's, and so do all of the base's stage DEFs:

.. code-block:: text

   0f1b59c9338d27a33fb6772553b233a59ee2d58b34988277e84b1fe0e3493568  pnr/final.def        (base, as release 1.1)
   b673b65d1314585499591a900f33158d62da509a4e885ba07646599da5236903  pnr/4_cts.def        (base, as release 1.1)
   83fb5db8652f69a39e98d9d66ac1c026fbf5b1e9152bd14773a3258e5af51efd  eco1/pnr/final.def   (ECO 1, as release 1.1)
   477ca81b9afe91c35c258ac7e8d2c5d1cf750b791da992da1e7aabf4dc8a5f1e  eco2/pnr/final.def   (ECO 2, as release 1.1)
   0de5d18118e4feee650110f736299c142694cb0298b0dd44904e84051b43394a  eco3/pnr/final.def   (ECO 3, as the working build's)

The ECO 3 DEF is the one of the working build on which ECO 3's figures
were recorded (commit 0eb8259) and signed off on its own; every figure and
report line of that run and of this one agree, except the build folder that
the texts name and the bench's RTL simulation time (38.9 s here, 42.5 s
there).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS smse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS smse_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS smse_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS smse_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report carries the release flag, was written by sign-off version 1.6d
and lists no check as not run. The checks marked not applicable give the
reasons of release 1.1: ``frozen`` (the base freezes nothing), ``antenna``
(the kit has no antenna rules), ``rebuilt``, ``levels`` and ``faults``
(nothing of the kind is listed). ``record`` passed at every level, so every
recorded figure held within its tolerance.

The own checks of the same run closed with these lines:

.. code-block:: text

   SCAN CHECK PASS flush, entry and early (base, ECO 1, ECO 2 and ECO 3)
   RESET X PASS
   RESET X FAIL 608 errors                 (the bad case, which must fail)
   target-check: 22 passed, 0 failed
   the target check fails every item of the bad case for its own reason: 0 passed, 14 failed
   DISTURBANCE PASS: 275 cells added, resized or moved (at most 400), die and macros unchanged
   DISTURBANCE PASS: 81 cells added, resized or moved (at most 400), die and macros unchanged
   DISTURBANCE PASS: 23 cells rewired (at most 400), 34 nets rerouted, no cell added, removed, resized or moved, die and macros unchanged
     spares, commit island   4 used, 38 left
     spares, config island   16 used, 26 left
   DISTURBANCE FAIL: 276 cells added, resized or moved, more than 10   (the bad case)
   DISTURBANCE FAIL: macros changed                                     (the bad case)
   DISTURBANCE FAIL: 1 cells moved, none allowed in a metal-only change (the metal-only bad case)
   DISTURBANCE FAIL: 981 cells rewired, more than 400                   (the metal-only bad case)
   lef-check: 27 passed, 0 failed for each of smse, smse_eco1, smse_eco2, smse_eco3
   the LEF check fails the bad case for each of its faults: 19 passed, 8 failed
   18 passed, 0 failed

Excerpts of ECO 3's report
--------------------------

.. code-block:: text

   slack  setup/func/SS         0.01958 ns (at least 0), mg_out_tready to u_mg_out.u_out.g_output.output_data[107]$_DFFE_PP_/D
   slack  hold/func/FF          0.007203 ns (at least 0), tr_in_tdata[123] to u_rx.u_slice.entry_data[0][123]$_DFFE_PP_/D
   slack  setup/shift/SS        7.4756 ns (at least 0), mg_out_tready to u_mg_out.u_out.g_output.output_data[107]$_DFFE_PP_/D
   ir     drop/VDD              1.9216 % (at most 3), 13.5 mV at u_control.u_keys.u_key_tx0_3.u_macro (263.672, 127.008)
   ir     drop/VSS              1.3494 % (at most 3), 9.45 mV at u_control.u_keys.u_key_rx1_2.u_macro (241.89, 83.424)
   electrical slew/func/SS      0 pins over; worst u_lane[0].u_lane.u_hold.u_unwrap_ring.g_fifo[11].fields[8]$_DFF_P_/SE 0.2951 ns (at most 0.32)
   clocks port_skew/func/SS/clk_core  0.020581 ns (at most 0.04545); 0 of 949 port registers over
   frozen base_layers, clock_tree, pins, pin_order, outline   0 changes each
   equiv  registers             21387 of 21387 registers' next states proved equal to the synthesised netlist
   equiv  resets                21381 of 21381 registers' resets and sets proved equal to the synthesised netlist
   routing opens, rules, shorts 0 of 124686 signal nets open; 0 violations; 0 shorts
   power  total                 236.5 mW on the run test=workload, mode func, corner TT

Every figure and report line of the base, ECO 1 and ECO 2 equals release
1.1's, compared item by item in ``build/signoff/NAME/report.json`` of the
two runs, except the build folder that the texts name and the bench's RTL
simulation time (36.1, 40.2 and 38.6 s, against 35.8, 38.0 and 37.6 s).

Figures
-------

======================  ================  ================  ================  ================
item                    base              ECO 1             ECO 2             ECO 3
======================  ================  ================  ================  ================
setup, func, SS         +22.5 ps          +21.5 ps          +21.5 ps          +19.6 ps
hold, func, FF          +7.3 ps           +7.3 ps           +7.4 ps           +7.2 ps
hold, func, SS          +23.0 ps          +22.3 ps          +23.3 ps          +20.1 ps
setup, shift, SS        +7.48 ns          +7.48 ns          +7.48 ns          +7.48 ns
IR drop, VDD and VSS    1.92 %, 1.35 %    1.92 %, 1.35 %    1.92 %, 1.35 %    1.92 %, 1.35 %
power, workload at TT   236.4 mW          236.5 mW          236.5 mW          236.5 mW
coverage, lines and     99.9 %, 98.5 %    99.8 %, 98.4 %    99.8 %, 98.4 %    99.8 %, 98.4 %
branches
mutants                 30 of 30,         30 of 30,         30 of 30,         30 of 30,
                        17 of 20          17 of 20          17 of 20          17 of 20
slew, worst at SS       295 of 320 ps     295 of 320 ps     295 of 320 ps     295 of 320 ps
synthesized cells       94,777            96,192            100,189           95,532
placed cells with a     111,309           111,578           111,659           111,659
function
standard cell area      17,253.6 um2      17,287.5 um2      17,293.8 um2      17,293.8 um2
cells added, removed,                     275, 6, 0, 0      81, 0, 0, 0       0, 0, 0, 0
resized, moved
cells rewired                                                                 23, of them 20
                                                                              spares
nets rerouted                             676               160               52
(sign-off ``frozen``)
======================  ================  ================  ================  ================

The first three columns equal release 1.1's. ECO 3's synthesized cell count
is of a synthesis that keeps the registers of ECO 2's layout, so it is not
comparable with ECO 2's; the layout's own counts (placed cells and area) are
ECO 2's, since no cell was added or removed.

ECO 3's worst setup and hold paths are port paths of the base, which the
change does not touch. They read 1.9 ps (setup at SS) and 0.2 ps (hold at
FF) below ECO 2's worst because sign-off counts the port budgets of
``clk_core`` from the register nearest the mean clock arrival, and on ECO 3
that is another register, whose derated clock comes 4.3 ps later on late
paths and 4.2 ps earlier on early ones at SS; paths between registers did
not move (run record *ECO 3*).

Not run or not judged here: the DRC deck runs on a sample of 128 windows,
and 14 rule classes that stock blocks also break are not judged; the SRAM
timing views are typical only, so paths through the macros are estimates;
scan capture is not simulated. Release 1.1 stays buildable from its own
commit, a2e8e8a.
