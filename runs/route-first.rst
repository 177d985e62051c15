First routed layout
===================

This run took the netlist of commit 8f3cff0 (94,536 cells, 20,169 flops, 30
macros) through the whole flow at 8 threads, with the flow scripts of commit
8de985d: floorplan, pins, grid, scan swap, placement, clock trees, global and
detailed routing, fill, the final database and netlist, extraction, timing of
both modes, the GDS and the views for chip integration. Every stage ran to
its end, and ``make final`` took 3 minutes 46 seconds from the floorplan on.

Figures by stage
----------------

Setup is at SS and hold at FF, both in func with 5% OCV. Cells count every
instance but taps and fillers, macros included, and area is that of all
cells but fillers.

=========  ==========  ========  =========  ========  ====  ========  ========  =======  ========
stage      setup WNS   TNS       hold WNS   overflow  DRC   cells     area um2  wall s   peak GB
=========  ==========  ========  =========  ========  ====  ========  ========  =======  ========
place      -19.5       -343.2    -          0         -     106,969   40,600    38.8     1.5
cts        +23.1       0         +8.0       -         -     110,703   40,960    45.2     2.3
grt        +7.6        0         +8.2       0         -     114,347   41,173    39.8     2.2
route      +14.1       0         +8.1       -         0     114,347   41,173    18.6     3.0
=========  ==========  ========  =========  ========  ====  ========  ========  =======  ========

Times are in ps. Placement is timed on ideal clocks, the tree and global
route on estimated wires, and the routed layout on extracted parasitics (one
set of rules for ASAP7, read for each corner). The final step took 6.6 s,
each mode's timing 6 s, the GDS about a minute and the three Liberty views
with the abstract 23 s. The shift mode meets setup by 7.5 ns and hold by the
same 8.1 ps as func.

Global routing ended with no overflow. 375 gcell edges stay over the
adjusted capacity with free tracks left, against 434 in the estimate after
placement. The detailed router closed with no violation in its own check
after routing, and the wiring check found no open or dead end.

Clock trees
-----------

The trees are built of BUFx4 to BUFx16f in SLVT, on M5 wire values. On the
extracted layout:

=========  ======  =========  ========  ========  ========  ======
clock      corner  sinks      min ps    mean ps   max ps    spread
=========  ======  =========  ========  ========  ========  ======
clk_core   SS      registers  266.4     285.2     310.4     44.0
clk_core   SS      macros     216.5     249.7     272.2     55.7
clk_core   FF      registers  172.4     185.1     205.2     32.8
clk_core   FF      macros     143.5     163.6     176.0     32.5
clk_dp     SS      registers  166.3     168.2     170.1     3.8
clk_dp     FF      registers  112.6     114.0     115.6     3.1
=========  ======  =========  ========  ========  ========  ======

The SRAM clocks arrive 35.5 ps ahead of the register mean at SS and 21.6 ps
at FF. Each macro gets a BUFx6f of its own by its clock pin, whose input
hangs on the tree net within 80 um that arrives nearest 40 ps ahead of the
mean, at most two macros a net. The flow's clock report gives these figures
per clock and corner at every stage from the tree on.

Hold cells
----------

======================  =====  =====
hold cells feeding      cts    grt
======================  =====  =====
SRAM inputs             358    489
scan inputs (SI)        1,926  4,690
data inputs (D)         810    1,492
other pins              96     149
total                   3,190  6,820
======================  =====  =====

The SRAM inputs take 489 cells, well inside the 3,000 that the
specification budgets for them. The scan chains take most of the rest: the
chains are stitched by location, so each SI is fed straight from a
neighbour's QN, and the 33 to 44 ps of spread between leaves at FF, with
8 ps of uncertainty and the 8 ps margin, leaves nearly every link short of
hold. Global routing more than doubled them, as the clock nets' routed
wires spread the leaves by another 10 to 20 ps.

What failed and what was changed
--------------------------------

The detailed router first stopped with no access point for 1,807 macro
pins (DRT-0073). The macros had been stacked at 42.12 um, a whole number of
rows but not of the 0.048 um M4 pitch, so every other 256x64 in a column had
its pins between tracks. The floorplan now starts every macro on a 2.16 um
grid, which holds both the rows and the M4 tracks, and stacks them at 43.2
um. The router then left 14 M4 spacing markers where back-to-back columns
met: snapped to the site, they stood 0.02 um apart. Those columns now abut
exactly, and the router closed with none. Placement on the same netlist
gave +31.6 ps with the old pitch and +33.1 ps with the new one, but -19.5 ps
once the abutting columns had moved by up to 0.03 um, so its result swings
by 50 ps on small changes. Repair at the tree took the miss back.

The first tree put the east slice flops 140 ps late, at 387 ps. Tree
buffers join no placement group, so the legalizer kept the leaf buffers out
of the slice regions, and one that drove the management output slice stood
100 um south of it with a slew of 255 ps at the flops. A tree buffer whose
loads all lie in one region now joins that region and moves to their
centre (72 buffers), and the tree is then evened out. The spread of the
register arrivals fell from 128 ps to 40 ps.

Hanging the SRAM clock pins (25 fF each) straight on tree nets, eight on
one of them, put those macros at up to 560 ps and the registers on the same
nets at up to 530 ps, against a mean of 245 ps at SS. Each macro now has its
own buffer. With taps only within 40 um the east key macros found no early
net and arrived late, so the reach is 80 um.

Filler placement stopped on the first try (DPL-0050), since it had been
given RVT fillers only. It now gets the fillers of all three flavours.

Sign-off
--------

``signoff run signoff/smse.toml --only slack,electrical,clocks`` on this
layout (slack and electrical each took 9.5 minutes):

=============  =======  =====================================================
check          result   what failed
=============  =======  =====================================================
slack          FAIL     hold at FF, func and shift: one port path,
                        tr_in_tdata[98] to its slice flop, by 1.0 ps
electrical     FAIL     slew at SS, func and shift: 121 pins over the 320 ps
                        limit, worst 433 ps; 784 ports without a buffer
clocks         open     not finished: its audit sessions at SS had run
                        20 minutes on one thread each
=============  =======  =====================================================

Sign-off's worst setup slack is +25.4 ps at SS (the flow read +14.1 ps) and
its worst hold slack -1.0 ps at FF (the flow read +8.1 ps on the same
path), from ``build/signoff/route1``::

    0.1728 ^ u_lane[1].u_lane.u_hold.u_wrap_ring.g_buffer[1].beat[81]$_SDF...   (reference pin)
    0.2057 v u_rx.u_slice.skid_data[98]$_DFFE_PP_/D                             data arrival
    0.1946 ^ u_rx.u_slice.skid_data[98]$_DFFE_PP_/CLK                           capture clock
   -0.0010   slack (VIOLATED)

The input budget counts from a register behind a lane clock gate, which
sign-off takes as the mean arrival and which stands 22 ps ahead of the slice
flop at FF. The flow took another reference pin in its session with both
corners, so its 8 ps margin did not cover the port inputs.

The slew misses are on the scan-enable nets: the SE pins of the management,
dispatch and lane flops and the rebuffer and load_slew cells on those nets,
at 408 to 433 ps. Both modes hold scan_en constant, so repair passes over
these nets as constant, while sign-off still holds their slew to the
library's limit. The 784 ports without a buffer, the first listed being
pass-through inputs, meet a flop or gate directly, since placement builds
no port buffers.

Not checked
-----------

DRC, LVS, antenna, power, drop and equivalence of the final netlist were not
run, and neither were the floorplan check and the early sign-off on the new
macro pitch. The Liberty views were written but not read back at a top.
The bump feed points in the sign-off configuration were written for the die
before the macro pitch changed it to 276.9 x 208.2 um.

.. image:: route-first.png
