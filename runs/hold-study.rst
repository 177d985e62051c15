Hold buffers of release 1.0
===========================

This record measures where the hold buffers of the release 1.0 layout come
from, before the scan chains were changed. Every figure here was taken on the
checkpoints of the release run at commit 1ebbd10 (``build/pnr`` of that run,
``4_cts``, ``5_1_grt`` and ``final``), and on the sign-off's own timing of its
routed layout (``timing/func/FF`` of ``build/signoff/smse``), read-only.

``make hold-study`` runs the two study scripts on a layout folder:
``flow/hold_correlation.tcl`` writes the hold slack at FF of every endpoint of
a checkpoint (``HOLD_CHECKPOINT``, with ``HOLD_PARASITICS`` and ``HOLD_ROUTE``
for a checkpoint before global routing), which ``flow/hold_correlation.py``
joins with the sign-off's own timing table, and ``flow/hold_sources.tcl``
classes the hold buffers of the routed layout by the path each one pads.

Baseline by class
-----------------

``hold_cell_report`` (``flow/clock_report.tcl``) now classes each hold buffer
by what the end of its chain feeds and gives its cell area, and it traces every
scan link back to the flop before it. The final timing stage writes it for the
routed layout as ``reports/final_hold_cells.rpt``. Run on the release 1.0
layout with its extracted parasitics (``flow/timing.tcl`` in the functional
mode on ``final.odb`` and ``final.spef`` of the release run), it gives:

.. code-block:: text

   class       count  area_um2
   scan_link    4152    244.74
   data         1799    110.27
   macro         282     16.75
   other         664     41.45
   total        6897    413.21

   scan links: 21306, 9770 of them across two clock leaves
   hold cells on scan links of one leaf: 2, across two leaves: 4059
   skew at FF across two leaves (capture less launch): min -16.0 mean 0.0 max 16.9 ps, 4900 links capture later

The other 91 scan-link cells sit between a ``scan_in`` port's buffer and the
first flop of a chain. So the scan-link hold cells belong almost entirely to
links whose two flops hang on different leaves, and about half of those links
capture later than they launch.

Fewest leaf changes
-------------------

The tree of release 1.0 has 759 leaves that drive scan flops: 33 on
``clk_dp`` (1,248 flops, 3 chains) and 726 on ``clk_core`` (20,101 flops,
40 chains). A chain that keeps one clock can take whole leaves, so the fewest
leaf changes are the leaves less the chains: 30 and 686, 716 in all, where
every chain would start and end on a leaf edge. Chains of fixed length cut some
leaves, so 716 is a bound that no stitch of these lengths can beat. With the
skew of release 1.0 about half of such links capture later, at about 0.83 hold
cells a late link (4,059 cells on 4,900 late links), so some 300 scan-link
hold cells must stay on this tree at this margin, plus those on the links from
the ports (91).

The second repair
-----------------

The clock tree stage leaves 3,455 hold buffers and the global route stage
brings them to 6,897, while the clock spread at FF grows only from 40.5 to
44.9 ps. The hold slack at FF by class, from ``flow/hold_correlation.tcl``
(scan input SI, flop data D; macro inputs, output ports and other endpoints
are all at 10 ps or more in every row):

============================  =====  ====  ====  ====  ====  =====  ======
stage, class                   <0    0-2   2-4   4-6   6-8   8-10   >=10
============================  =====  ====  ====  ====  ====  =====  ======
tree, placement wires, SI        0     0     0     0     0    172   21177
tree, placement wires, D         0     0     0     0     0      0   21240
tree, global routes, SI          4     3    34    55   111    248   20894
tree, global routes, D           0     0     4     4     8     21   21203
============================  =====  ====  ====  ====  ====  =====  ======

On global-route parasitics the tree's arrivals rise by about 12 ps, and
unevenly: at the 207 scan links that drop under the 8 ps margin the capture
clock rises 16.0 ps and the launch clock 9.8 ps, a skew change of 6.5 ps,
against 0.5 ps from the data path. That takes only 223 endpoints under the
margin (4 under 0), which need about 320 buffers. The other 3,000 or so go to
endpoints that already meet the margin by up to 17 ps, because by default the
repair also keeps slack in hand at endpoints that meet the margin narrowly,
and on global routes most of the links across two leaves lie close to it. So
the second repair adds as many buffers again chiefly through that padding, on
the links that the first stitch placed across leaves.

Estimated against signed-off hold slack
---------------------------------------

The hold slack at FF of every endpoint on ``5_1_grt``, estimated as the global
route stage estimates it, was joined on the endpoint name with the sign-off's
FF hold slack of the routed layout (46,143 endpoints, every one matched).
The difference is the signed-off slack less the estimate, so a negative value
is optimism of the estimate:

==============================  =====  =====  ======  ======  =====  ======  ======
endpoints                        n      mean  median  P1      P99    min     max
==============================  =====  =====  ======  ======  =====  ======  ======
all                             46143   0.38   -0.59  -14.36  26.52  -60.63  121.60
scan inputs                     21349  -0.53   -0.57   -7.13   7.64  -29.12   37.06
estimate under 20 ps, all        2865  -0.19   -0.16   -6.29   4.30   -8.69    8.42
estimate under 20 ps, macro       103   0.16    0.19   -0.86   1.21   -0.93    1.36
==============================  =====  =====  ======  ======  =====  ======  ======

Among the endpoints that decide repair, the estimate is at worst 8.7 ps
optimistic, and that comes from skew again: at those scan links the routed
capture clock comes 6 to 7 ps later, relative to launch, than the global-route
estimate. The closure stage's five threshold swaps of release 1.0 reach 64
endpoints, none of them under 20 ps.

A repair margin of 8 ps with the estimate's worst optimism of 8.7 ps would
leave an endpoint at -0.7 ps at sign-off if the repair aimed exactly at the
margin. Today the repair's padding covers that. A margin of 10 ps without the
padding (8.7 ps and a guard of 1.3 ps) is what these data justify; a trial hold
repair from the same state added 488 buffers that way, against 3,365 with
the padding. That needs a repair option of the layout tool that the flow does
not use, it was not routed or signed off, and the padding also covers ends
that move for other reasons, so the margin is left at 8 ps. The hold
uncertainty of 8 ps stays.

Where the other hold buffers come from
--------------------------------------

The 20 worst hold paths at FF before repair that do not end on a scan input
were taken in the clock tree stage's own session, stopped before setup repair
(``flow/hold_paths.tcl`` sourced at that point of a copy of ``flow/cts.tcl``;
a standalone reload of that state times 2.4 ps worse). All 20 run from the
management input ports into ``u_mg.u_slice.entry_data``, with slacks of -36.4
to -24.0 ps. Their input delay counts from the reference register at 148.5 ps
at FF, and the east slice leaves (``clkbuf_leaf_174`` to ``180``) arrive 43 to
52 ps later. Of the 1,201 non-scan endpoints under 8 ps there, 1,051 start at
ports, 106 at skid flops behind the clock gates of ``u_lane[1].u_input`` into
its SRAM, 43 at context write-data flops into the context SRAMs, and one is a
flop-to-flop path. None has launch and capture on one leaf.

On the routed layout, ``flow/hold_sources.tcl`` takes each of the 2,745 hold
buffers that do not end on a scan input and classes the worst path through it:

=============================================  =======  ========  =============
launch, capture                                buffers  area um2  mean skew ps
=============================================  =======  ========  =============
port ``dp_s2n``, pass-through stage 1              632     37.56            8.4
port ``dp_n2s``, pass-through stage 1              620     40.75           13.5
port ``mg_in``, management input slice             439     27.92           42.7
port ``tr_in``, transport input slice              307     18.34           16.6
ports ``mg_out``/``tr_out`` (ready), flops           4      0.25          28-39
flop behind a clock gate, flop behind another      320     18.66           24.9
flop behind a clock gate, other flop               135      7.87           31.2
flop behind a clock gate, SRAM                     122      7.11           12.1
other flop, SRAM                                   160      9.63           11.3
other flop, flop on another leaf                     3      0.18          23-32
other flop, flop on the same leaf                    2      0.12           23.4
pass-through flop, output port                       1      0.06           24.0
=============================================  =======  ========  =============

No buffer pads a path from an SRAM output. So 73 % of these buffers sit on
input port paths. The pass-through bits take two each for the 20 ps margin of
the port repair on paths of almost no delay, which is a question of the port
budget and not of the tree. The management slices' leaves arrive late, the
sibling clock-gate branches of ``u_poly1305``, ``u_ctrl`` and the hold rings
differ by 25 to 31 ps at global route (442 of the 455 gated-flop buffers came
with the global-route repair), and the SRAM clocks reach only 11.9 ps ahead of
the register mean at FF, against the 40 ps lead that the tree stage aims for.
Each of these is a cause in the tree that the reports show. None was changed
for release 1.1, which changes the scan stitching only; they stay listed in
the integration notes.

What was not done: the 10 ps margin without padding was not taken through
routing and sign-off; a buffer whose output fans out to several paths is
classed by its worst path only; the split by stage compares instance names
with ``4_cts.def``.
