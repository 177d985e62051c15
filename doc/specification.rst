Secured-message session engine
==============================

The engine sits between the transport (west) and the management processor
(east) of the SSD controller. Management messages leave as ChaCha20-Poly1305
records, and received records come back as plaintext once their tag checks,
for up to 256 sessions. The host-DMA to flash back-end data buses run straight
through the block from north to south, with two register stages each way,
because the chip floorplan has no channel around it.

The block is one flat level in ASAP7 with two AEAD lanes and 30 SRAM macros
(the size section says why two). The ports, formats
and rules seen from outside are in the interface document, and the unit
boundaries in the micro-architecture document. This document gives the plan
behind them: clocking, the sizes and margins, the floorplan, power and test.

Function in short
-----------------

A wrap request on ``mg_in`` takes the session's next transmit number, is
dispatched to one of the AEAD lanes, and leaves on ``tr_out`` as an MCTP
message. A received message on ``tr_in`` is checked packet by packet, its
header is checked against the session's key slots, and it is dispatched to a
lane. Its plaintext waits in the lane's unwrap ring until the tag checks and
the replay window accepts it at commit. Configuration packets on ``mg_in``
load keys and salts, set the slot valid bits and read the counters.

Each AEAD lane holds a ChaCha20 core with four quarter-round units on the
16-word state, the parallel-iterative arrangement of the Salsa20/8 hardware
paper (section 3), applied to ChaCha20. A round takes two cycles, each cycle
doing half a quarter round (two add-XOR-rotate steps) in every unit. Twenty
rounds take 40 cycles and the final addition one more, so a block takes 41
cycles. The next block's setup overlaps the final addition and the next
record's key and salt wait in a shadow register, so there is no gap between
records. The Poly1305 unit takes seven cycles for a 16-byte block, so four
blocks take 28 of every 41 cycles.

Clocks, resets and modes
------------------------

============  ==========  ============================================================
clock         period      what it clocks
============  ==========  ============================================================
clk_core      909 ps      everything but the pass-through
clk_dp        1000 ps     the two pass-through stages each way, 1,248 flops
============  ==========  ============================================================

The two clocks are asynchronous and no signal crosses between them. Each
reset is synchronized in its own domain by two flops with asynchronous reset,
and asserts asynchronously. The core reset then passes one flop for each
unit, so every unit's reset net starts a cycle after the synchronizer and all
units leave reset on the same edge. The stream handshakes and ``mg_irq`` are
gated by two more synchronizers of ``rst_core_n``, one at each edge, which act
at once. All other flops use the reset synchronously, because ASAP7 scan
flops have no asynchronous reset. Control flops (valid bits, state machines,
counters and pointers) take the synchronous reset, and wide data registers
that are always written before they are read (ChaCha20 state and key stream,
Poly1305 sums and products, slice and FIFO words) take none, though those
that hold key material are still held clear in test mode. A unit's reset is
ORed into every clock-gate enable of the unit, so gated registers see it too.

The minimum reset length is 8 cycles of the reset's own clock. The
synchronizers and the handshake gates assert at once, the units' reset flops
take the reset on the next edge, and the edge after clears every pipeline
register. Release takes two edges in the synchronizer and one in the reset
flops. The rest is margin. After ``rst_core_n`` rises the sweep writes zeros
to all 256 addresses of the 26 context and key macros (256 cycles), so the
first beat is accepted within 300 cycles.

The modes are ``func`` (both clocks at speed, ``scan_en`` and ``test_mode``
held at 0) and ``shift`` (scan shift, both clocks at 10 ns).

Timing budget
-------------

The targets are at SS, 0.63 V, 100 C with 5% OCV, hold also at FF.

===============================  ==============================================================
path                             budget
===============================  ==============================================================
half a quarter round             (909 - 27 uncertainty - 20 setup) / 1.05 - 95 clock to output
                                 = about 725 ps of logic and wire: two 32-bit adds, two XORs,
                                 the column or diagonal selection. The loop stays in one lane.
SRAM read                        218 ps clock to output, typical view only, derated by 10% to
                                 240 ps; read data is registered next to the macro.
SRAM inputs, hold at FF          50 ps of hold on about 3,000 macro inputs; the macro clock
                                 pins are placed early on the register tree and delay cells
                                 make up the rest, budgeted at 3,000 cells.
Poly1305                         one carry-save array or one carry-propagate add a cycle, LVT
                                 and RVT only.
transport ports                  410 ps outside, so about 470 ps inside after uncertainty
                                 and setup: the first and last flops sit by the west pins.
management ports                 365 ps outside, about 515 ps inside.
pass-through (1000 ps)           500 ps outside, about 470 ps inside; the middle stage crosses
                                 the die in one cycle on M5 and M7.
key and salt bus                 registered at the macro field and again at each lane, one
                                 stage for each 150 um of wire.
===============================  ==============================================================

SLVT cells may be at most 35% of all cells, so SLVT is kept to the ChaCha20
loops and the port paths. The Poly1305 arrays alone are about a third of the
cells and use LVT and RVT only.

Throughput
----------

A record of n payload bytes costs 1 + ceil(n / 64) ChaCha20 blocks, block 0
giving the Poly1305 key. The largest payload, 992 bytes, takes 17 blocks or
697 cycles. With no gap between blocks or records, a lane spends exactly 41
cycles a block, which is the limit of ``block_cycles``. With two lanes that
is 2 x 64 bytes every 41 cycles, 3.4 GB/s of key stream at 1.1 GHz, against
17.6 GB/s on each 128-bit stream, so the ports never bound the lanes.

The Poly1305 unit sees, per record, the header block, ceil(n / 16) payload
blocks and the length block: 64 blocks or 448 cycles for 992 bytes against
697 cycles of ChaCha20. So the tag of one record is finished while the core
computes block 0 of the next, and the unit always keeps pace.

Buffers
-------

============================  =======  =============================================
buffer                        words    sizing
============================  =======  =============================================
reassembly ring, per lane     256      four of the largest records
                                       (1 header + 62 payload + 1 tag = 64 words)
wrap ring, per lane           128      two wrapped records of 64 words, so the next
                                       record is dispatched while one drains
unwrap ring, per lane         128      two unwrapped records of 63 words
in-flight entries             16 + 16  one table a direction, so a stalled output
                                       never stops the other direction
============================  =======  =============================================

The 992-byte payload limit follows from the wrap ring. With 1,024 bytes a
wrapped record is 66 words, the second one does not fit in 128, and the lane
idles for at least 40 cycles in every 17 blocks: (697 + 40) / 17 = 43.4
cycles a block against 41.

Session context
---------------

The context macros hold, for each session, the receive and transmit salts of
both generations, the receive window (highest number H and 64-bit bitmap),
the transmit number T and the state word with the four slot valid bits. One
read-check-write pipeline serves all ten macros and the sixteen key macros.
Reads issue on even cycles and writes three cycles later on odd cycles, so a
read never meets a write on a port, and the write stage forwards into the
read-data register and the check stage. Records of one session may therefore
come two or four cycles apart and still see each other's results.

Every operation passes through this pipeline: receive header check, key and
salt load, receive commit, transmit count, configuration read and write, and
the reset sweep. Writes to one word are ordered by construction.

Floorplan
---------

The outline is a rectangle about 4:3 wide. Utilization here means
standard-cell area, taps included, over the core area left free by macros,
halos and pin channels. It is 56% at the start of placement, with scan flops
in. The sign-off figure, which counts macros, is reported beside it.

The macros stand in nine columns, each four 256x64 or two 256x128 high
(168.5 um). The plan's columns of five 256x64 (210.6 um with halos) no longer
fit the core that 56% gives at two lanes (273 x 205 um). Columns face each
other in pairs so that the pins of a pair (all on one long side, M4) share one
channel, which also holds the read registers and input hold cells. From west
to east:

==========  =====================================  =====================
column      macros                                 pins face
==========  =====================================  =====================
context 1   receive bitmap, highest number         transport front end
context 2   state, transmit number, receive salts  context 3
context 3   receive salt, transmit salts           context 2
lane 0      lane 0 hold and reassembly buffers     the window
lane 1      lane 1 hold and reassembly buffers     the window
key 0 to 3  one 64-bit key word of all four sets   in pairs, 0 with 1,
                                                   2 with 3
==========  =====================================  =====================

The context sits by the transport front end, since the receive check runs
between them, and the key store by the management front end, which loads it.
Each key column holds one word of every set, so each word's selection between
the sets sits in one channel. Both lane columns face the pass-through window,
so each lane's logic fills its half of the window. Utilization at the start of
placement is 56% of the free rows, and 68% with macros over the whole core.

The pass-through pins sit in a window at the middle of the north and south
edges, on M5 and M7, with each bit's input and output at the same x. Stage 1
of each direction sits within 20 um of its entry edge and stage 2 within
20 um of its exit edge, in placement regions kept free of macros. The 624
wires between them run north to south on M5 and M7 over the core. Clocks,
resets and test pins are on the south edge outside the window.

Signals use M1 to M7. M8 and M9 carry only power.

Power
-----

The grid has M1 and M2 rails, M5 straps over the macros to reach their M4
pins, and a mesh on M8 and M9. The block is fed from the chip's bump array
over M9. Each rail has its own bumps on a 50 um grid, the VDD grid offset from
the VSS grid by 25 um in x and y, and each bump's pad footprint on the M9
straps is a feed point. The drop counts 3 mW for each 256x64 macro and 5 mW
for each 256x128, 98 mW in all at two lanes, on top of the workload's logic power. The
limit is 3% of the supply on each rail.

Test
----

Scan is full: every flop but the reset synchronizers and the test controller
is swapped for a scan flop after the floorplan and stitched once the clock
tree is built, leaf by leaf, with separate chains for each clock and about
500 flops a chain (chains 0 to 2 on ``clk_dp``, 3 to 42 on ``clk_core``). ``test_mode``
bypasses the reset synchronizers. Clock gates with a test enable sit in front
of each lane's state, key stream and Poly1305 registers and of the buffer
interfaces.

Scan must not read out keys, and a state shifted in must not run under one.
``test_mode`` is synchronized into ``clk_core``. From then until it falls,
every register that holds key material, the key and salt read data included,
is held at zero by one flop per unit, and the internal scan enable opens one
cycle after that clear is in force. After test mode the core stays in reset
until ``rst_core_n`` is asserted, and the reset's zeroize empties every key
slot.

Size
----

The plan estimates 80,000 standard cells: 14,000 for each of four lanes,
6,000 for the receive side, 5,000 for the context, 3,000 for the key store,
6,000 for dispatch and release and 3,000 for the pass-through, plus 3,000 hold
cells at the macro inputs. ``LANES`` (2 to 5) is set from the first synthesis
to come nearest 80,000.

The first full synthesis at ``LANES`` = 4 gave 154,664 cells with 31,708
flops. Each lane came to 28,242 cells and 5,731 flops, twice the estimate
(about 7,900 cells in the ChaCha20 core and 15,400 in the Poly1305 unit). The
control unit came to 15,277 cells and the rest to about 20,000. Sign-off fits
about 110,000 synthesized cells in one level, so four lanes can't be signed
off. We set ``LANES`` = 2, which gives about 95,000 cells, the nearest to
80,000 that fits. Three lanes would be about 126,000. Every unit and macro
is otherwise at full size, and each lane still completes a block every 41
cycles, so the engine gives 2 x 64 bytes of key stream every 41 cycles
(3.4 GB/s at 1.1 GHz).

With two lanes the engine has 30 macros: 26 of 256x64 (16 for the keys, 10 for
the context) and 4 of 256x128 (the reassembly and hold buffers of the two
lanes). The figure of 34 macros in the requirements counted the buffers of
four lanes, 8 of 256x128.

Provision for the ECOs
----------------------

Two functional changes follow the routed base. The first rejects old-key
records once a new-key record has passed its tag, and sits on the commit's
read-check-write, which already reads and writes the state word; its flag
takes a spare state bit. The second adds a sticky replay-reject flag and mask
bit, so ``mg_irq`` is an OR of masked sticky flags to which it adds one input.
Room is left in the placement, with spare-cell islands, by the commit logic
and the configuration registers.
