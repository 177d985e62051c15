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

Notes
-----

These are estimates. The logic power rests on an assumed activity, the SRAM
views are abstract, and the clock tree will add power. The limit is 3% on
each rail, so there is about one point of margin. Sign-off feeds the grid at
points on the M9 straps under each pad, which ``flow/bumps.py`` writes from
the same bump centres; those were not yet run through sign-off.
