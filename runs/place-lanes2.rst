Placement at two lanes
======================

With LANES = 2 the RTL synthesized to 94,636 cells and 20,158 flops, with 30
macros: 26 of 256x64 (10 context, 16 key) and 4 of 256x128 (an input and a
hold buffer for each lane). The RTL had the stream handshakes gated from the
west and east reset synchronizers, and not yet the per-unit reset flops.
This run took it through the floorplan, pins, power grid, scan swap and
placement with setup repair, all at SS with 5% OCV and the functional
constraints, clocks ideal.

Floorplan
---------

At 56% of the free rows and 4:3, the core comes to 273.6 x 205.2 um. A
column of five 256x64 is 210.6 um, and with its halos it no longer fits, so
every column is four macros high (168.5 um) and stands centred, with a band
of about 18 um of rows above and below it. The 34 quarter-column units (26
small macros and 4 large ones of two units each) take eight and a half
columns, so there are nine.

West to east:

=============  ===============================  ==========  =============================
column         macros, south to north           pins face   neighbour
=============  ===============================  ==========  =============================
ctx_check      bitmap, highest                  west        transport strip
ctx_state      state, transmit, rx salts 0, 1   east        channel with ctx_salts
ctx_salts      rx salt 2, tx salts 0 to 2       west        channel with ctx_state
lane0          lane 0 hold and input buffers    east        window
lane1          lane 1 hold and input buffers    west        window
key_word0      word 0 of the four key sets      east        channel with key_word1
key_word1      word 1 of the four key sets      west        channel with key_word0
key_word2      word 2 of the four key sets      east        channel with key_word3
key_word3      word 3 of the four key sets      west        channel with key_word2
=============  ===============================  ==========  =============================

The window is centred on the die, and the two lane columns face it, so each
lane's logic fills its half of the window and the strip beside it. The
context words that the receive check reads first face the transport front
end. The key columns go by word rather than by set, because the key field
selects one of the four sets for each word, so each column's read data meet
in one 4:1 selection in its own channel. Columns back to back abut.

The half column sits on the west side, which leaves the east side five
columns against four. The west side holds the larger front end (receive,
transmit, dispatch and the context pipeline), so it gets the room: its
strips are 13.0 um (transport), 6.5 um (context channel) and 10.4 um (lane
0), against 3.4 um (lane 1), 0.8 um for each key channel and 4.2 um for the
management edge. The bands above and below the columns take the rest.

The stream register slices and the edge reset synchronizers stand in
regions 20 um deep along their own edge. Without them the placer drew the
management slices 110 to 160 um toward the lanes, and a management output
path ran 280 um.

Figures
-------

==================================  ============================================
figure                              value
==================================  ============================================
cells at start of placement         15,711 um2 (netlist 13,961, scan 1,469,
                                    taps 282)
core                                273.62 x 205.20 um, aspect 0.750
utilization over free rows          55.97% (70.51% with macros)
utilization after repair            59.26%
placed cells, taps aside            107,558
SLVT cells after repair             8.3%
scan chains, clk_dp                 3 of 416 flops
scan chains, clk_core               40 of 472 to 473 flops
worst setup slack at SS             +28.8 ps
TNS                                 0
gcell edges over adjusted capacity  968 (no overflow)
==================================  ============================================

The 40 core chains come to 472 and 473 flops, close to the 500 that the
plan asks, so the chain count stays.

Worst paths
-----------

The ten worst setup paths after repair are all inside the lanes, and all
are logic:

================================  ================================  ======  =====  =======  ====  =====
start                             end                               slack   logic  buffers  wire  gates
================================  ================================  ======  =====  =======  ====  =====
lane 1 poly1305 value[21]         lane 1 poly1305 window_sum[90]    28.8    671    53       46    18
lane 1 chacha state[9][0]         lane 1 chacha keystream[9]        29.9    720    0        45    26
lane 0 poly1305 r[60]             lane 0 poly1305 window_sum        30.2    676    46       48    19
lane 1 chacha state[4][14]        lane 1 chacha state[5]            31.2    681    0        73    22
lane 1 poly1305 phase[0]          lane 1 poly1305 value             31.6    542    150      81    20
lane 0 chacha state[5][0]         lane 0 chacha state[4]            32.1    707    0        61    26
lane 0 poly1305 r[85]             lane 0 poly1305 window_carry      32.9    680    36       46    18
lane 0 chacha state[6][0]         lane 0 chacha state[5]            33.3    698    39       48    22
lane 0 chacha state[6][0]         lane 0 chacha state[6]            33.9    644    83       54    24
lane 1 chacha state[4][14]        lane 1 chacha state[7]            34.1    659    0        90    24
================================  ================================  ======  =====  =======  ====  =====

Times are in ps: logic is the gates' own delay, buffers the repair buffers
on the path and wire the nets between them.
The worst of them, from the placement report::

  Startpoint: u_lane[1].u_lane.u_poly1305.value[21]$_SDFFE_PP0P_
  Endpoint: u_lane[1].u_lane.u_poly1305.window_sum[90]$_SDFF_PP0_
   67.23   67.23 ^ u_lane[1].u_lane.u_poly1305.value[21]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
   29.11   96.34 v rebuffer16573/Y (INVx1_ASAP7_75t_SL)
   28.54  124.88 ^ rebuffer5219/Y (INVx1_ASAP7_75t_SL)
   39.08  163.97 v rebuffer5224/Y (INVx1_ASAP7_75t_SL)
   38.74  202.70 ^ _122177_/Y (NAND2x1_ASAP7_75t_L)
   53.95  256.65 v _122180_/SN (FAx1_ASAP7_75t_L)
   79.15  362.00 v _139202_/SN (FAx1_ASAP7_75t_L)
   78.76  440.75 v _149024_/SN (FAx1_ASAP7_75t_L)
  ...
   42.63  802.17 ^ _171747_/SN (FAx1_ASAP7_75t_L)
   26.04  828.21 ^ _175857_/Y (AND2x2_ASAP7_75t_L)
         828.25   data arrival time
 -27.00  882.00   clock uncertainty
 -24.95  857.05   library setup time
          28.81   slack (MET)

What failed before repair
-------------------------

Before setup repair the placement was 313 ps short, with 673 failing
endpoints. The classes, their causes and what took them away:

==========================================  =======  ==========================================
class                                       slack    cause
==========================================  =======  ==========================================
mg_out_tready to the mg_out slice           -313     the port's ready enables all 290 slice
                                                     flops; 365 ps outside, 379 ps of wire
rst_core_n to the key field (max delay)     -295     synchronizer's asynchronous set drives the
                                                     synchronous reset of every flop, 126 um
u_tx message_length to the tr_out slice     -141     14 gates of length arithmetic in the beat
rst_core_n to tr_out_tvalid, mg_irq         -127     pin by the window, 277 um to the west edge
poly1305 value or r to window_sum, carry    -78      34 rows into 8 full-adder levels, 700 ps
context op_b_sequence to bitmap_wdata       -21      64-bit H - s, window test and select
u_mg slice to event_descriptor              -20      decode 126 to 198 um from its slice
chacha state to state                       -7       the half quarter round, 695 ps
==========================================  =======  ==========================================

Setup repair at placement (sizing, buffering and rebuilding the cones)
closed every class. The slice regions made the first class worse before
repair, since the 290 flops of each slice now spread along 100 um of edge,
and better after it:

=====================================  ===========  ===========  =============
run, same netlist                      before       after        gcell edges
                                       repair       repair       over capacity
=====================================  ===========  ===========  =============
no slice regions                       -255.6 ps    +19.5 ps     450
slice regions                          -313.2 ps    +28.8 ps     968
=====================================  ===========  ===========  =============

The regions are kept, because the port budgets need the first and last
flops by the pins once the clock tree is in. They cost about 520 gcell
edges, and the denser power grid about 420 (547 with the first grid, see
the drop estimate record). Most of the added edges lie at mid height over
the context columns, where the transport data cross to the receive logic
in the window and only M6 runs east to west over the macros.

What the picture shows
----------------------

.. image:: place-lanes2.png

The nine columns stand centred, with the bands above and below them full
of cells. The window between the lane columns is packed: lane 0's ChaCha20
and Poly1305 took its south half and lane 1's the north half, rather than
its west and east halves. The hold rings spread along the north band from
x = 25 to 230 um, since their wrap ring drains to the west edge and their
unwrap ring to the east. The transmit and management capture registers lie
in the south band. The context pipeline stays by its columns (median x
56 um), and the key field between the key columns and the window. The
hatched edge regions hold the slices. On the east side two thirds of them
(377 of 554 flops) went to the corner bands, because the strip beside
key_word3 is only 4 um wide.

Early sign-off
--------------

``signoff run signoff/smse.toml --early build/pnr/3_place.def`` (report in
build/signoff/smse.early, about five minutes) passed lock, placement (taps),
exceptions, constrained and sdc, with SIGNOFF PARTIAL and nothing failed.
It noted that rst_core_n and rst_dp_n are timed by their set_max_delay
alone, with no port budget.

Not checked
-----------

Clock tree, routing, hold and the shift mode were not run. The slack is on
ideal clocks and placement wires. The drop figures are in the drop estimate
record. ``make floorplan-check`` passed all 42 items on this layout, and the
bad case still fails 15.
