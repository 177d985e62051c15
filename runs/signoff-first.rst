First whole sign-off
====================

This is the first run of every sign-off check, on the second routed layout
(netlist of commit 7d4ad6a, flow scripts of commit a7f275c, die 278.6 x
209.5 um). It was started as ``signoff run signoff/smse.toml -j 4 --out
build/signoff/full1`` with nothing else heavy beside it.

The run had not ended when this record was written, 41 minutes after its
start, so there is no verdict yet. Of the checks that had ended, 17 passed,
three had nothing to judge, two failed and one could not run. Its report
(``report.json``) is written only at the end.

Results
-------

Times are from the start of the run, and the checks run side by side.

=============  =======  ======  ==============================================
check          result   min     what it said
=============  =======  ======  ==============================================
lock           PASS     0
rebuilt        N/A      0       no rebuilt view is listed
frozen         N/A      0       the configuration freezes nothing
size           PASS     1
antenna        N/A      1       ASAP7 has no antenna rules
structure      FAIL     1       15 unread inputs, mg_in_tkeep[0] to [14]
placement      PASS     1
design         PASS     2
grid           FAIL     3       788,008 supply pins on no net
crossings      PASS     3       rst_core_n listed with a reason, not verified
lvs            PASS     6       SRAMs as black boxes; metal traced, no devices
equiv          PASS     7       scan_en and test_mode at 0, scan_out left out
coverage       PASS     9
parasitics     PASS     13
electrical     PASS     13      13 of 13 items
slack          PASS     13      42 of 42 items
corners        PASS     13      one set of RC rules for SS and FF
bench          PASS     18      16 of 16 items
power          PASS     23      SRAM power only as far as Liberty gives it
ir             ERROR    23      30 cells with no supply net
macros         PASS     30
rtl            PASS     31      1 of 67,473 points on 20,000 random cycles
routing        PASS     32
gatesim        running
mutants        running
drc            running          windows being checked
clocks         running          its SS audit sessions on one thread each
sdc            running
constrained    running
exceptions     running
levels         running
goals          running
faults         running
record         running
=============  =======  ======  ==============================================

The early run on the same placement passed sdc, constrained and exceptions
(21, 19 and 3 items), and the slack and electrical run on the same layout
(``build/signoff/route2``) read +47.1 ps of setup at SS and +7.8 ps of hold
at FF, in both modes.

Failures and their causes
-------------------------

**grid** (6 of 7 items)::

    fail pins: 788008 supply pins are on no net of their kind (global_connect ties
    cells that were added late): FILLER_0_10/VDD, FILLER_0_10/VSS, FILLER_0_100/VDD,
    FILLER_0_100/VSS, FILLER_0_1000/VDD and 788003 more

These are the supply pins of the 393,974 fillers and of the 30 buffers that
drive the SRAM clock pins, all cells added after placement. Placement kept
every net of a port buffer from repair, the supply nets among them, and the
database refuses to join a pin to a kept net (ODB-0373), so global_connect
in the tree and fill steps passed over these cells without a message. The
flow now keeps only the signal nets of the port buffers. On this layout's
routed database, freeing the two supply nets and calling global_connect
left no bare supply pin (788,008 before). The final step now counts supply
pins on no net. The layout was not rebuilt and judged again within this
run.

**ir** (error)::

    error run: the current of clkmacro_u_control_u_context_u_ctx_bitmap_u_macro,
    clkmacro_u_control_u_context_u_ctx_highest_u_macro, ... and 27 more cannot be
    counted, since their supply pins are on no supply net

Same cause as grid: the SRAM clock buffers were never joined to VDD and VSS.

**structure** (5 of 6 items)::

    fail unread_input: 15 unread inputs not listed under [[allow]] what =
    "unread_input": mg_in_tkeep[0], mg_in_tkeep[10], mg_in_tkeep[11],
    mg_in_tkeep[12], mg_in_tkeep[13] and 10 more

The management input slice keeps only byte 15 of tkeep: the length field
gives every other byte, and a last beat without byte 15 ends a frame inside
its descriptor. Bits 0 to 14 are unread by design. They are now listed under
``[[allow]]`` in the sign-off configuration with that reason, which this
run did not yet read.

Still open
----------

The run was left going at 23:33 with gatesim, mutants, drc, clocks, sdc,
constrained, exceptions, levels, goals, faults and record unfinished. In
the first layout's run the clocks check had not ended after 20 minutes of
its SS audit sessions, and here those sessions had run 26 minutes. The
verdict and the remaining results will be in the run's report when it
ends. Both failures and the error have flow or configuration changes
committed, and a next layout with a next whole run is needed to show them
closed.

Figures
-------

From the slack and electrical run on the same layout:

====================  ==========
figure                value
====================  ==========
period_ns             0.909
setup_slack_ns        +0.047113
hold_slack_ns         +0.00775
setup, shift, SS      +7.499 ns
hold, func, SS        +0.013538
====================  ==========
