First whole run from a clean checkout
=====================================

The first whole run of the frozen RTL (commit b91fa6b) was made from a clean
clone of commit 34de844, with ``build/`` a new, empty folder, as ``make
release THREADS=8 SIGNOFF_JOBS=12``. That is ``make signoff`` with the
release bars at every level, which builds every level to GDS, runs the
sign-off of the base and of both ECO revisions and then the project's own
checks, followed by the views of the three revisions. It ran from 08:47 to
11:12 UTC (2 hours 26 minutes), one sign-off at a time, beside one CI run of a clean
clone.

The layouts it built are byte for byte those of the working build (the
final DEF of the base and of ECO 1 have the same SHA-256), so the flow
rebuilds the same databases from the sources.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL smse (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL smse_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL smse_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The own checks of the same run all passed, so ``make signoff`` closed with
``12 passed, 3 failed``, the three failures being the sign-off runs:

.. code-block:: text

   SCAN CHECK PASS flush
   SCAN CHECK PASS entry
   SCAN CHECK PASS early
   EXIT outputs closed for 216 cycles after test_mode fell, 16 of them in reset, 0 wrong
   RESET X PASS
   target-check: 22 passed, 0 failed
   the target check fails every item of the bad case for its own reason: 0 passed, 14 failed
   DISTURBANCE PASS: 259 cells added, resized or moved (at most 400), die and macros unchanged
   DISTURBANCE PASS: 77 cells added, resized or moved (at most 400), die and macros unchanged
   lef-check: 27 passed, 0 failed for each of the three revisions
   the LEF check fails the bad case for each of its faults: 19 passed, 8 failed

The first ECO's disturbance line was first written here as 256, the count of
added cells alone. The check counts the 3 threshold swaps too, and prints 259
for that layout: so it did in the working build and in the release run
(*Release 1.0*), on the same bytes. This run's own log was not kept.

The scan simulation passed on the base and on both ECO netlists, and the bad
cases of the scan, reset, target, disturbance and LEF checks each failed as
they must. ``lef-check`` built the views of all three revisions into
``build/views``. The ``views-all`` step of ``make release`` did not run,
because ``make signoff`` ended with failures; it would have found the views
already built.

Every design check passed at every level. The one failure is the ``record``
check, on one figure:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 2572, recorded as 2592 (within 0.02)

The figure runs that renewed ``runs/signoff.csv`` after the RTL change ran
size, placement, routing, power and slack, and left out the ``exceptions``
check, whose audit takes about 45 minutes. The count of endpoints under the
reset pins' exceptions is held exactly, and it moved. A fan-out trace from
``rst_core_n`` in the functional mode, with ``test_mode`` held at 0, reaches
23 endpoints on the layout of c76dfaa and 14 on this one. The nine that are
gone are the D pins of the eight unit reset flops (``rst_rx`` to
``rst_mg_out``) and one gate pin, reached before through the test bypass of
the core reset synchronizer. With the synchronizer's new hold term, synthesis
maps that bypass so that the constant ``test_mode`` cuts it, as it should:
in the functional mode the reset pin reaches the units only through the
synchronizer. The change is intended, so the figure was recorded again in a
run of the ``exceptions`` check alone with ``--record`` at each level, which
read 2,572 on the base and on both ECO revisions (about 71 minutes each,
most of it the audit). The next whole run compares against these.

Figures
-------

======================  ====================  ====================  ====================
item                    base                  ECO 1                 ECO 2
======================  ====================  ====================  ====================
setup, func, SS         +14.5 ps              +14.5 ps              +14.5 ps
hold, func, FF          +6.1 ps               +6.1 ps               +6.1 ps
hold, func, SS          +22.5 ps
setup, shift, SS        +7.51 ns              +7.51 ns              +7.51 ns
IR drop, VDD and VSS    1.92 %, 1.35 %        1.92 %, 1.35 %        1.92 %, 1.35 %
power, workload at TT   236.6 mW              236.6 mW              236.6 mW
coverage, lines and     99.9 %, 98.5 %        99.8 %, 98.4 %        99.8 %, 98.4 %
branches
mutants                 30 of 30, 17 of 20    30 of 30, 17 of 20    30 of 30, 17 of 20
slew, worst             292 of 320 ps
DRC                     0 (128 of 638
                        windows)
synthesized cells       94,777                96,192                100,189
cells added, removed,                         256, 6, 3, 0          77, 0, 0, 0
resized, moved
======================  ====================  ====================  ====================

Against the part runs on the layout of c76dfaa (setup +27.7 ps, hold +7.5 ps,
IR 1.92 % and 1.35 %, power 238.9 mW), setup fell by 13.2 ps and hold by
1.4 ps. The RTL change shrank the netlist, the frozen die spreads it more
thinly (54.85 % against 55.91 % of the free rows). The worst setup path is
now a ChaCha20 round path of lane 1 (``state[3][7]`` to ``state[6][31]``).
The reset pin's path to ``tr_out_tvalid``, which the closure stage took from
-5.5 ps to +5.9 ps in the flow's timing, reads +27.6 ps in sign-off. Power fell by 2.3 mW with the smaller
netlist. The drop is set by the key macros and did not move.

Not run or not judged here: the DRC deck runs on a sample of windows
(another ``--seed`` draws others), the SRAM timing views are typical only, so
paths through the macros are estimates, and scan capture is not simulated.
