Micro-architecture
==================

This is how the engine is split into units and what crosses between them.
The ports and formats seen from outside are in the interface document, and
this document only adds the internal boundaries. All units but the
pass-through run on ``clk_core`` with a synchronous, active-high reset
``rst``, which each unit takes from a reset flop of its own behind the core
reset synchronizer (see Resets).

Units and instances
-------------------

================  =====================  ===================================================
instance          module                 job
================  =====================  ===================================================
u_core_reset      smse_reset_sync        ``rst_core_n`` to ``rst_core`` on clk_core
u_west_reset      smse_reset_sync        ``rst_core_n`` to the gate of the ``tr_*`` handshakes
u_east_reset      smse_reset_sync        ``rst_core_n`` to the gate of the ``mg_*`` handshakes
u_dp_reset        smse_reset_sync        ``rst_dp_n`` to the pass-through reset on clk_dp
u_test            smse_test_ctrl         synchronized key clear, core hold, ``scan_enable_core``
u_passthru        smse_passthru          two clk_dp stages each way
u_rx              smse_rx                tr_in slice, MCTP checks, realignment, header parse,
                                         timeout, header check request, words to dispatch
u_mg              smse_mg_in             mg_in slice, descriptor decode, wrap requests,
                                         configuration requests, header word of a wrap
u_dispatch        smse_dispatch          lane choice, space reservation, word steering
u_lane[i]         smse_lane              ChaCha20 core, Poly1305 unit, lane control, the
                                         reassembly buffer and the hold buffer
u_control         smse_control           context pipeline with its 10 macros, key store with
                                         its 16 macros, in-flight tables, commit order,
                                         configuration registers, counters, interrupt, sweep
u_tx              smse_tx_out            wrapped records to MCTP packets on tr_out
u_mg_out          smse_mg_out            unwrapped messages, configuration responses and
                                         refusals on mg_out
================  =====================  ===================================================

A record's life
---------------

A received record is parsed by ``u_rx``. Once its header word is in, ``u_rx``
asks ``u_control`` for a header check, which reads the session's state word
and allocates an entry in the receive in-flight table. ``u_rx`` then asks
``u_dispatch`` for a lane, which reserves the record's words in that lane's
reassembly ring and unwrap ring and pushes a job to the lane. The header word
and the following words go into the lane's input port. The lane asks for the
key and salt of its next job while it runs the current one, computes the key
stream block by block, MACs and decrypts, and reports the record done with
its tag check. ``u_control`` gives the verdict when no older record of the
same session and direction is still waiting: for a receive record it runs the
commit through the context pipeline and the window decides. The lane then
drops the record or hands its words to ``u_mg_out``, in the order that
``u_control`` sends to ``u_mg_out``.

A wrap request goes the same way from ``u_mg``: ``u_control`` checks the slot
and takes the transmit number, ``u_mg`` builds the header word, and the
released record goes to ``u_tx``.

Lane boundary
-------------

A lane takes jobs in order and processes them in that order, one ChaCha20
block per 41 cycles with no gap. Its reassembly ring (256 words) holds the
words of queued jobs. Its hold buffer is two rings of 128 words: the wrap ring
(encrypt jobs) and the unwrap ring (decrypt jobs). Space is reserved at
dispatch, so a lane never stalls on output space.

==================  ====  ======  ==============================================================
signal              dir   bits    meaning
==================  ====  ======  ==============================================================
job_valid/ready     in    1       a job, accepted on valid and ready
job_encrypt         in    1       1 wrap, 0 unwrap
job_id              in    5       in-flight entry: bit 4 is job_encrypt, bits 3..0 the entry
job_session         in    8       session
job_gen             in    1       key generation
job_seq             in    64      sequence number
job_length          in    10      payload bytes, 0 to 992
job_meta            in    20      destination EID [19:12], source EID [11:4], TO [3],
                                  message tag [2:0], returned with the output
in_valid/ready      in    1       input word, in job order
in_data             in    128     for each job: the header word, ceil(length/16) payload words
                                  (bytes past the length are 0), then for an unwrap the tag word
in_kind             in    2       0 data, 1 held header, 2 patch, 3 drop (see below)
in_credit           out   1       one reassembly word freed
wrap_credit         out   1       one wrap ring word freed
unwrap_credit       out   1       one unwrap ring word freed
key_req_valid/rdy   out   1       key and salt request for a queued job, one outstanding
key_req_encrypt     out   1       direction of the key
key_req_session     out   8
key_req_gen         out   1
key_rsp_valid       in    1       key and salt on the shared bus are for this lane (no ready)
key_rsp_key         in    256     shared by all lanes
key_rsp_salt        in    96      shared by all lanes
wrap_done_valid     out   1       oldest finished wrap in the wrap ring
wrap_done_id        out   5
wrap_done_ready     in    1       release: the record may leave
unwrap_done_valid   out   1       oldest finished unwrap in the unwrap ring
unwrap_done_id      out   5
unwrap_done_tag_ok  out   1       computed tag equals the received tag
unwrap_done_ready   in    1       verdict taken
unwrap_done_release in    1       with ready: 1 send to mg_out, 0 discard
wrap_out_*          out           valid, ready (in), data 128, last, meta 20, length 10: header
                                  word, ciphertext words (bytes past the length 0), tag word
unwrap_out_*        out           valid, ready (in), data 128, last, meta 20: header word,
                                  plaintext words
==================  ====  ======  ==============================================================

A released record's words leave only after its verdict. A discarded unwrap's
words are freed without leaving. Each done handshake is in job order within
its ring. A ring reports its next finished record only once the record before
it has left or been dropped, so a verdict is never taken ahead of the words of
the previous one.

The lane also has ``clk``, ``rst``, ``key_clear`` and ``scan_enable_core``
(the test enable of its clock gates). ``job_id`` bit 4 must equal
``job_encrypt``. A job is taken only while the lane's key shadow is empty, and
its key request follows one cycle later. Records follow each other without a
gap when ``key_rsp_valid`` comes at most 38 cycles after the request
handshake, and 41 cycles later for each further block of the record ahead of
it. ``in_ready`` can drop for a cycle when the lane reads its reassembly
buffer while two input words wait. Each credit is a one-cycle pulse in the
cycle after its word was read by the lane (``in_credit``), left on its output
or was dropped.

Input words may come before their job. A wrap's words do: its header word
comes as a held word (``in_kind`` 1), which is written and its place kept,
then its payload words. A patch word (2) then overwrites the held word in
place and takes no new place, and the job follows it. A drop word (3)
instead takes the write pointer back to the held word, so the held word and
every word after it are gone without a credit. Only one word is held at a
time. The lane reads a record's header only once that record's block 0 is
out, at least 41 cycles after its job, so a patch that comes before the job
is always written first.

The nonce is formed in the lane: salt bits [31:0] stay, salt bits [95:32] are
XORed with the sequence number. Block 0 gives the Poly1305 key (r from key
stream bytes 0 to 15, s from bytes 16 to 31), payload blocks use counters 1
to 16.

Control boundary
----------------

``smse_control`` takes ``LANES`` and ``LANE_BITS`` from ``smse_pkg``. Per-lane
signals are packed arrays indexed by lane (``[LANES-1:0]``, and
``[LANES-1:0][4:0]`` for ids). A handshake ``*_valid``/``*_ready`` completes on
an edge where both are 1; ``valid`` and its fields must hold until then, and
``ready`` may depend on ``valid``. The ``*_done`` outputs are one-cycle pulses.

==========================  ====  ======  ===================================================
signal                      dir   bits    meaning
==========================  ====  ======  ===================================================
test_mode                   in    1       forces key and salt read data to zero
key_clear                   in    1       clears the key field, key bus and salt bus registers
busy                        out   1       reset sweep running, inputs hold tready low
rx_check_valid/ready        in    1       header check of a received record
rx_check_session            in    8
rx_check_gen                in    1
rx_check_seq                in    64      sequence number, kept in the entry for the commit
rx_check_done               out   1       pulse, three cycles after the handshake at the
                                          earliest
rx_check_ok                 out   1       with done: slot valid, entry allocated; 0 sets
                                          SESSION
rx_check_id                 out   5       with done: bit 4 = 0, bits 3..0 the entry
rx_abort_valid              in    1       a dispatched receive record was dropped mid-way;
                                          its verdict is discard, the window is untouched
rx_abort_id                 in    5
tx_check_valid/ready        in    1       wrap request
tx_check_session            in    8
tx_check_gen                in    1
tx_check_done               out   1       pulse
tx_check_status             out   2       with done: 0 ok, 1 slot not valid, 2 exhausted
tx_check_seq                out   64      with done: the number taken (status 0)
tx_check_id                 out   5       with done: bit 4 = 1, bits 3..0 the entry
cfg_valid/ready             in    1       configuration request; ``cfg_ready`` comes when
                                          the response is loaded
cfg_write                   in    1       1 write, 0 read
cfg_object                  in    8       descriptor byte 6
cfg_selector                in    8       descriptor byte 7
cfg_session                 in    8       descriptor byte 1 (register index for 0x10)
cfg_data                    in    256     write data, byte 0 in [7:0]; held until ready
cfg_length_ok               in    1       write data length is the object's
cfg_rsp_valid/ready         out   1       response
cfg_rsp_status              out   3       0, 3 or 4
cfg_rsp_data                out   128     read data, value in the low bytes
cfg_rsp_write               out   1       echo of the request
cfg_rsp_object              out   8
cfg_rsp_selector            out   8
cfg_rsp_session             out   8
key_req_valid/ready         in    LANES   key and salt load, one outstanding per lane
key_req_encrypt             in    LANES
key_req_session             in    8 each
key_req_gen                 in    LANES
key_rsp_valid               out   LANES   four cycles after the handshake at the earliest
key_rsp_key                 out   256     shared by all lanes
key_rsp_salt                out   96      shared by all lanes
wrap_done_valid             in    LANES   see the lane boundary
wrap_done_id                in    5 each
wrap_done_ready             out   LANES   release
unwrap_done_valid           in    LANES
unwrap_done_id              in    5 each
unwrap_done_tag_ok          in    LANES
unwrap_done_ready           out   LANES   verdict
unwrap_done_release         out   LANES   with ready: 1 send, 0 discard
wrap_order_valid/ready      out   1       lane of each released wrap, in release order
wrap_order_lane             out   LANE_BITS
unwrap_order_valid/ready    out   1       lane of each released unwrap, in release order
unwrap_order_lane           out   LANE_BITS
event_framing               in    1       one-cycle pulses that set the flag of that name
event_header                in    1
event_timeout               in    1
event_length                in    1
event_descriptor            in    1
event_refused               in    1       sets WRAP_REFUSED, for every refused request
event_dropped               in    1       counts in DROPPED_MESSAGES
timeout_cycles              out   16      the TIMEOUT register
mg_irq                      out   1       from a flop
==========================  ====  ======  ===================================================

An id's bit 4 is the direction and bits 3 to 0 the entry in that direction's
in-flight table (16 entries). Entries are allocated in arrival order. An entry
is freed at its verdict, so the key-in-use table and the in-flight table are
the same table, and a configuration write to a session waits for that
session's entries in the affected direction. SESSION, TAG and the four record
counters are set inside the unit. Every other flag comes from its event pulse.

Context pipeline
----------------

One read-check-write pipeline serves the 10 context macros and the 16 key
macros. Every operation (receive check, key and salt load, receive commit,
transmit count, configuration read or write, sweep write) enters at the read
stage. Reads issue on even cycles, and the write of that operation issues
three cycles later, on an odd cycle, so a read never meets a write on a
port. The write stage forwards its session and value into the read-data
register, so an operation on the same session two cycles behind sees the first
one's result. One four cycles behind reads the macro after the write. The key
macros run one cycle later (reads on odd cycles, writes on even ones), behind
a register stage of their own next to the key store.

An operation granted in cycle g (odd) goes through these steps:

=====  ====================================================================
cycle  step
=====  ====================================================================
g      arbitration: commit, then key load, configuration, receive check,
       wrap check; a check allocates its in-flight entry, a commit frees its
       entry
g+1    context macros read at the session's address; key store port
       registered
g+2    context read data registered, the write of the operation two cycles
       ahead forwarded for the same session; key macros read; the window's
       six-bit distances registered
g+3    check: slot bit, exhaustion, window decision; key field registered
g+4    context macros written; check results out (``*_check_done``,
       verdict handshake); key bus and salt bus loaded
g+5    ``key_rsp_valid``; key macros written; configuration response valid
       with ``cfg_ready``
=====  ====================================================================

Key and salt words are not forwarded. A configuration write to them waits
until the session has no record in flight in that direction, so no key load
of that session can be within four cycles of it.

Context word layout per session (address = session):

================  ==========================  ======================================
macros            bits                        field
================  ==========================  ======================================
ctx_rx_salt0..2   192                         receive salt gen 0 [95:0], gen 1 [191:96]
ctx_tx_salt0..2   192                         transmit salt gen 0 [95:0], gen 1 [191:96]
ctx_bitmap        64                          receive window bitmap B
ctx_highest       64                          receive highest number H
ctx_transmit      64                          transmit number T
ctx_state         64                          slot valid bits [3:0], spare [63:4]
================  ==========================  ======================================

The key store's 16 macros are four sets (receive gen 0, receive gen 1,
transmit gen 0, transmit gen 1) of four, so a 256-bit key is one read. Key and
salt read data are registered next to the macros and again before the shared
key bus. While test mode lasts, the test controller's clear holds both
registers at zero.

Data plane boundaries
---------------------

Every stream port has a register slice (``smse_rx_slice``), a two-entry FIFO
whose free entry loads every cycle from a registered enable, so an input's
``tvalid`` and an output's ``tready`` only move pointers and valid bits. The
output slices and the ``tr_in`` slice add one register behind the FIFO, so
``tdata`` leaves from a flop and the packet checks start from one (``u_rx``
also registers the beat's byte count there), and ``u_mg`` registers each beat
beside its decode. An output register loads whenever it is free, and 0 when
no beat waits, so the ports never show an unknown beat. ``tready`` and ``tvalid``
come from flops. They are ANDed after the flop with
the inverted ``port_rst`` of their unit, which comes from ``u_west_reset`` for
``tr_*`` and from ``u_east_reset`` for ``mg_*`` and asserts as soon as
``rst_core_n`` falls, so no beat moves on any edge in reset. The input slices
also hold ``tready`` low while ``busy``.

The receive timeout is timed at ``tr_in``, since the packet stage can wait
behind its descriptor while the slice goes on taking beats, and a gap seen
there would be shorter than the one at the port. ``u_rx`` counts the cycles
with the input slice ready (``tr_in_tready`` outside reset) since the last
beat of a packet was taken, and each first beat carries a late bit through the
input slice, set when that count was over TIMEOUT (0 acts as 1). A gap stays
late once it has passed TIMEOUT, even if TIMEOUT is raised afterwards. The
count does not run inside a packet. The packet stage drops the open message in
order, once the packet ahead is done there and the message stage has taken its
descriptor. It does so before it judges a late first beat, which it holds
meanwhile, and also when the count has passed TIMEOUT with no beat in the
slice or the beat register.

``u_rx`` and ``u_mg`` hand records to ``u_dispatch`` through the same
interface, ``rx_*`` and ``mg_*`` at the dispatcher:

==================  ====  ======  ==============================================================
signal              dir   bits    meaning
==================  ====  ======  ==============================================================
job_valid/ready     in    1       a record, answered at its grant to a lane; the dispatcher then
                                  takes a receive record's fields into its lane job register
job_id              in    5       in-flight entry from the header or wrap check
job_session         in    8
job_gen             in    1
job_seq             in    64
job_length          in    10      payload bytes
job_meta            in    20      as ``job_meta`` of the lane
word_valid/ready    in    1       the record's words in lane order; ``ready`` only once the
                                  record is granted
word_data           in    128
word_kind           in    2       ``mg_*`` only: ``in_kind`` of the lane
==================  ====  ======  ==============================================================

A source asks for its next record only after the last word of the one
before. The dispatcher reserves 1 + ceil(length / 16) reassembly words, plus
one for the tag of an unwrap, and ceil(length / 16) + 2 wrap ring words or
ceil(length / 16) + 1 unwrap ring words, and takes the least-loaded lane (most
free reassembly words, lowest index on a tie) among those that are ready for
a job, have the room and have no record still arriving. The two sources take
turns when both wait. A request gives way to the other source only while no
lane has room for it in the hold ring of its own direction, which the other
source never uses, so received records waiting for unwrap ring space never
hold up wraps, and the reverse. A request that is short only of reassembly
words or of a free lane keeps its place, because a wrap needs one reassembly
word fewer than an unwrap of the same length and would otherwise always fit
first. Once its hold ring has room, a record is therefore passed by at most
one record of the other source, and it waits no longer than the lanes take
to consume the words of the records already granted.

A receive record's job goes to its lane at the grant, and its words follow.
A wrap is granted on its length alone, since ``u_mg`` checks it only at the
end of its frame (see below). Its words are a held header word, the
plaintext, and then a patch word or a drop word. The dispatcher takes the
wrap's fields (``job_id`` and ``job_seq`` from the check among them) with the
patch word and sends the job to the lane after it. A drop word gives the
wrap's reservation back. ``u_mg`` holds its fields until the patch word is
taken.

Wrap frames with a misplaced tlast
----------------------------------

A wrap request must take no sequence number and send no record when its
``tlast`` comes early or late, and this is only known at the end of the
frame. We don't buffer the frame in ``u_mg``, since a 992-byte wrap is 62
beats. Its words go to the lane's reassembly ring as the beats come, which
has room for the whole record, and ``u_mg`` asks the control unit for the
check only once ``tlast`` has come on the beat that the length gives. The
header word, which carries the number, is written first as a held word and
patched in place after the check. A frame whose ``tlast`` is misplaced, or a
request that the check refuses, ends with a drop word instead, which takes
the lane's write pointer back, and the dispatcher returns the reservation.
A request over the length limit needs no lane; it is refused (status 3) once
its frame has ended on the right beat, and discarded with DESCRIPTOR
otherwise.

The beats stream at one a cycle as before, and the lane takes the job a few
cycles after the frame ends, when the check is done. The lane's job only
waits for the frame where it has nothing else queued, since a lane holds one
job in its key shadow while it runs the one before: a 992-byte record runs
for 697 cycles against the 63 of its frame.

A message that ``u_rx`` drops after dispatch is completed with zero words up
to the length that its lane expects, and its entry is aborted through
``rx_abort`` before the first zero word, so control knows of the drop before
the lane can report the record done, and the verdict is discard whatever the
tag. The tag word goes to the lane only when it is the last word of the EOM
packet and the length matches. A message longer than its header says gets a
zero word in place of its tag, so its real tag never reaches the lane.

``u_mg`` passes a refused wrap request to ``u_mg_out`` as ``refuse_valid`` and
``refuse_ready`` with the request's session, flags, length, EIDs and the
status (``refuse_*``), held until taken. ``u_mg_out`` sends whole frames and
lets its three sources (refusals, configuration responses, unwrapped
records) take turns.

Resets
------

``rst_core_n`` has three synchronizers on ``clk_core``. ``u_core_reset``
resets the units, and ``u_west_reset`` and ``u_east_reset`` drive only the
handshake gates of their edge's streams (and ``mg_irq``). These two are
placed by their pins, so the gating net is a few gates long and doesn't hang
on the core reset tree, which reaches every flop.

The output of ``u_core_reset`` (``rst_core``) feeds one plain flop per unit in
the top, and that flop is the unit's ``rst``:

==============  ===========================
flop            unit
==============  ===========================
rst_rx          u_rx
rst_mg          u_mg
rst_dispatch    u_dispatch
rst_lane[i]     u_lane[i]
rst_control     u_control
rst_tx          u_tx
rst_mg_out      u_mg_out
==============  ===========================

So the synchronizer drives about ten loads, and each unit's reset net, which
reaches a few thousand flops and the clock-gate enables, starts a full cycle
from its own flop and can be buffered across the unit. All units leave reset
on the same edge, one cycle after ``rst_core`` falls. On assertion the units
see the reset one edge late, which only lets them run one more cycle after
the port gates have closed. The test controller (``u_test``) takes the core
synchronizer's reset before the test bypass, so a reset pulse in test mode
neither closes the scan enable nor ends the hold of the core after test. The interrupt is gated by ``u_east_reset``
in the top, since the control unit's own reset comes an edge late.

Control flops (valid bits, state machines, counters, pointers) take the
unit's reset. Wide data registers that are always written before a valid bit
lets them be read (the engines' state and sums, key and job fields, ring and
FIFO words, the context pipeline's sequence number and read data) take none,
which keeps them off the reset nets. The exceptions are the context
pipeline's salt, state and write data registers, whose reset value is what
the sweep writes to the macros, and the pass-through stages, whose outputs
must read 0 after ``rst_dp_n``. ``key_clear`` still empties every register
that holds key material.

The port gates open one edge before the units leave reset, because the
units' reset passes one more flop. The pin rises asynchronously, so the
synchronizers can also resolve on edges one cycle apart, which moves that by a
cycle either way. That never moves a beat. The slice flops behind the gates are 0
while the core reset is active, and afterwards the input slices keep
``tready`` low while ``busy`` (the 256-cycle sweep), and the output slices
have nothing to send before the first input beat. A gate that opens a cycle
before the units leave reset therefore passes a 0, and one that opens a cycle
late holds back nothing. On assertion the port gates act at once.
