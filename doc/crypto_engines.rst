Crypto engines of the AEAD lane
===============================

Each AEAD lane has one ChaCha20 core (``smse_chacha_core``) and one Poly1305 unit
(``smse_poly1305``). Both follow "ChaCha20 and Poly1305 for IETF Protocols" (RFC 8439),
sections 2.3 and 2.5, and both run on ``clk_core`` with a synchronous, active-high reset.
Byte 0 of every key, nonce, block, keystream and tag sits in bits [7:0], and 32-bit words are
little-endian, so the buses carry the byte strings of the RFC unchanged.

ChaCha20 core
-------------

The core follows the parallel-iterative arrangement of the Salsa20/8 hardware paper
(section 3): four quarter-round units (``smse_chacha_quarter``) work on the 16-word state at
once. A unit does half a quarter round a cycle, that is two add-XOR-rotate steps in series
(``a += b; d ^= a; d <<<= 16; c += d; b ^= c; b <<<= 12`` in the first half, the same with 8
and 7 in the second). A round therefore takes two cycles, the 20 rounds take 40, and the final
addition of the input words takes one more: a block every 41 cycles.

The units always read the state register at fixed positions: unit *i* takes the words of
column *i*. We switch between column and diagonal rounds at the state register inputs instead.
At the end of a column round, row *r* is written back rotated left by *r* words, so the next
round's units find the diagonals in their columns. At the end of a diagonal round the rows are
rotated back. After the first half of a round the words go back in place. Each state word thus
chooses between the unit outputs in place, diagonalized or restored, and the next block's
initial words.

The final addition overlaps the next block's setup. In the final-add cycle the keystream
register takes the state plus the held input words, while the state register and the held
key, counter and nonce are loaded from ``next_*``, so the next block's first round starts on
the following cycle. If the keystream register is still full in that cycle (``ks_valid`` high
and ``ks_ready`` low), the core stays in its final-add cycle until the register is taken. No
block is dropped. With no request waiting the core goes idle, and it starts in the cycle a
request arrives.

.. list-table:: ``smse_chacha_core`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - clock, synchronous reset
   * - ``key_clear``
     - in
     - 1
     - synchronous clear of the state, held input words, keystream register and ``ks_valid``
   * - ``test_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``next_valid``, ``next_ready``
     - in, out
     - 1
     - block request, taken when both are high
   * - ``next_key``
     - in
     - 256
     - key, byte 0 in [7:0]
   * - ``next_counter``
     - in
     - 32
     - block counter
   * - ``next_nonce``
     - in
     - 96
     - nonce, byte 0 in [7:0]
   * - ``ks_valid``, ``ks_ready``
     - out, in
     - 1
     - keystream block, taken whole when both are high
   * - ``ks_data``
     - out
     - 512
     - keystream, byte 0 in [7:0]

The timing that a caller can rely on:

* ``next_ready`` is high while the core is idle, and in the final-add cycle when the keystream
  register is empty or is being taken (it depends on ``ks_ready`` in the same cycle).
* A request taken at clock edge *t* gives ``ks_valid`` high after edge *t* + 41, so the block can be
  taken at edge *t* + 42 at the earliest.
* With requests always waiting and ``ks_ready`` high, requests are taken exactly 41 cycles
  apart, and a keystream block appears every 41 cycles.
* ``ks_data`` holds still while ``ks_valid`` is high and ``ks_ready`` low.
* ``rst`` and ``key_clear`` act alike. In their cycle ``next_ready`` is low.

Three clock gates (``smse_clock_gate``) sit in front of the state, the held input words and
the keystream register. Their enables are the load, round and final-add conditions, each ORed
with ``rst`` and ``key_clear`` so that a clear reaches the gated flops.

Poly1305 unit
-------------

The unit evaluates ``h = (h + m) * r mod 2^130-5`` for each 16-byte block and adds ``s`` at
the end. The AEAD construction pads every part with zeros, so every block is full and ``m``
always has bit 128 set. A block takes seven cycles:

.. list-table:: cycle plan of one block
   :header-rows: 1

   * - cycle
     - work
     - longest logic
   * - 1 (``OPEN``)
     - block taken. The previous product (two carry-save rows) is folded modulo 2^130-5, with
       the bits from 2^130 up coming back times 5, and the new block is added in the same
       array
     - 7-row carry-save array
   * - 2 (``SUM``)
     - carry-propagate add, giving ``h + m`` (below 2^132)
     - 132-bit adder
   * - 3 to 7 (``MULTIPLY``)
     - 32 bits of ``h + m`` a cycle times ``r`` (124 bits after clamping) into the running
       product. Each cycle shifts the lowest 32 bits of both rows out into low registers,
       which no later cycle touches
     - 34-row carry-save array

So no cycle holds more than one carry-save array or one carry-propagate add. We never resolve
the product, because the fold works on the carry-save rows directly. Both arrays are plain
full-adder trees (``smse_poly1305_csa``). The bounds keep every row exact. The product is
below 2^256, the window of the running product below 2^157 and ``h + m`` below 2^132, so no
carry leaves the top of any row.

A ``fin`` request takes the place of a block in the ``OPEN`` cycle and folds without one.
Three more cycles follow on the same adder. The first (``REDUCE``) adds 5 times the two bits
above 2^130 to the low 130 bits. The second (``SELECT``) adds 5 and keeps the sum if it reaches
2^130, which subtracts 2^130-5. The third (``OUTPUT``) adds ``s`` into the tag register.

.. list-table:: ``smse_poly1305`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - clock, synchronous reset
   * - ``key_clear``
     - in
     - 1
     - synchronous clear of every register, the key shadow and ``tag_valid`` included
   * - ``test_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``key_valid``, ``key_ready``
     - in, out
     - 1
     - one-time key into the shadow register
   * - ``key``
     - in
     - 256
     - ``r`` in [127:0] before clamping, ``s`` in [255:128]
   * - ``blk_valid``, ``blk_ready``
     - in, out
     - 1
     - message block
   * - ``blk_data``
     - in
     - 128
     - block, byte 0 in [7:0]. The unit adds 2^128 itself
   * - ``fin_valid``, ``fin_ready``
     - in, out
     - 1
     - end of message, after its last block
   * - ``tag_valid``, ``tag_ready``
     - out, in
     - 1
     - tag
   * - ``tag``
     - out
     - 128
     - ``(h + s) mod 2^128``, byte 0 in [7:0]

The timing that a caller can rely on:

* ``blk_ready`` is high only in the ``OPEN`` cycle. Blocks that are waiting are taken exactly
  7 cycles apart, so four blocks take 28 of the ChaCha20 core's 41 cycles.
* ``fin_ready`` is high in the ``OPEN`` cycle while ``blk_valid`` is low, so a block offered
  together with ``fin`` goes first. The first ``OPEN`` cycle after the last block comes 7
  cycles after that block was taken.
* A ``fin`` taken at clock edge *t* gives ``tag_valid`` high after edge *t* + 4, so the tag can be
  taken at edge *t* + 5. If the tag register is still full in the ``OUTPUT`` cycle, the unit
  waits there until it is taken, and ``tag`` holds still meanwhile.
* A message without blocks gives ``s`` as its tag.

The key goes through a shadow register. ``key_ready`` is high whenever the shadow is empty. A
key in the shadow becomes the running key (``r`` clamped, ``s``, and a zero product) in the
first cycle that finds the unit idle, or in the ``OUTPUT`` cycle in which the previous
message's tag is written. That cycle also empties the shadow, so the caller can pass the next
record's key as soon as the current record's key is running. The next record's first block is
then taken in the cycle after the tag is written, with no idle cycle between records. A first
key taken into an idle unit at edge *t* lets the first block be taken at edge *t* + 2.

Six clock gates sit in front of the running key, the shadow, the product rows, the fold rows,
``h + m`` and the tag. Each enable is ORed with ``rst`` and ``key_clear``.

Wrappers
--------

``smse_clock_gate`` instantiates the kit's ``ICGx1_ASAP7_75t_R`` (a latch-based gate with
``SE`` ORed into the enable). ``smse_reset_sync`` asserts ``rst_out`` as soon as ``rst_in_n``
falls, through two flops with an asynchronous reset, and releases it on the second clock edge
after ``rst_in_n`` rises. With ``test_mode`` high it passes the inverted pin through so that
scan controls the reset. ``smse_sram_256x64`` and ``smse_sram_256x128`` instantiate
``fakeram_256x64`` and ``fakeram_256x128``: one access a cycle, read data one cycle later, and a
write returns the old word. The simulation models in ``tb/models`` overwrite the word on a
write, as the macros do.

Synthesis at SS
---------------

Each engine was synthesized alone at the slow corner (SS, 0.63 V, 100 C) with a 909 ps clock,
27 ps of uncertainty, a 5% late derate and 150 ps of input and output delay, without
``DFFHQx4``. The synthesis trades spare time for area, so the slack it reports is small
whenever a period is met. To show the real margin we also synthesized for speed, which gives
the shortest period each engine reaches.

.. list-table:: synthesis at SS, 909 ps
   :header-rows: 1

   * - engine
     - cells allowed
     - cells
     - registers
     - RVT / LVT / SLVT
     - slack at 909 ps
     - shortest period
   * - ChaCha20 core
     - RVT, LVT, SLVT
     - 7,864
     - 1,416
     - 66% / 13% / 21%
     - +1 ps
     - 600 ps
   * - ChaCha20 core
     - RVT, LVT
     - 7,834
     - 1,416
     - 69% / 31% / 0
     - +5 ps
     - 725 ps
   * - Poly1305 unit
     - RVT, LVT
     - 15,435
     - 1,525
     - 35% / 65% / 0
     - +13 ps
     - 751 ps

The ChaCha20 round meets 909 ps without SLVT, with about 180 ps to spare, so we expect to need
SLVT on its loops only if placement stretches them. The Poly1305 unit meets the period in LVT
and RVT, as the SLVT budget requires. Its longest path is the 34-row multiplier array, from
the ``h + m`` register into the product rows.

These figures rest on ideal clocks and estimated wires. They come from the engines alone,
without the lane around them, placement or scan. Note that one lane (both engines, before the
lane control and the buffers) is about 23,300 cells, well above the 14,000 of the first
estimate. Most of it is the Poly1305 unit's 13,900 cells of logic, which are mainly its two
carry-save arrays.

Tests
-----

``tb/unit/run.sh`` builds and runs both unit testbenches in Verilator and in the four-state
simulator. It needs ``FLOW_HOME`` for the kit's clock-gate cell model. The figures of the RFC
are typed into ``tests/cases/rfc8439_*.txt``.

.. list-table:: unit tests
   :header-rows: 1

   * - bench
     - check
   * - ``chacha_unit_tb``
     - block function of section 2.3.2. Keystream of section 2.4.2 (counter 1 and 2) against
       its ciphertext. Block 0 of section 2.8.2 against its Poly1305 key, and blocks 1 and 2
       against its ciphertext
   * -
     - 12 requests back to back: taken exactly 41 cycles apart, each ``ks_valid`` rising
       exactly 41 cycles after its request
   * -
     - ``ks_ready`` low for four blocks: the core stops in its final-add cycle with one block
       in the keystream register and the next in the state, ``ks_data`` holds, and no block
       is lost
   * -
     - 40 random requests with random gaps and random ``ks_ready``, against a reference model.
       ``key_clear`` in mid-block clears every data register
   * - ``poly1305_unit_tb``
     - section 2.5.2, blocks 1 and 2 alone. The tag must equal the accumulator that the RFC
       prints after each block plus ``s``, because the unit takes no partial last block
   * -
     - section 2.8.2: Poly1305 over the padded AAD, the ciphertext and the lengths (10 blocks)
       gives the RFC's tag
   * -
     - 16 blocks taken exactly 7 cycles apart, the tag 5 cycles after ``fin``. A second key
       taken into the shadow during a message, and its first block taken in the cycle after
       the first tag
   * -
     - ``r = 1`` with blocks that sum to ``2^130-5+t`` for ``t`` from -1 to 4, which exercises
       the last subtraction. An empty message. 60 random messages of 0 to 20 blocks with
       all-ones keys and blocks among them, against a reference model, with random
       ``tag_ready``. ``key_clear`` in mid-message

Each check was seen to fail once. A changed byte in each of the four case files made the run
fail in both simulators. Changed RTL (a bubble between blocks, a block finished over a full
keystream register, a wrong diagonal rotation, no final subtraction, no key promotion at the
tag, a product window not cleared) made it fail in the four-state simulator. The reset synchronizer and the SRAM wrappers were
checked once by hand in the simulator, and have no bench here. No gate-level simulation of
the engines was run. Synthesis proved its own netlist equal to the RTL.
