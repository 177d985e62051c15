Second whole sign-off
=====================

The second whole run was made on the layout of flow commit 6dfc1a3 (netlist of
RTL commit 7d4ad6a, die 278.6 x 209.5 um), which keeps the supply nets of the
port buffers free so that the fillers and SRAM clock buffers are powered. It
was started as ``signoff run signoff/smse.toml -j 4 --record --out
build/signoff/full2`` and ran 59.5 minutes, with at most 16 GB in use.

Every check that judges the design passed. The verdict was FAIL only because
three rows of ``signoff/pending`` (grid, ir and record) no longer had anything
to cover, which sign-off counts as a failure of the list. The rows were
removed. ``runs/signoff.csv`` was written by this run's ``--record``.

Results
-------

=============  =======  =====  =================================================
check          result   min    what it said
=============  =======  =====  =================================================
grid           FAIL     2      nothing fails under the row smse:grid
ir             FAIL     34     VDD 1.79 %, VSS 1.38 %; nothing under smse:ir
record         FAIL     60     nothing under smse:record; 14 figures written
slack          PASS     13     setup +47.1 ps (SS), hold +7.8 ps (FF)
electrical     PASS     13     no slew, capacitance or fanout violator
clocks         PASS     44     16 of 16 items
sdc            PASS     44     21 of 21 items
constrained    PASS     44     resets timed by set_max_delay alone
exceptions     PASS     44     3 of 3 items
gatesim        PASS     45     24 of 24 items
drc            PASS     58     118 of 588 windows; 149,311 markers in 16
                               rules that stock blocks break too
mutants        PASS     59     29 of 30 and 17 of 20 caught
lvs, equiv,    PASS
rtl, bench,
coverage,
power, ...
=============  =======  =====  =================================================

Power was 237.5 mW on the workload run at 909 ps. The four surviving mutants
are the ones listed in ``tb/README.rst``.

What followed
-------------

The gate-level scan simulation (``make scan-sim``), run on the same netlist,
failed on two faults that sign-off does not look for, since it does not trace
chains. The test controller's flop had been swapped for a scan flop and sat
on core chain 23, where a shifted value stopped the core shift. With that
flop held, key words 4 to 7 of the last key write were found in the
configuration data register of ``mg_in``, and the salt of a wrap in flight in
the context pipeline's salt register. Both registers are now cleared on test
entry, and the scan swap leaves the test controller out (commit c76dfaa,
design review S-1 and S-2). The synthesized netlist grew from 94,280 to
98,922 cells with that change, and the die to 280.3 x 210.9 um.

=====================  ===============  =================
figure                 full2 (6dfc1a3)  layout of c76dfaa
=====================  ===============  =================
synthesized cells      94,280           98,922
setup at SS (flow)     +33.7 ps         +18.6 ps
hold at FF (flow)      +7.9 ps          +6.5 ps
scan-sim               FAIL             PASS
reset-x-sim            PASS             PASS
=====================  ===============  =================

The layout of commit c76dfaa has not had a whole sign-off run when this
record was written.
