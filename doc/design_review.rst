Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second review of the
plan added cases R2-1 to R2-6. Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. The
runs named are those of the third whole sign-off and the own checks on the
same layout.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Transmit counters on single-port macros: wrap frames of one session a
       few beats apart read the counter before the previous write, so two
       messages get the same number and the same nonce under one key.
     - critical
     - One read-check-write pipeline for all context macros, reads on even
       cycles and writes three cycles later on odd cycles, with forwarding
       from the write stage into the read-data register and the check stage.
     - Murphi pipeline model; bench run ``samesession`` (back-to-back
       minimum wraps of one session and of alternating sessions, no number
       repeats).
   * - DR-2
     - The window read at the header lets a duplicate through while the first
       copy commits; a forged record ahead of a genuine one shuts it out; a
       message dropped mid-way never frees its entry.
     - high
     - Window decided at commit after the tag passes; a record dropped before
       its tag ends as a failed record and frees its space and entry.
     - Murphi message model; bench runs ``replay`` (duplicates 0 to 6 cycles
       apart, forged ahead of genuine) and ``framing`` (100 broken messages,
       then traffic).
   * - DR-3
     - A queued record of generation 0 runs under a generation-2 key loaded
       into the same slot after a retire.
     - high
     - In-flight (key-in-use) table from header check to verdict;
       configuration writes to that session wait.
     - Bench run ``keyupdate``.
   * - DR-4
     - State word without write mask: a configuration write and a commit of
       one session interleave and one update is lost.
     - medium
     - All writers pass through the one pipeline, so writes to a word are
       ordered.
     - Murphi pipeline model; bench run ``config`` (retire in the cycles of a
       commit).
   * - DR-5
     - In-order release across lanes stalls short records behind a long one;
       with ``tr_out_tready`` low, wrapped records fill the hold buffer and
       unwrapping stops.
     - high
     - Separate wrap and unwrap rings, space reserved at dispatch, per-session
       order only, separate in-flight limits per direction (R2-5).
     - Bench runs ``workload`` (``block_cycles``) and ``backpressure``
       (``tr_out_tready`` low for 5,000 cycles).
   * - DR-6
     - Scan shift during traffic reads out keys and ChaCha20 state.
     - high
     - Key-holding registers, key and salt read data included, held clear
       from the synchronized rise of ``test_mode`` until it falls, and the
       internal scan enable opened a cycle after the clear (T-1).
     - ``make scan-sim`` (secure test entry), which first found S-2.
   * - DR-7
     - ``tready`` from a flop with synchronous reset still reads 1 at the
       first edge of a reset, so a beat is taken while the logic is cleared.
     - medium
     - ``tready`` and ``tvalid`` gated after their flops with the
       asynchronously asserted reset; reset ORed into clock-gate enables.
     - Bench run ``resets`` with an assertion that no handshake completes in
       reset; gate-level runs from random starts (sign-off gate simulation).
   * - DR-8
     - Macro columns along the north and south edges need about 814 um of
       edge against 380 to 460 um available; utilization was undefined.
     - high
     - Columns about 210 um tall, mirrored in pairs, ordered by data flow;
       utilization defined over the core left free by macros, halos and
       channels; the sign-off figure reported beside it.
     - First floorplan run and the floorplan check in CI.
   * - DR-9
     - Checkerboard bumps with one feed point each give about 6% drop
       against 3%.
     - high
     - Each rail on its own 50 um bump grid offset by 25 um, pad footprints
       as feed points, wide M8 and M9 straps under every bump row.
     - Grid-only drop estimate at the first floorplan; sign-off ``ir``
       (1.92% and 1.35% in the third whole run).
   * - DR-10
     - A Poly1305 cycle with array, fold and carry-propagate add is about
       880 ps, and four arrays in SLVT break the 35% cap.
     - high
     - Seven cycles a block, each step in its own cycle, LVT and RVT only.
     - Placed timing at SS in the trial netlist run; sign-off ``slack``;
       SLVT share in ``make target-check`` (11.6% of the routed cells).
   * - DR-11
     - With block 0 left out of the count, 1,024-byte records give 43.6
       cycles a payload block against 41.0.
     - medium
     - ``block_cycles`` counts every block, block 0 included, from the record
       lengths seen at the ports.
     - Bench run ``workload`` printing ``FIGURE block_cycles``.
   * - DR-12
     - The cell ceiling of 160,000 passes a 150,000-cell synthesis, and hold
       repair at the macro inputs was missing from the estimate.
     - medium
     - No change to the ceiling; the lane count sets the size near 80,000,
       and 3,000 cells are budgeted for macro input hold.
     - Cell count at the first synthesis; sign-off ``size`` and ``slack``
       (hold +7.5 ps at FF, 285 hold cells at the macro inputs).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A received record whose key was already loaded commits after its
       session was closed and reopened, or after its key was retired, and
       moves the new session's window far ahead.
     - high
     - A receive entry stays in the in-flight table until its verdict, and
       configuration writes to the session's key, salt, state or window wait
       for it.
     - Murphi message model; bench run ``keyupdate`` (reopen a session while
       a long record of it is in a lane).
   * - R2-2
     - Short records on other lanes overtake a long one without limit, so the
       long one falls out of the window (or, under the first ECO, an old-key
       record is lost in an ordinary key update).
     - high
     - Records of one session and direction are committed or released in
       arrival order.
     - Bench run ``ordering``.
   * - R2-3
     - An unfinished transport message blocks its lane, and a reply queued
       behind it never leaves.
     - high
     - An open message is dropped once more than TIMEOUT cycles with
       ``tr_in_tready`` high pass at the port after its last packet, and no
       record is dispatched to a lane whose newest record is still arriving.
     - Bench run ``ordering`` (first packet only, then wraps, and a message
       paused while the packet ahead waits for a lane).
   * - R2-4
     - Steady received traffic keeps the in-flight table naming a slot, so a
       retire waits for ever and blocks ``mg_in``.
     - medium
     - While a configuration write waits, new header checks and wrap requests
       of that session and direction are held.
     - Bench run ``config``; Murphi message model (deadlock).
   * - R2-5
     - One shared limit of 32 records lets finished wraps behind a stalled
       ``tr_out`` hold every place, so unwrapping stops.
     - high
     - Each direction has its own limit of 16.
     - Bench run ``backpressure`` (16 small wraps behind a stalled
       ``tr_out`` while received records flow).
   * - R2-6
     - A 1,024-byte wrap takes 66 of the 128-word wrap ring, so the next one
       can't be dispatched while the first runs, and the lane idles.
     - medium
     - The largest payload is 992 bytes, so a wrapped record is 64 words and
       two fit in the ring.
     - Bench run ``workload`` with 992-byte wraps.

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - Nothing ordered a dropped record's abort against its lane's done: a
       message too long at EOM had already sent its real tag word to the
       lane, the tag matched and the commit came before the abort, so the
       plaintext of a dropped message was released.
     - high
     - The receive side passes the tag word only when it is exactly the last
       word of the EOM packet, and raises the abort before any filler word.
       A dropped record's verdict is discard whatever its tag.
     - Murphi message model; unit tests of the receive path and the control
       unit (aborted record with a matching tag, then its genuine copy).
   * - M-2
     - A received record waiting for reassembly words gave way to wraps of
       the same length for ever, since a wrap needs one word fewer; the
       message then waited for over 16,000 cycles (found by a bench probe).
     - medium
     - A request gives way only while no lane's hold ring of its own
       direction has room, and otherwise keeps its place.
     - Dispatcher unit test with equal lengths; bench run ``workload`` at the
       reset value of TIMEOUT.

Found by the gate-level scan simulation
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The test controller's flop was swapped for a scan flop and stitched
       into core chain 23. It opens the scan enable of every core flop, so
       the first shift moved unknown or zero into it and the core chains
       stopped shifting.
     - high
     - The scan swap leaves the test controller out, as it does the reset
       synchronizers.
     - ``make scan-sim`` (flush of every chain).
   * - S-2
     - After keys were loaded and a record was in flight, raising
       ``test_mode`` and shifting out every chain showed key words 4 to 7 of
       the last key write in the configuration data register of ``mg_in``,
       and the 96-bit salt of the wrap in flight in the context pipeline's
       salt register (DR-6).
     - high
     - The test-entry clear also empties those two registers.
     - ``make scan-sim`` (secure test entry).
   * - S-3
     - With the held clear of T-1, the first shift comes on the fifth edge
       after ``test_mode`` rises. The ChaCha20 core's held nonce copies the
       lane's nonce on every clear edge, and on the edge that clears the
       lane's nonce it took the last one, so both lanes shifted out salt
       words 0 and 2 and the salt of word 1 XORed with the sequence number.
       The old one-cycle clear hid this because two functional edges ran
       before the first shift.
     - high
     - The clear empties the held nonce, as it does the held key.
     - ``make scan-sim`` (secure test entry, and ``scan_en`` raised with
       ``test_mode``).

Found by a read-through after RTL freeze
----------------------------------------

The RTL was changed after freeze for these two rows. The rest of the design
was rebuilt at the same outline, and both ECO scripts were replayed on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T-1
     - The key clear was ``test_mode`` and not ``test_seen``, a one-cycle
       pulse from an unsynchronized pin, and no mode timed it because both
       hold ``test_mode`` by case analysis. A tester raises ``test_mode``
       50 ps before a ``clk_core`` edge. The clear reaches the nearest key
       registers but not the far end of its tree (lane key and shadow
       registers, ChaCha20 state, Poly1305 r and s, the ``mg_in``
       configuration data), ``test_seen`` takes 1, the clear falls, and the
       scan enable opens one cycle later, so the first shift carries key
       words out. ``test_seen`` could also go metastable. A zero-delay gate
       simulation can't show either.
     - high
     - ``test_mode`` passes a two-flop synchronizer. The clear is a level
       from one flop per unit, held for as long as test mode lasts, so it is
       a register path timed in both modes. The core scan enable opens one
       cycle after the clear is in force. The untimed ``test_mode`` masks on
       the key reads are gone.
     - ``make scan-sim`` (secure entry, and ``scan_en`` raised with
       ``test_mode``), sign-off timing of the clear's paths on the routed
       layout.
   * - T-2
     - Keys stay in the key macros through test mode. Keys are loaded, test
       mode is entered, a chosen state is shifted into the context pipeline
       and a lane (a repeated sequence number, or a lane part way through a
       record), and ``test_mode`` falls without a reset. The engine runs
       that state under the real key, which can reuse a nonce or release
       unverified data.
     - high
     - A hold flop, set by the synchronized ``test_mode`` and cleared only by
       a core reset with ``test_mode`` low, keeps the core in reset after
       test mode. Each reset synchronizer registers it and is already
       holding when ``test_mode`` falls, so the streams close at once. The
       reset's zeroize then empties every key slot.
     - Bench run ``testmode`` (exit without a reset, then with one),
       ``make scan-sim`` (exit after shift).

ECO 3 review
------------

The plan of ECO 3 was reviewed before its RTL (DR-14 to DR-16). Once the
patched documents and the layout plan stood, they were read again apart
from their writing, with concrete cases worked through them against the
requirements, and that read found the three faults R3-1 to R3-3. The cases
that passed are listed in the run record *ECO 3*.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - A captured generation 0 record is resent after generation 1 retired
       generation 0, while slot 0 is still valid. Its tag passes, ECO 1's
       retired term is 1 and its window bit is set, so it is both a retired
       reject and a duplicate. The window's decision lies in the cone of
       ``check_ok``, ECO 1's tightest endpoint, where a tap costs slack that
       metal can't pay back.
     - high
     - The retired term wins: such a record sets RETIRED and not REPLAY. The
       flags take the retired term from the state register and ``op_b``,
       which hold still from the check to the verdict, and never the window.
     - Model and unit cases of the retired duplicate, a window reject under
       a live key and both in one burst; bench runs ``replay`` and
       ``testmode``; ECO 3 equivalence.
   * - DR-15
     - The spare islands stand where the names matched at placement, not at
       the points that ECO 3 joins, and a spare x1 cell reaches the 320 ps
       slew limit at about 110 to 140 um of wire. ECO 2's joins took 39
       repair cells, which a metal-only change can't add.
     - medium
     - Every connection was measured and timed on ECO 2's final layout
       before the script was written. The longest join is about 70 um, so
       no spare buffer was needed. Each wired net's driver, loads, slew and
       slack at SS and FF are written by the layout script.
     - ``build/eco3/pnr/reports/eco_connections.rpt`` and the run record
       *ECO 3*; sign-off ``electrical`` and ``slack`` on ``smse_eco3``.
   * - DR-16
     - Under ``base_layers`` sign-off counts no rewired cell as added or
       moved, so nothing would measure the bound of 400 cells.
     - medium
     - The disturbance check counts the cells whose pin-to-net map changed
       against ECO 2 and fails a metal-only change that adds, removes,
       resizes or moves any cell, fill included.
     - ``make eco-disturbance`` on ECO 3 and its two bad cases (one cell
       moved, 981 cells rewired), ``make eco-disturbance-bad-metal``.
   * - R3-1
     - The layout plan took the bit 8 select's first input for session bit
       0. It is true for IRQ_STATUS, so the plan's bit 9 read back mask[9]
       from IRQ_STATUS and flags[9] from IRQ_MASK. Reset, write IRQ_MASK
       with 0x200 and read both registers: status bit 9 reads 1, mask bit 9
       reads 0.
     - high
     - The script takes the select term that sits beside flags[8] in ECO 2's
       AO22 for IRQ_STATUS, and stops if flags[8] is not on that input.
     - ECO 3 equivalence; unit and bench read-back with RETIRED and mask
       bit 9 different.
   * - R3-2
     - The RTL adds ``flags[9]`` and ``mask[9]``, while the spare flops keep
       their names, and ECO 1 and ECO 2 paired new flops with the RTL by
       name.
     - medium
     - The spares keep their names, as a metal-only change must, and both
       equivalence checks pair registers by function (free registers). The
       ECO document says so for ECO 3.
     - ``make eco3-equiv``; sign-off ``equiv`` and ``rtl`` on
       ``smse_eco3``.
   * - R3-3
     - ``rsp_data[9]`` kept 104.5 ps of setup at SS on ECO 2, through its
       read data. The plan's OR2 at the flop's data pin sends that data
       about 45 um to the commit island and back.
     - medium
     - Confirmed: the first layout missed setup at SS by 49.3 ps after
       extraction. The read data's complement runs from the read decode to
       the flop past the commit island, so the bit joins it there by an
       AND2, on the way.
     - The layout script's path report (+48.5 ps at SS after extraction);
       sign-off ``slack`` on ``smse_eco3``.

Speed grade review
------------------

The plan of the 1.2 GHz grade was reviewed before its layout (DR-17 to
DR-21), and release 1.2 was read again for what the grade would reuse
(R4-1). The figures are those of the grade's run record *Speed grade
smse_1200*.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-17
     - ``mg_out_tready`` to the management output register is +19.6 ps at
       909 ps, and with the 365 ps outside delay fixed its inside budget
       falls from 517 to 441 ps, so about -56 ps at 833 ps. The register
       already sits at the east pins. ``rst_core_n`` to ``tr_out_tvalid``
       would be about -45 ps.
     - high
     - ECO 3's routed layout was timed at 833 ps before any layout work:
       -43.6 and -48.5 ps. Cell by cell, nothing but the load term and its
       145-bit fan-out lies on the ``tready`` pin, so no RTL change was
       made for it; the fresh layout buffers the fan-out and the reset
       wire. The reset path keeps its bound of one ``clk_core`` period,
       with its reason in the grade's constraints.
     - The report in the run record; sign-off ``slack`` on ``smse_1200``
       (+32.5 ps and +35.9 ps on these two paths).
   * - DR-18
     - The half-round budget assumed 95 ps clock to output and 20 ps setup;
       the placed SDFHx1 gives 63 and 30 ps, so the room at 833 ps is
       712 ps against 752 ps used. The half round and the context check
       are loops with no spare cycle.
     - high
     - Budgets taken from the placed cells. Neither loop's RTL changed;
       SLVT is kept for them and for the port paths.
     - Placed timing at SS by class in the run record (half round
       +43.8 ps, context check +68.9 ps on ideal clocks); sign-off
       ``slack`` (+22.1 ps and +41.2 ps).
   * - DR-19
     - SLVT on Poly1305 and ChaCha20 together would exceed the budget of
       35%, and Poly1305's fallback stage changes the unit testbench's
       ``BLOCK_CYCLES``, which make did not run.
     - medium
     - Every repair holds Poly1305 off SLVT. In LVT and RVT its eight-level
       carry-save array missed by 16 ps after routing in three layouts, so
       the grade's patch multiplies in six 22-bit slices (8 cycles a block,
       512 of 697 cycles for the largest record) and copies the step
       registers that select the final add's operands. The unit
       testbench's ``BLOCK_CYCLES`` is 8 in the same patch, and
       ``make grade-unit`` runs every unit testbench on the grade's RTL.
     - ``make grade-vt-check`` (no SLVT cell in Poly1305) and its bad case;
       the SLVT share in ``make grade-target-check``; ``make grade-unit``
       in make and CI; bench ``block_cycles`` 41.0.
   * - DR-20
     - ECO 2's function synthesized to 100,189 cells at 909 ps, and a
       tighter clock could add 8 to 24%, over the machine's fit of
       110,000.
     - medium
     - The base's recipe, and ``make grade-cells``, which fails over
       110,000 (seen to fail with a fit of 90,000).
     - The first synthesis, 98,576 cells, and 89,862 with the grade's
       patch; sign-off ``size``.
   * - DR-21
     - Five sign-offs side by side do not fit in memory, and four levels
       took 3 h 57 min.
     - low
     - Sign-offs one at a time; the release starts at the beginning of a
       session.
     - The release 1.3 run record, with each level's start and end.
   * - R4-1
     - ECO 3's layout script typed the two island centres that it searches
       spares from, (141, 117) and (116, 158) um.
     - low
     - The script takes them from the islands' own spare cells: the
       configuration island's box centre, and the corner of the commit
       island's box that faces ``rsp_data[9]``'s read multiplexer, which is
       where the commit spares' bit joins the read data.
     - ECO 3 rebuilt from the base: its final DEF keeps its SHA-256
       (0de5d181), as do ECO 1's and ECO 2's.
