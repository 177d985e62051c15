Drop estimate on the first floorplan
====================================

The grid was analysed on the placed trial netlist of the first floorplan
(see the first floorplan record), before any signal routing. The grid has
M1 and M2 rails, M5 straps of 0.12 um every 5.4 um (which also cross the
macros' M4 supply pins), M6 straps of 0.288 um and M7 straps of 0.544 um
every 10.8 um, and three 2 um straps of each rail on M8 and M9 under every
bump row and column.

The bumps of each rail are on a 50 um grid, VDD offset from VSS by 25 um in x
and y, and the pattern is centred on the die. That gives 24 VDD and 30 VSS
bumps on the 297 x 224 um die. Each bump is a source of 16 um square on M9.
The macros count 3 mW for each 256x64 and 5 mW for each 256x128 (118 mW), at
their own places. The logic's power is the typical corner's with every net
toggling 0.15 times a cycle, which gave 42 mW. No clock tree was built yet,
so its power is not in the figure.

Results
-------

=====  ==========  ============  ==========
rail   total       worst drop    of 0.70 V
=====  ==========  ============  ==========
VDD    160 mW      13.9 mV       1.98%
VSS    160 mW      12.5 mV       1.79%
=====  ==========  ============  ==========

The first try put the bump pattern at the die's corner (VSS at 25 um from
the origin), which left the east strip without a VDD bump column within
47 um. VDD then dropped 19.5 mV (2.78%). Centring
the pattern brought both rails' outer columns 11 um inside the edges and the
drop down to the figures above. The worst VDD point is now at the
south-east corner (272, 1 um), below the lowest VDD bump row.

On the design's netlist
-----------------------

The same grid on the design's own netlist (328 x 246 um, 30 VDD and 35 VSS
bumps) drew 199 mW: 118 mW of macros and 81 mW of logic at the same
activity, 6 mW of it in clock gates and clock nets without a tree.

=====  ==========  ============  ==========
rail   total       worst drop    of 0.70 V
=====  ==========  ============  ==========
VDD    199 mW      16.0 mV       2.28%
VSS    199 mW      22.2 mV       3.17%
=====  ==========  ============  ==========

VSS is over the 3% limit. Its worst point is a Poly1305 clock gate of lane 1
(140, 180 um), and VDD's is one of lane 2 (202, 231 um), both on the lanes'
side of the window. The grid needs more metal there before the clock tree
adds its power, for example M7 straps at half the pitch over the window and
the lane channels.

At two lanes
------------

With two lanes the die shrank to 275 x 207 um (20 VDD and 24 VSS bumps) and
the macros to 98 mW. The placed netlist drew 147 mW in all at the same
activity, 49 mW of it logic. On the unchanged grid VDD dropped more than at
four lanes despite the lower power, since the smaller die has 20 VDD bumps
against 30, and the two lanes now sit together in and beside the window,
where their clock gates and busy registers draw most of the logic current.

A map of the drop in 20 um squares showed two things. The worst points were
single clock gates and dense flop rows, 8 to 10 mV above the squares around
them, which is the M1 and M2 rail run to the next M5 strap. And each rail
dropped most in the band between its outermost bump row and the die edge
(VDD to the south, VSS to the north, 41 um deep), which is fed along M7.

We tried, on an earlier two-lane netlist, one lever at a time on the same
placement:

===========================================  =========  =========
grid                                         VDD        VSS
===========================================  =========  =========
first grid                                   2.55%      2.54%
M8 straps between the bump-row bundles       2.55%      2.54%
M5 at 2.7 um                                 2.03%      1.69%
M5 at 2.7 um, M6 at 5.4 um                   1.78%      1.39%
M5 at 2.7 um, M7 at 5.4 um                   1.57%      1.40%
M5 at 2.7 um, M6 and M7 at 5.4 um            1.42%      1.24%
===========================================  =========  =========

The extra M8 straps (one of each rail 9.5 um to either side of the other
rail's bundles) changed nothing, so they were left out. The grid now has M5
straps every 2.7 um and M7 straps every 5.4 um for each rail. M6 stays at
10.8 um, since it is the only horizontal layer over the macro columns and
the placement's congestion is mostly horizontal.

On the design's two-lane netlist, placed as the two-lane placement record
describes:

=====================================  ==========  ==========
grid                                   VDD         VSS
=====================================  ==========  ==========
first grid, four lanes                 2.28%       3.17%
first grid, two lanes                  2.40%       2.60%
M5 at 2.7 um, M7 at 5.4 um, two lanes  1.35%       1.50%
=====================================  ==========  ==========

The worst VDD point is now a row of lane 1 wrap-ring flops on the bottom row
of the south band (216, 2 um, 9.5 mV), and the worst VSS point lane 1's
ChaCha20 keystream clock gate in the window (139, 102 um, 10.5 mV).

The denser straps cost routing room. The grid takes about a seventh of the
M5 tracks and a quarter of the M7 tracks, against half that before. Global
routing after placement found 807 gcell edges over their adjusted capacity
(529 with the first grid on the same netlist), all with free tracks, so
nothing overflowed.

Notes
-----

These are estimates. The logic power rests on an assumed activity, the SRAM
views are abstract, and the clock tree will add power. The limit is 3% on
each rail, so the two-lane grid leaves 1.5 points of margin for the tree and
the workload's real activity. Sign-off feeds the grid at
points on the M9 straps under each pad, which ``flow/bumps.py`` writes from
the same bump centres; those were not yet run through sign-off.
