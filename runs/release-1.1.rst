Release 1.1
===========

Release 1.1 was made from a clean clone of commit a2e8e8a, with ``build/`` a
new, empty folder, as ``make release THREADS=8 SIGNOFF_JOBS=12``. That is
``make signoff`` with the release bars (``--release``) at every level, then
the hand-off views of the three revisions. It ran from 23:39 UTC on
2026-12-26 to 02:47 UTC (3 hours 8 minutes), one sign-off at a time, and the make
command ended with exit status 0. The RTL, constraints, margins and limits
are those of release 1.0. The layout differs by the scan chains, stitched by
clock leaf once the tree stands, and the power recovery of the base's closure
(run record *Scan chains by clock leaf*). The base's final DEF and its clock
tree stage's DEF have the same SHA-256 as those of the working build on which
the figures were recorded, and so do both ECO revisions' final DEFs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS smse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS smse_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS smse_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report carries the release flag and lists no check as not run. The checks
marked not applicable give the reasons of release 1.0: ``frozen`` (the base
freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``,
``levels`` and ``faults`` (nothing of the kind is listed). ``record`` passed
at every level, so every figure renewed by the ``--record`` runs held within
its tolerance.

The own checks of the same run closed with these lines:

.. code-block:: text

   SCAN CHECK PASS flush, entry and early (base, ECO 1 and ECO 2)
   RESET X PASS
   RESET X FAIL 608 errors                 (the bad case, which must fail)
   target-check: 22 passed, 0 failed
   the target check fails every item of the bad case for its own reason: 0 passed, 14 failed
   DISTURBANCE PASS: 275 cells added, resized or moved (at most 400), die and macros unchanged
   DISTURBANCE PASS: 81 cells added, resized or moved (at most 400), die and macros unchanged
   DISTURBANCE FAIL: 276 cells added, resized or moved, more than 10   (the bad case)
   DISTURBANCE FAIL: macros changed                                     (the bad case)
   lef-check: 27 passed, 0 failed for each of smse, smse_eco1, smse_eco2
   the LEF check fails the bad case for each of its faults: 19 passed, 8 failed
   15 passed, 0 failed

Excerpts of the base's report
-----------------------------

.. code-block:: text

   slack  setup/func/SS         0.022543 ns (at least 0), mg_out_tready to u_mg_out.u_out.g_output.output_data[107]$_DFFE_PP_/D
   slack  output_setup/func/SS  0.031217 ns (at least 0), rst_core_n to tr_out_tvalid
   slack  hold/func/FF          0.007334 ns (at least 0), tr_in_tdata[123] to u_rx.u_slice.entry_data[0][123]$_DFFE_PP_/D
   slack  setup/shift/SS        7.4785 ns (at least 0), mg_out_tready to u_mg_out.u_out.g_output.output_data[107]$_DFFE_PP_/D
   ir     drop/VDD              1.9216 % (at most 3), 13.5 mV at u_control.u_keys.u_key_tx0_3.u_macro (263.672, 127.008)
   ir     drop/VSS              1.3494 % (at most 3), 9.45 mV at u_control.u_keys.u_key_rx1_2.u_macro (241.89, 83.424)
   electrical slew/func/SS      0 pins over; worst u_lane[0].u_lane.u_hold.u_unwrap_ring.g_fifo[11].fields[8]$_DFF_P_/SE 0.2951 ns (at most 0.32)
   clocks port_skew/func/SS/clk_core  0.020657 ns (at most 0.04545); 0 of 949 port registers over
   clocks port_skew/func/SS/clk_dp    0.0078776 ns (at most 0.05); 0 of 1248 port registers over
   drc    note: the deck ran on 128 of the die's 638 windows; --seed draws others
          note: 146804 markers lie in 14 rules that stock blocks break too, and are not judged
   power  total                 236.4 mW on the run test=workload, mode func, corner TT

Figures
-------

======================  ====================  ====================  ====================
item                    base                  ECO 1                 ECO 2
======================  ====================  ====================  ====================
setup, func, SS         +22.5 ps              +21.5 ps              +21.5 ps
hold, func, FF          +7.3 ps               +7.3 ps               +7.4 ps
hold, func, SS          +23.0 ps              +22.3 ps              +23.3 ps
setup, shift, SS        +7.48 ns              +7.48 ns              +7.48 ns
IR drop, VDD and VSS    1.92 %, 1.35 %        1.92 %, 1.35 %        1.92 %, 1.35 %
power, workload at TT   236.4 mW              236.5 mW              236.5 mW
coverage, lines and     99.9 %, 98.5 %        99.8 %, 98.4 %        99.8 %, 98.4 %
branches
mutants                 30 of 30, 17 of 20    30 of 30, 17 of 20    30 of 30, 17 of 20
slew, worst at SS       295 of 320 ps         295 of 320 ps         295 of 320 ps
synthesized cells       94,777                96,192                100,189
placed cells with a     111,309               111,578               111,659
function
standard cell area      17,253.6 um2          17,287.5 um2          17,293.8 um2
cells added, removed,                         275, 6, 0, 0          81, 0, 0, 0
resized, moved
======================  ====================  ====================  ====================

Against release 1.0 the base has 3,546 fewer hold cells, 179.5 um2 less
standard cell area and 0.12 mW less power, with 8.0 ps more setup slack and
1.2 ps more hold slack. Run record *Scan chains by clock leaf* gives the
before-and-after table and the cause of each change.

Not run or not judged here: the DRC deck runs on a sample of 128 windows, and
14 rule classes that stock blocks also break are not judged; the SRAM timing
views are typical only, so paths through the macros are estimates; scan
capture is not simulated.
