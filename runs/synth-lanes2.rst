Synthesis at two lanes, with the reset tree rebuilt
===================================================

The first full synthesis at ``LANES`` = 4 came to about 155,000 cells, while
a whole sign-off run fits this machine up to about 110,000. Placement of that
netlist also missed SS timing by 360 ps, and its worst paths started at the
core reset synchronizer, whose output reached about 31,000 flops and, through
the handshake gates, ``tr_in_tready``, ``mg_in_tready``, ``tr_out_tvalid``
and ``mg_out_tvalid``. We took four steps, each synthesized with ``make synth
THREADS=8`` (SS, LVT, RVT and SLVT, functional constraints):

1. ``LANES`` = 2. Every unit and macro otherwise stays at full size, and the
   macros are now 30 (26 of 256x64, 4 of 256x128).
2. The four handshake gates take the reset from two synchronizers of their
   own, ``u_west_reset`` and ``u_east_reset``.
3. The core synchronizer feeds one reset flop per unit (``rst_rx``,
   ``rst_mg``, ``rst_dispatch``, ``rst_lane[i]``, ``rst_control``,
   ``rst_tx``, ``rst_mg_out``), and ``mg_irq`` is gated by the east one.
4. Wide data registers that are written before they are read lost their
   reset, in the engines, the lanes and the control unit. The data plane
   units already followed that rule. Key registers keep ``key_clear``.

Figures
-------

=====================================  ==========  ==========  ==========  ==========  ==========
figure                                 4 lanes     step 1      step 2      step 3      step 4
=====================================  ==========  ==========  ==========  ==========  ==========
cells, macros aside                    156,968     94,633      94,636      93,086      94,276
logic cells, buffers and ties aside    156,405     94,300      94,253      92,790      93,862
flip-flops                             31,708      20,156      20,158      20,166      20,166
macros                                 34          30          30          30          30
SLVT share of cells                    17.9%       18.6%       16.1%       15.1%       17.1%
worst slack, layout estimate           -13 ps      -4 ps       +1 ps       0 ps        +2 ps
worst slack, ideal clock               -244 ps     -221 ps     -284 ps     -185 ps     -237 ps
total negative slack, ideal clock      -193.2 ns   -119.7 ns   -99.3 ns    -66.7 ns    -69.4 ns
flops reached from the synchronizer    26,320      14,886      14,886      9           9
=====================================  ==========  ==========  ==========  ==========  ==========

The first column is the RTL just before step 1, so it differs slightly from
the first full synthesis. The last row counts the flops whose next state
depends on the synchronizer's output through logic alone. After step 3 the
reset reaches the units through their own flops:

==================  ==============  ==============
reset flop          flops reached   flops reached
                    (step 3)        (step 4)
==================  ==============  ==============
rst_lane[i], each   5,681           1,230
rst_control         3,348           901
rst_rx              69              69
rst_dispatch        59              59
rst_tx              21              21
rst_mg              14              14
rst_mg_out          13              13
==================  ==============  ==============

Cause and effect
----------------

At two lanes the count is 94,276 cells, under the machine's fit, with the
clock met by the layout estimate. The estimate's latest path moved from the
reset synchronizer to ``tr_in_tready`` (-4 ps at step 1) onto a Poly1305
multiply slice (+2 ps). The port gates now hang on synchronizers that drive
four and six gates, and the estimate's only reset path left is
``rst_control`` to ``mg_irq`` at +11 ps.

Step 4 takes 4,450 flops of each lane and 2,450 of the control unit off
their reset nets. Cells hardly move in the flat run (the mapping of the
Poly1305 arrays shifts between full adders and majority and XOR cells by
more than the change), but unit synthesis of the ChaCha20 core falls from
7,089 to 6,826 cells and of the Poly1305 unit from 15,005 to 14,645. The
context pipeline's salt, state and write data registers keep their reset,
because the reset sweep writes their reset value into the macros.

The worst ideal-clock paths are now all in the Poly1305 unit: its phase
decode fans out to 231 loads and then selects the operands of the 132-bit
carry-propagate add into ``value`` (-237 ps). The layout estimate counts
buffers on that net and puts it inside the clock.

Not checked
-----------

The netlist of step 3 (93,086 cells) was placed in its own run, which gives
+30.9 ps after repair at SS with no reset path among the worst. The netlist of
step 4 was not placed. Hold, the shift mode and equivalence were not run. The control unit's testbench names lanes 2 and 3,
so it fails at two lanes (5 checks). With those lane numbers brought into
range in a scratch copy it passes in one simulator but not in the four-state
one, on the RTL before and after step 4 alike.
