Placement at two lanes
======================

With LANES = 2 the RTL synthesized to 93,086 cells and 20,166 flops, with 30
macros: 26 of 256x64 (10 context, 16 key) and 4 of 256x128 (an input and a
hold buffer for each lane). The RTL had the stream handshakes gated from the
west and east reset synchronizers and a reset flop for each unit. This run
took it through the floorplan, pins, power grid, scan swap and placement
with setup repair, timed at SS with 5% OCV and the functional constraints,
clocks ideal.

Floorplan
---------

At 56% of the free rows and 4:3, the core comes to 273.1 x 204.9 um. A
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
strips are 12.9 um (transport), 6.5 um (context channel) and 10.3 um (lane
0), against 3.3 um (lane 1), 0.8 um for each key channel and 4.1 um for the
management edge. The bands above and below the columns take the rest.

The stream register slices and the edge reset synchronizers stand in
regions 20 um deep along their own edge. Without them the placer drew the
management output slice a median 161 um from its pins, toward the lanes.

Figures
-------

==================================  ============================================
figure                              value
==================================  ============================================
cells at start of placement         15,594 um2 (netlist 13,843, scan 1,470,
                                    taps 281)
core                                273.08 x 204.93 um, aspect 0.750
utilization over free rows          55.92% (70.53% with macros)
utilization after repair            59.24%
placed cells, taps aside            105,186
SLVT cells after repair             9.4%
scan chains, clk_dp                 3 of 416 flops
scan chains, clk_core               40 of 472 to 473 flops
worst setup slack at SS             +30.9 ps
TNS                                 0
gcell edges over adjusted capacity  807 (no overflow)
==================================  ============================================

The 40 core chains come to 472 and 473 flops, close to the 500 that the
plan asks, so the chain count stays. Placement added 12,100 cells to the
netlist's 93,086, nearly all buffers and inverter pairs of the timing-driven
placer and of repair, so the clock tree and hold repair will take the
layout past 110,000 cells.

Worst paths
-----------

The ten worst setup paths after repair are all inside the lanes, and all
are logic:

================================  ================================  ======  =====  =======  ====  =====
start                             end                               slack   logic  buffers  wire  gates
================================  ================================  ======  =====  =======  ====  =====
lane 0 chacha held_key[0]         lane 0 chacha keystream[4]        30.9    720    0        40    28
lane 1 chacha state[14][0]        lane 1 chacha keystream[14]       31.4    732    0        27    29
lane 1 chacha state[7][0]         lane 1 chacha state[7]            32.1    711    0        41    24
lane 0 chacha state[10][0]        lane 0 chacha keystream[10]       32.7    714    0        43    26
lane 0 chacha held_key[128]       lane 0 chacha keystream[8]        33.7    729    0        36    27
lane 1 chacha state[15][0]        lane 1 chacha keystream[15]       34.1    708    0        27    26
lane 0 chacha state[7][1]         lane 0 chacha keystream[7]        34.2    693    0        39    26
lane 1 chacha state[7][0]         lane 1 chacha state[4]            34.9    721    0        35    25
lane 1 poly1305 value[17]         lane 1 poly1305 window_sum        35.3    676    35       62    17
lane 0 chacha state[4][0]         lane 0 chacha state[4]            35.4    715    0        55    25
================================  ================================  ======  =====  =======  ====  =====

Times are in ps: logic is the gates' own delay, buffers the repair buffers
on the path and wire the nets between them. The keystream paths are the
final addition, a 32-bit sum that synthesis built as a carry chain of
majority gates, since it had room then. The worst, from the placement
report::

  Startpoint: u_lane[0].u_lane.u_chacha.held_key[0]$_SDFF_PP0_
  Endpoint: u_lane[0].u_lane.u_chacha.keystream[4][31]$_SDFF_PP0_
   63.25   63.25 v u_lane[0].u_lane.u_chacha.held_key[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   24.88  106.20 ^ _119354_/Y (AND2x2_ASAP7_75t_SL)
   29.45  135.64 v _119355_/CON (FAx1_ASAP7_75t_L)
   38.82  286.02 v _139604_/Y (MAJx2_ASAP7_75t_SL)
   36.86  322.87 v _139653_/Y (MAJx2_ASAP7_75t_SL)
   28.39  351.26 v _139655_/Y (MAJx2_ASAP7_75t_SL)
  ...
   28.94  642.90 v _170441_/Y (MAJx2_ASAP7_75t_SL)
   34.65  748.30 v _173434_/Y (MAJx2_ASAP7_75t_L)
   33.12  820.74 ^ _174032_/Y (AO33x2_ASAP7_75t_L)
         820.77   data arrival time
 -27.00  882.00   clock uncertainty
 -30.32  851.68   library setup time
          30.91   slack (MET)

What failed before repair
-------------------------

Before setup repair the placement was 176 ps short, with 181 failing
endpoints and -6.7 ns of TNS. The classes, their causes and what took them
away:

==========================================  =======  ==========================================
class                                       slack    cause
==========================================  =======  ==========================================
u_tx message_length to the tr_out slice     -176     20 gates of length arithmetic in the beat,
                                                     then 298 ps of wire to the west edge
mg_out source select to its slice           -124     one flop selects 145 bits, 358 ps of wire
slice skid_valid to its main entry          -103     145 selects along the edge, 602 ps of
                                                     buffers
tr_in_tdata to the tr_in slice              -74      410 ps outside, 305 ps of buffers and
                                                     wire inside
rst_core_n to tr_out_tvalid                 -68      pin by the window, 277 um to the west edge,
                                                     499 ps
u_mg slice to its decode (state, cfg)       -49      decode 130 um from its slice, in the window
tr_in_tvalid to the tr_in skid entry        -49      the port's valid enables 145 flops
poly1305 value to window_sum                -40      34 rows into 8 full-adder levels, 612 ps
chacha state to keystream                   -21      the final addition as a carry chain
==========================================  =======  ==========================================

On the netlist before the reset flops of each unit came in, the worst class
was rst_core_n through the core synchronizer's asynchronous set into the
synchronous reset of every flop (-295 ps at the key field, 126 um and 12
buffers); that class is gone.

Setup repair at placement (sizing, buffering and rebuilding the cones)
closed every class. The slice regions cost some slack and routing room:

==========================================  ===========  ===========  =============
run, same netlist                           before       after        gcell edges
                                            repair       repair       over capacity
==========================================  ===========  ===========  =============
no slice regions, new grid                  -145.9 ps    +34.4 ps     408
slice regions, first grid                   -192.9 ps    +27.0 ps     529
slice regions, new grid                     -175.9 ps    +30.9 ps     807
==========================================  ===========  ===========  =============

The regions are kept, because the port budgets need the first and last
flops by the pins once the clock tree is in, and without them the
management output slice sat 161 um inside. Most of the edges that the
regions add lie at mid height over the context salt and lane 0 columns,
where the transport data cross from the west edge to the receive logic in
the window and only M6 runs east to west over the macros. The denser power
grid adds the rest (529 edges with the first grid).

What the picture shows
----------------------

.. image:: place-lanes2.png

The nine columns stand centred, with the bands above and below them full
of cells. The window between the lane columns is packed, and the lanes
split it from south to north rather than west to east: lane 0's ChaCha20
and Poly1305 took the south third, lane 1's ChaCha20 the middle and its
Poly1305 the north. The hold rings spread along the north band from x = 30
to 230 um, since their wrap ring drains to the west edge and their unwrap
ring to the east. The key field lies in the south band under the key
columns. The context pipeline stays between its columns and the window
(median x 100 um). The hatched edge regions hold the slices. On the east
side 300 of the 554 slice flops went to the corner bands, because the strip
beside key_word3 is only 4 um wide.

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
