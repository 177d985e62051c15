First floorplan and placement
=============================

The floorplan, pin, power grid, scan and placement stages were first
brought up on a trial netlist while the RTL was being written: the top's
port list, all 34 macros under the RTL's instance names, the reset
synchronizers, the pass-through stages, register slices on every port and
four lanes of ChaCha20-like rounds and Poly1305-like multipliers (112,197
cells, 12,468 flops). The sections below give the trial's figures. The last
section repeats the run on the design's own RTL, synthesized with the
project's synthesis script, which came in at nearly twice the estimated
cell count.

Outline
-------

The floorplan sums the netlist's cell area, adds what the scan swap will add
(SDFHx1 is 0.073 um2 larger than DFFHQNx1) and the taps, and sizes the core
so that these cover 56% of the rows that the macros and their 2 um halos
leave free. The taps depend on the row lengths, so the outline is found in
a second round.

=======================================  ===============
item                                     value
=======================================  ===============
standard cells of the netlist            15,702.8 um2
scan swap growth, 12,464 flops           908.6 um2
taps                                     342.7 um2
cells at start of placement              16,954.1 um2
free rows                                30,274.5 um2
macros                                   29,494.1 um2
halos and short row ends                 5,604.6 um2
core                                     295.27 x 221.40 um
aspect (height over width)               0.750
utilization, cells over free rows        56.00%
utilization with macros, over the core   71.05%
=======================================  ===============

Macros
------

The 34 macros stand in nine columns, with pins on M4 along one long side.
From west to east: two context columns (five each, the pipeline's own words
next to the transport side and the salts behind them), the lane 0 and lane 1
buffer columns, the pass-through window of 64 um, the lane 2 and lane 3
buffer columns, and three key columns. The plan asked for five 256x64 in each
column or two 256x128 and one 256x64, but that takes 29 macros of 256x64 and
the design has 26. So the lane 0 to lane 2 columns hold only their two
buffers (168 um), and lane 3's column carries the key store's last macro on
top, next to the rest of the key field.

Pairs face one shared channel: context (13.8 um), lanes 0 and 1 (18.7 um),
lanes 2 and 3 (14.0 um) and the first two key columns (9.0 um). The third key
column faces the management strip at the east edge. Columns that turn their
backs to each other abut, with no rows between them.

Pins
----

The transport ports are on the west edge (inputs in the lower half, outputs
in the upper), and the management ports on the east edge in the same way,
alternating over M4 and M6. Each pass-through bit has one slot of 0.192 um in
the window: n2s bits on M5 and s2n bits on M7, with a bit's input and output
at one x on opposite edges. Clocks, resets, test pins and the scan ports are
on the south edge outside the window. The clk_dp chains' ports stand just
west of the window and the core chains' ports spread from west to east in
chain order.

What the picture shows
----------------------

.. image:: floorplan-first.png

The picture is of the design's netlist (last section); the trial looked the
same apart from a narrower outline. The two stage regions of the pass-through sit at the north and south ends of
the window. The rest of the window fills with lane logic from both sides,
because the channels between the columns are too narrow to hold the lanes.
The strips at the east edge (5.0 um) and between the first two key columns
(5.0 um of rows) are the tightest, since the east side carries five columns
against four on the west.

Congestion and timing
---------------------

Global routing after placement found 470 gcell edges over their adjusted
capacity, all with free tracks, so nothing overflowed. The edges cluster on
the east side of the window beside the lane 2 column, under the context
columns along the south edge (where the scan ports are) and in the east
strip.

Timing at SS with OCV after placement and repair, with the functional
constraints, is 458.6 ps short (TNS -623 ns). The worst paths are the trial
netlist's 130 x 16 multipliers, from ``u_lane[0].u_core.acc[75]`` to
``product[3][104]``, which synthesis already missed by 161 ps. They say
nothing of the design's own timing.

==================================  ===============================================
figure                              value
==================================  ===============================================
utilization after repair            59.41%
repair buffers                      421
scan chains, clk_dp                 3 of 416 flops
scan chains, clk_core               40 of 280 to 281 flops
WNS at SS                           -458.6 ps
gcell edges over adjusted capacity  470 (no overflow)
==================================  ===============================================

On the design's netlist
-----------------------

The RTL synthesized to 155,328 cells with 31,689 flops and 22,917 um2 of
cells, against the estimate of 80,000 cells and 13,000 um2. The floorplan
grew to match, and every stage ran through.

==================================  ===============================================
figure                              value
==================================  ===============================================
cells at start of placement         25,595 um2 (scan growth 2,310, taps 369)
core                                328.27 x 246.24 um, aspect 0.750
utilization over free rows          55.97% (68.15% with macros)
utilization after repair            59.26%
channels and strips                 west 17.8, context 14.2, lanes 0/1 21.3,
                                    lanes 2/3 18.3, key 9.1, east 9.1 um
scan chains, clk_dp                 3 of 416 flops
scan chains, clk_core               40 of 761 to 762 flops
WNS at SS                           -359.6 ps
gcell edges over adjusted capacity  2,197 (no overflow)
==================================  ===============================================

The worst setup paths all end at ``u_control.u_context.op_b_sequence``
flops and start at the core reset synchronizer (``u_core_reset.stages[1]``,
-359.6 ps) or at ``rst_core_n`` itself through the test-mode bypass
(-346.3 ps). The synchronous reset reaches 31,000 flops from one flop, and
placement alone does not buffer that tree well enough. Behind those, an
earlier placement of the same netlist showed ``u_lane[3]`` Poly1305 tag bits
into the unwrap ring's fields at -215.9 ps.

The core enable of the scan flops is the test controller's
``scan_enable_core``. Synthesis renamed that net, so the scan swap found it
as the gate that joins ``scan_en`` with ``u_test.test_seen``.

The floorplan check fails one item on this layout: the core chains are 761
and 762 flops long, against about 500, because the package fixes 40 core
chains and the netlist has 30,445 core flops. 61 chains would bring them
under 500.

Not checked
-----------

Routing, the clock tree and sign-off's early run were not tried. The trial
layout passed all 42 items of the floorplan check.
