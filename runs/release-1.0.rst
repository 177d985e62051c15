Release 1.0
===========

Release 1.0 was made from a clean clone of commit 1ebbd10, with ``build/`` a
new, empty folder, as ``make release THREADS=8 SIGNOFF_JOBS=12``. That is
``make signoff`` with the release bars (``--release``) at every level: it
builds every level to GDS from the sources, runs the sign-off of the base and
of both ECO revisions, then every one of the project's own checks and their
bad cases, and finally builds the hand-off views of the three revisions. It
ran from 12:50 to 15:25 UTC on 2026-12-26 (2 hours 34 minutes), one sign-off
at a time, beside one CI run of a clean clone of the same commit (17 passed,
0 failed, 31 minutes). The make command ended with exit status 0.

The RTL is the frozen RTL of commit b91fa6b, at the frozen outline of
280.260 x 210.870 um. The final DEF of the base has the same SHA-256 as that
of the working build and of the first whole run, so a clean checkout rebuilds
the same database.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS smse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS smse_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS smse_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report carries the release flag, and lists no check as not run. The
checks marked not applicable give these reasons in the reports: ``frozen``,
"the configuration freezes nothing" (the base; each ECO freezes the layout
below it); ``antenna``, "the kit has no antenna rules"; ``rebuilt``, "no
[[rebuilt]] view is listed"; ``levels``, "no macro is a hardened block with a
gds and no netlist" (the block is one flat level); ``faults``, "no [[fault]]
is listed for this run".
``record`` passed at every level, so every recorded figure held within its
tolerance, the endpoint count under the reset pins' exceptions included.

The own checks of the same run, in the order ``make signoff`` runs them,
closed with these lines, and ``make signoff`` with ``15 passed, 0 failed``:

.. code-block:: text

   SCAN CHECK PASS flush
   EXIT outputs closed for 216 cycles after test_mode fell, 16 of them in reset, 0 wrong
   EXIT inputs ready 260 cycles after rst_core_n rose
   EXIT wrap of session 17 refused with status 1
   SCAN CHECK PASS entry
   SCAN CHECK PASS early
   === scan-sim-bad passed
   RESET X PASS
   RESET X FAIL 608 errors                 (the bad case, which must fail)
   === reset-x-sim-bad passed
   target-check: 22 passed, 0 failed
   the target check fails every item of the bad case for its own reason: 0 passed, 14 failed
   (scan simulation of ECO 1 and ECO 2: the same six lines as the base's)
   DISTURBANCE PASS: 259 cells added, resized or moved (at most 400), die and macros unchanged
   DISTURBANCE PASS: 77 cells added, resized or moved (at most 400), die and macros unchanged
   DISTURBANCE FAIL: 260 cells added, resized or moved, more than 10   (the bad case)
   DISTURBANCE FAIL: macros changed                                     (the bad case)
   lef-check: 27 passed, 0 failed for each of smse, smse_eco1, smse_eco2
   the LEF check fails the bad case for each of its faults: 19 passed, 8 failed
   15 passed, 0 failed

The views of all three revisions were built into ``build/views/smse``,
``smse_eco1`` and ``smse_eco2``: GDS, abstract LEF, netlist, SPEF and
Liberty at SS, TT and FF, and the SDC of the functional and shift modes. Each
corner's Liberty was written in a session of its own, and the clock-to-output
of ``tr_out_tvalid`` at the smallest load reads 426, 317 and 259 ps at SS, TT
and FF, so the fast model does not carry slow delays. Each view step took 2 to
13 seconds.

Excerpts of the base's report
-----------------------------

.. code-block:: text

   slack  setup/func/SS         0.014507 ns (at least 0), u_lane[1].u_lane.u_chacha.state[3][7]$_DFF_P_/QN to u_lane[1].u_lane.u_chacha.state[6][31]$_DFF_P_/D
   slack  output_setup/func/SS  0.027577 ns (at least 0), rst_core_n to tr_out_tvalid
   slack  recovery/func/SS      0.70666 ns (at least 0), rst_core_n to u_west_reset.stages[1]$_DFF_PN0_/RESETN
   ir     drop/VDD              1.9217 % (at most 3), 13.5 mV at u_control.u_keys.u_key_tx0_3.u_macro (263.672, 127.008)
   ir     drop/VSS              1.3496 % (at most 3), 9.45 mV at u_control.u_keys.u_key_rx1_2.u_macro (241.89, 83.424)
   electrical slew/func/SS      0 pins over; worst rebuffer120/A 0.292 ns (at most 0.32)
   clocks port_skew/func/SS/clk_core  0.020625 ns (at most 0.04545); 0 of 950 port registers over
   clocks port_skew/func/SS/clk_dp    0.0075281 ns (at most 0.05); 0 of 1248 port registers over
   goals  die_area_um2/max      59098 (at most 59099)
   goals  bench_block_cycles    41 (at most 41)
   drc    deck                  ran 258 rules
          note: the deck ran on 128 of the die's 638 windows; --seed draws others
          note: 151654 markers lie in 15 rules that stock blocks break too, and are not judged
   routing opens                0 of 127707 signal nets open

Figures
-------

======================  ====================  ====================  ====================
item                    base                  ECO 1                 ECO 2
======================  ====================  ====================  ====================
setup, func, SS         +14.5 ps              +14.5 ps              +14.5 ps
hold, func, FF          +6.1 ps               +6.1 ps               +6.1 ps
hold, func, SS          +22.5 ps              +22.5 ps              +22.5 ps
setup, shift, SS        +7.51 ns              +7.51 ns              +7.51 ns
IR drop, VDD and VSS    1.92 %, 1.35 %        1.92 %, 1.35 %        1.92 %, 1.35 %
power, workload at TT   236.6 mW              236.6 mW              236.6 mW
coverage, lines and     99.9 %, 98.5 %        99.8 %, 98.4 %        99.8 %, 98.4 %
branches
mutants                 30 of 30, 17 of 20    30 of 30, 17 of 20    30 of 30, 17 of 20
slew, worst at SS       292 of 320 ps         292 of 320 ps         292 of 320 ps
synthesized cells       94,777                96,192                100,189
placed cells with a     114,698               114,948               115,025
function
cells added, removed,                         256, 6, 3, 0          77, 0, 0, 0
resized, moved
======================  ====================  ====================  ====================

Against the part runs on the layout of c76dfaa (setup +27.7 ps, hold
+7.5 ps, IR 1.92 % and 1.35 %, power 238.9 mW), setup is 13.2 ps lower and
hold 1.4 ps lower, with the same drop and 2.3 mW less power. The causes are
those of the first whole run, whose figures this run repeats exactly: the
RTL change after freeze (secure test entry and exit) shrank the netlist,
which the frozen die spreads more thinly (54.85 % against 55.91 % of the free
rows), and the worst setup path is now a ChaCha20 round path of lane 1.

Not run or not judged here: the DRC deck runs on a sample of 128 windows
(another ``--seed`` draws others), and 15 rule classes that stock blocks also
break are not judged; the SRAM timing views are typical only, so paths through
the macros are estimates; scan capture is not simulated.
