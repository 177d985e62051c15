Interface of the secured-message session engine
================================================

The engine wraps management messages as ChaCha20-Poly1305 records and unwraps
received records, for 256 sessions. Records arrive and leave as MCTP packets on
the transport streams (west edge). Plaintext, configuration requests and their
responses use the management streams (east edge). The pass-through buses run
north to south and south to north through two register stages each, on their
own clock. This document gives what is seen at the ports and in the
configuration space, fully enough to verify from.

Ports
-----

All streams are AXI4-Stream, 128 bits wide, on ``clk_core``. Every output is
driven from a flop and every input is captured in a flop.

=================  =====  ==========  =====================================================
port               dir    clock       use
=================  =====  ==========  =====================================================
clk_core           in                 core clock, 909 ps
clk_dp             in                 pass-through clock, 1000 ps, asynchronous to clk_core
rst_core_n         in     async       core reset, active low
rst_dp_n           in     async       pass-through reset, active low
tr_in_*            in     clk_core    ciphertext packets from the transport
tr_out_*           out    clk_core    ciphertext packets to the transport
mg_in_*            in     clk_core    wrap requests and configuration requests
mg_out_*           out    clk_core    unwrapped plaintext and responses
mg_irq             out    clk_core    management interrupt, active high, level
dp_n2s_in[311:0]   in     clk_dp      north side, to dp_n2s_out two cycles later
dp_n2s_out[311:0]  out    clk_dp      south side
dp_s2n_in[311:0]   in     clk_dp      south side, to dp_s2n_out two cycles later
dp_s2n_out[311:0]  out    clk_dp      north side
scan_en            in     static      scan shift enable, 0 in functional mode
test_mode          in     static      test mode, 0 in functional mode
scan_in[42:0]      in     scan        chains 0 to 2 on clk_dp, 3 to 42 on clk_core
scan_out[42:0]     out    scan        chain outputs
=================  =====  ==========  =====================================================

Each stream has ``tdata[127:0]``, ``tkeep[15:0]``, ``tlast``, ``tvalid`` and
``tready`` after its prefix. Byte 0 of a frame is ``tdata[7:0]`` of its first
beat, byte 1 is ``tdata[15:8]``, and so on. Every beat of a frame but the last
is full (``tkeep`` all ones). The last beat has ``tkeep`` set for bytes 0 to
n-1 only. All multi-byte fields are little-endian.

A transfer happens on a rising edge of ``clk_core`` where ``tvalid`` and
``tready`` are both 1. Once the engine raises ``tvalid`` on an output, it holds
that beat until it is taken. The engine may raise and lower ``tready`` at any
time, and expects the same AXI4-Stream rules of the other side.

Records
-------

A record is a 16-byte header, the ciphertext and a 16-byte tag. The payload is 0
to 992 bytes, so a record is at most 1,024 bytes or 64 words of 16 bytes.

=====  ======================================================================
bytes  header field
=====  ======================================================================
0      record type, always 0x06
1      session ID, 0 to 255
2      flags: bit 0 is the key generation, bits 7 to 1 are 0
3      0
4-5    payload length in bytes, 0 to 992
6-7    0
8-15   sequence number, 64 bits
=====  ======================================================================

The AEAD is the construction of "ChaCha20 and Poly1305 for IETF Protocols"
(RFC 8439), section 2.8, with the header as the 16 bytes of additional data.
Block 0 of the key stream gives the one-time Poly1305 key, and the payload is
encrypted with blocks 1 to 16. The 12-byte nonce is the session's salt for
that direction and generation with the sequence number XORed into bytes 4 to
11:

* nonce bytes 0 to 3 = salt bytes 0 to 3
* nonce byte 4 + i = salt byte 4 + i XOR sequence byte i, for i = 0 to 7

The tag is computed over the header, the ciphertext padded with zeros to a
multiple of 16 bytes, the header length (16) as 8 bytes and the payload length
as 8 bytes, as RFC 8439 section 2.8 gives. A record costs 1 + ceil(length / 64)
ChaCha20 blocks.

Transport packets
-----------------

On ``tr_in`` and ``tr_out`` a record travels as one MCTP message, framed as in
the MCTP Base Specification (DSP0236). Each AXI frame is one packet: a 4-byte
transport header and 1 to 64 bytes of payload, so 1 to 5 beats.

=====  ======================================================================
byte   transport header field
=====  ======================================================================
0      bits 3 to 0: header version, always 1; bits 7 to 4: 0
1      destination EID
2      source EID
3      bit 7 SOM, bit 6 EOM, bits 5 to 4 packet sequence, bit 3 TO,
       bits 2 to 0 message tag
=====  ======================================================================

The message body is the record. Every packet of a message but the last carries
exactly 64 bytes. The first has SOM set, the last EOM, and the packet sequence
counts up by one (modulo 4) from packet to packet. A one-packet message has
both SOM and EOM. The packets of one message are contiguous on each stream.

Transmit
~~~~~~~~

A wrapped record leaves on ``tr_out`` as one message. The first packet's
sequence is 0. The destination EID, source EID, TO bit and message tag are
those of the wrap request. The record's header carries the session, the
generation of the request, the payload length and the sequence number that
the engine assigned. Packets of different messages never interleave.

Receive
~~~~~~~

The engine checks each packet in order, with one message open at a time:

* A packet is broken if its header version is not 1, its payload is empty or
  longer than 64 bytes, a beat before the last is not full, or it is not the
  last packet of its message (EOM clear) and carries other than 64 bytes. A
  broken packet is discarded, any open message is dropped, and FRAMING is
  set.
* A packet with SOM while a message is open drops the open message, sets
  FRAMING, and opens a new message.
* A packet without SOM while no message is open is discarded, and FRAMING is
  set.
* A packet whose sequence is not the previous one plus 1 (modulo 4) drops the
  open message, is discarded, and sets FRAMING.
* An open message is dropped, and TIMEOUT is set, when more than TIMEOUT
  cycles (a register, reset value 4,096, where 0 acts as 1) pass between the
  transfer on ``tr_in`` of its last packet's last beat and the first beat of
  its next packet, not counting cycles in which ``tr_in_tready`` is 0. A pause
  inside a packet is not timed. A TIMEOUT write applies at once, also to the
  open message. The packet after the gap then finds no message open.

SOM may come with any packet sequence number. A broken packet while no
message is open sets FRAMING and counts nothing.

Only SOM, EOM, the packet sequence and the lengths are checked. The EIDs, TO
bit and message tag of a message are taken from its first packet.

The record header is checked when its 16 bytes have arrived. A record type
other than 0x06 or a payload length over 992 discards the message and sets
HEADER. A message discarded for its type or length is not checked for its
slot, so it never sets SESSION. A record whose receive key slot (its session
and generation) is not valid is discarded, and SESSION is set. Otherwise the
record is assigned to a lane. A message discarded at its header stays open
for the packet rules until its EOM, is not checked for LENGTH and does not
count in DROPPED_MESSAGES. A message whose total length, at EOM, differs from
32 plus the header's payload length is dropped, and LENGTH is set. A
one-packet message shorter than a header is dropped with LENGTH.

A dropped message ends as a failed record: its buffer space is freed, no
plaintext leaves whatever the lane computes for its tag, and the replay window
is unchanged. It counts in
DROPPED_MESSAGES.

When the tag has been computed, a record whose tag does not match is
discarded, counts in TAG_FAILURES and sets TAG. A record whose tag matches is
committed: the replay window decides it (see Replay window), and an accepted
record's plaintext leaves on ``mg_out``. A rejected one counts in
REPLAY_REJECTS and sets no flag.

Management frames
-----------------

Every frame on ``mg_in`` and ``mg_out`` starts with a 16-byte descriptor.

=====  ==================================  ===============================
bytes  message frames (0x01, 0x81) and     configuration frames (0x02,
       refusals (0x84)                     0x03, 0x82, 0x83)
=====  ==================================  ===============================
0      opcode                              opcode
1      session ID                          session ID, or register index
2      flags                               0
3      status (output), 0 (input)          status (output), 0 (input)
4-5    payload length in bytes             data length in bytes
6      destination EID                     object
7      source EID                          selector
8-15   sequence number (0x81), else 0      0
=====  ==================================  ===============================

The flags byte of a message frame has the key generation in bit 0, the TO bit
in bit 7 and the message tag in bits 6 to 4. Other bits are 0. On input,
fields shown as 0 are ignored.

The descriptor is followed by ceil(length / 16) beats of payload. ``tlast``
marks the last beat. The last beat's ``tkeep`` covers the rest of the length.

======  ================  ======================================================
opcode  direction         frame
======  ================  ======================================================
0x01    mg_in             wrap request: descriptor and plaintext
0x02    mg_in             configuration write: descriptor and data
0x03    mg_in             configuration read: descriptor only (length 0)
0x81    mg_out            unwrapped message: descriptor and plaintext
0x82    mg_out            configuration write done: descriptor only
0x83    mg_out            configuration read data: descriptor and 16 bytes
0x84    mg_out            wrap refused: descriptor only
======  ================  ======================================================

A frame on ``mg_in`` with an unknown opcode, or whose ``tlast`` comes on
another beat than its length gives, is discarded up to its ``tlast`` and sets
DESCRIPTOR. So is a frame that ends before its descriptor is complete. A
discarded wrap request takes no sequence number and sends nothing. A 0x84 frame
echoes the request's length, but no payload follows it. A 0x82 frame has
length 0 and a 0x83 frame length 16.

Wrap request
~~~~~~~~~~~~

The engine takes the session's transmit sequence number T and counts it up.
Both generations share T, since the number runs on across a key update. The request is refused when the transmit key slot
of that session and generation is not valid (status 1), when T is 2^64 - 1
(status 2), or when the length is over 992 (status 3). The length is checked
first, then the slot, then the number, and the first that fails gives the
status. A refused request takes no number. A refused request's
plaintext is discarded, a 0x84 frame with the request's session, flags,
length, EIDs and the status is sent on ``mg_out``, and WRAP_REFUSED is set.
Otherwise the record leaves on ``tr_out`` and counts in RECORDS_WRAPPED.

Unwrapped message
~~~~~~~~~~~~~~~~~

An accepted received record leaves as a 0x81 frame: the session, the flags
(key generation from the record, TO and tag from the first packet), status 0,
the payload length, the EIDs from the packet header, the sequence number, and
the plaintext. A record with an empty payload gives a descriptor alone. It
counts in RECORDS_UNWRAPPED.

Configuration
-------------

A configuration write carries its data after the descriptor: 32 bytes for a
key, 16 bytes for anything else (the value in the low bytes, the rest 0). A
write of the wrong data length is not done and gets status 3. A 0x82 frame
with the request's session, object and selector and a status answers every
write. A read gets a 0x83 frame with the request's session, object and
selector, a status and 16 bytes of data. The data holds the value in its low
bytes and zeros above it, and is all zeros with status 4. A read with a length
other than 0 carries that many bytes like any frame, is answered as a read,
and its data is ignored. Status 4 is checked before status 3. Only a value's
own bytes are taken (bits 7 to 0 of IRQ_MASK, bits 15 to 0 of TIMEOUT). Keys
and salts use selector bits 0 and 1 alone, and the other objects ignore the
selector. A configuration read waits only for the frames ahead of it on
``mg_in``.

=======  =========  ==========  =====  ====================================================
object   name       selector    bytes  meaning
=======  =========  ==========  =====  ====================================================
0x01     key        dir, gen    32     256-bit ChaCha20 key; reads return zeros
0x02     salt       dir, gen    12     96-bit salt
0x03     state      0           8      bit 0 receive generation 0 slot valid,
                                       bit 1 receive generation 1 slot valid,
                                       bit 2 transmit generation 0 slot valid,
                                       bit 3 transmit generation 1 slot valid,
                                       bits 63 to 4 reserved, stored as written
0x04     highest    0           8      receive window, highest committed number H
0x05     bitmap     0           8      receive window bitmap B
0x06     transmit   0           8      next transmit sequence number T
0x10     register   0           8      global register, index in byte 1
=======  =========  ==========  =====  ====================================================

The selector has the direction in bit 0 (0 receive, 1 transmit) and the
generation in bit 1. An unknown object, a write to a read-only register or an
unknown register index gets status 4 and changes nothing.

Requests on ``mg_in`` are handled in order. Configuration responses leave in
the order of their requests, and refusals in the order of theirs, but a
refusal may leave before the response to a configuration request ahead of it.
A write to an object of session s waits until no record of session s in the
object's direction is in flight (both directions for the state word). While
it waits, new records of that session and direction are held at their header
(received) or request (wrap), and ``mg_in`` handles no new frame and takes at
most three more beats after the write's last beat. A record is in flight from
its header check, or its wrap request, until its verdict: committed or
discarded (received), or released to the packetizer (wrapped). So a record
always runs under the key, salt and window that it was checked against, and a
retire never races a queued record.

Global registers
~~~~~~~~~~~~~~~~

=====  =================  ======  ==============================================
index  name               access  meaning
=====  =================  ======  ==============================================
0      IRQ_STATUS         W1C     sticky flags, see below
1      IRQ_MASK           RW      1 lets the flag raise mg_irq, reset 0
2      TIMEOUT            RW      open-message timeout in cycles, 16 bits, reset 4,096
3      RECORDS_WRAPPED    RO      32-bit count, wraps
4      RECORDS_UNWRAPPED  RO      32-bit count, wraps
5      TAG_FAILURES       RO      32-bit count, wraps
6      REPLAY_REJECTS     RO      32-bit count, wraps
7      DROPPED_MESSAGES   RO      32-bit count, wraps
8      IDENTITY           RO      0x534D5345_0001_00nn, nn the number of lanes
=====  =================  ======  ==============================================

IRQ_STATUS bits: 0 FRAMING, 1 HEADER, 2 SESSION, 3 TAG, 4 TIMEOUT, 5 LENGTH,
6 DESCRIPTOR, 7 WRAP_REFUSED. The other bits read 0. A write of 1 to a bit
clears it. A flag set in the same cycle as its clear stays set. ``mg_irq`` is
1 when any flag is set with its mask bit, one cycle after the flag or mask
changes.

Counts and flags follow the engine's order of events. A packet or header
event of ``tr_in`` (FRAMING, TIMEOUT, HEADER, SESSION, LENGTH,
DROPPED_MESSAGES) is in place before the verdict of any record that arrives
after it. A verdict (TAG, TAG_FAILURES, REPLAY_REJECTS and RECORDS_UNWRAPPED,
and REPLAY and RETIRED in the revisions that have them) is in place before the
verdict of the next record of its session and, for an accepted record, before
its 0x81 frame starts to leave. An ``mg_in`` event (DESCRIPTOR, WRAP_REFUSED)
is in place before the response to any later request, and WRAP_REFUSED also
before its own 0x84 frame starts to leave. RECORDS_WRAPPED counts a record
before its first beat leaves ``tr_out``. For example, once a record's 0x81
frame has left, a read of IRQ_STATUS shows FRAMING if any packet ahead of that
record on ``tr_in`` was broken. The engine has no bound in cycles from a
transfer at a port to the count or flag that it causes, since every stage
between them can wait behind back-pressure.

Replay window
-------------

For each session the receive window holds the highest committed sequence
number H and a 64-bit bitmap B, where bit i means that H - i was accepted.
Both are zero after reset, so the first record of a session may have any
number. A record with sequence number s whose tag matches is accepted if
s > H, or if H - s < 64 and bit H - s of B is 0. On acceptance, if s > H, B is
shifted up by s - H (cleared when s - H >= 64), bit 0 is set and H becomes s.
Otherwise bit H - s is set. A duplicate of an accepted record is rejected,
whatever the distance between the two. A record whose tag fails never moves
the window. The window is not consulted at the header.

Both generations share the window, since the sequence number runs on across a
key update.

Ordering
--------

Records of one session and direction are committed (received) or released
(wrapped) in the order of their arrival on ``tr_in`` or ``mg_in``, however the
lanes finish them. Between sessions the order is free. Wrapped records of one
session therefore leave ``tr_out`` with rising sequence numbers, and
unwrapped messages of one session leave ``mg_out`` in their arrival order.
Responses to configuration requests keep the order of the requests. Between
kinds of frame on ``mg_out`` the order is free.

At most 16 received and 16 wrapped records are in flight at once, each
direction with its own limit, so a stalled output in one direction never
stops the other.

Where requests meet
-------------------

=============================================  ===================================================
case                                           outcome
=============================================  ===================================================
two records of one session, any distance       committed in arrival order, each against the
                                               window as the other left it
genuine duplicate, any distance                exactly one is released
forged record (tag fails) ahead of a genuine   discarded, the genuine one is committed normally
one with the same number
configuration write to a key, salt, state or   waits until the session's records in that
window word in use                             direction are done; later records of the session
                                               wait behind it
retire (state write) racing queued records     the queued records complete under the old key;
                                               records after the write see the new state
read of a key                                  returns 16 zero bytes, status 0
transmit number at 2^64 - 1                    request refused with status 2
``tr_out_tready`` held low                     wraps stop once 16 are in flight or a lane's
                                               wrap ring is full; unwrapping goes on
``mg_out_tready`` held low                     unwraps and responses stop. Wraps go on until a
                                               configuration request or refused wrap waits for
                                               room for its response, or a configuration write
                                               waits for received records of its session, and
                                               ``mg_in`` then handles no frame behind it
``tr_in`` packets broken mid-message           message dropped as a failed record; later
                                               traffic is unaffected
a record type, length or slot error            message discarded at its header
=============================================  ===================================================

Throughput
----------

Each lane computes one ChaCha20 block per 41 cycles, with no gap between the
blocks of a record or between records. The figure ``block_cycles`` is the
lane-cycles spent for each ChaCha20 block, block 0 included, with the blocks
counted from the record lengths seen at the ports: over a window of steady
traffic, the window's length in cycles times the number of lanes, divided by
the blocks of the records finished in it. The limit is 41.0.

Resets
------

``rst_core_n`` and ``rst_dp_n`` assert asynchronously and are synchronized in
their own domains. ``rst_core_n`` must be held low for at least 8 cycles of
``clk_core``, ``rst_dp_n`` for at least 8 cycles of ``clk_dp``, with the clock
running.

``rst_core_n`` clears every core register: streams, lanes, in-flight records,
global registers and the interrupt. It leaves the pass-through stages running.
``tr_in_tready``, ``mg_in_tready``, ``tr_out_tvalid``, ``mg_out_tvalid`` and
``mg_irq`` go to 0 as soon as it falls, so no transfer completes on any edge
while it is low. After it rises, the engine writes zeros to every session's
context and key words, which takes 256 cycles, and no stream accepts a
transfer until that ends. Every session then has no valid slot, H = 0, B = 0
and T = 0. The inputs accept their first beat at most 300 cycles after
``rst_core_n`` rises.

``rst_dp_n`` clears the pass-through stages, whose outputs read 0 from the
first ``clk_dp`` edge after it falls until new data has passed both stages. It
leaves the core running.

Test mode
---------

``test_mode`` is asynchronous to both clocks. It must stay high for at least
8 ``clk_core`` cycles with the clock running, and the tester holds it high for
the whole of test. While it is 1, the reset synchronizers are bypassed, so the
reset pins act directly.

The core synchronizes ``test_mode`` into ``clk_core`` by two flops. From the
fourth ``clk_core`` edge after ``test_mode`` rises, every register that holds
key material (key bus, lane key and shadow registers, ChaCha20 state and key
stream, Poly1305 r, s and accumulator, the salt register of the context
pipeline and the configuration data register of ``mg_in``) is zero, and it is
held at zero for as long as ``test_mode`` stays high. The lanes' control is
held clear with it. ``scan_en`` shifts the core's chains from the fifth edge
on, so the first shift already finds the clear in force, and nothing shifted
out of a chain holds a key, a salt or a state word. When ``test_mode`` changes
close to an edge, each of these steps may come one edge later. The flops of the
test controller and of the reset synchronizers are on no chain.

While ``test_mode`` is 1 the streams are not defined. A record or configuration
write in flight when it rises is lost.

When ``test_mode`` falls, the core goes into reset at once, as if
``rst_core_n`` had fallen (``tr_in_tready``, ``mg_in_tready``,
``tr_out_tvalid``, ``mg_out_tvalid`` and ``mg_irq`` are 0), and it stays there
until ``rst_core_n`` is asserted. That reset must be low for at least 8
``clk_core`` cycles after ``test_mode`` has fallen, which a reset asserted
before the fall and held through it also meets. When it rises, the core
resets as described under Resets: every session's context and key words are
written with zeros, and the keys and salts must be loaded again. So no state
shifted in during test can run under a key that stays in the key macros. The
pass-through is not held.

Pass-through
------------

``dp_n2s_out[i]`` is ``dp_n2s_in[i]`` two ``clk_dp`` edges later, and
``dp_s2n_out[i]`` is ``dp_s2n_in[i]`` two edges later. No signal crosses
between ``clk_dp`` and ``clk_core``.
