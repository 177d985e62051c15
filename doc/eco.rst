Functional ECOs
===============

Two functional changes ship as revisions of the frozen design. The base RTL,
testbench and scripts stay as they are, so make still rebuilds the base
database. Each change is a patch in ``eco/`` that make applies to a copy of
the tree, with its own checks, its own synthesis and its own sign-off
configuration, and a script on the routed database that lands the changed
logic. ECO 2 is applied on top of ECO 1, on the routed database of ECO 1.

Both changes sit in the control unit, where the design left room for them:
spare bits in the context state word, spare-cell islands beside the commit
and configuration logic, and an interrupt that is an OR of masked sticky
flags. Neither adds a port.

ECO 1: old key records
----------------------

Once a record under a new key passes its tag check, records of the session
under the old key are rejected, even inside the replay window. The base
accepts them until firmware retires the old slot.

With two generations and repeated key updates (0, 1, 0, ...), "new" and "old"
need a state of their own. Each session keeps it in two bits of its state
word, which is an SRAM word that the commit already reads and writes back:

=====  ===========================  ======  ===================================================
bit    name                         access  meaning
=====  ===========================  ======  ===================================================
4      current receive generation   RO      the generation of the last accepted record that
                                            changed it, 0 after reset
5      other generation retired     RO      records of the generation that is not current are
                                            rejected at commit, 0 after reset
=====  ===========================  ======  ===================================================

The rules, as the patched interface document gives them in its section Key
generations:

* An accepted record (tag passed, window accepted) of the generation that is
  not current makes its generation current and sets bit 5.
* While bit 5 is set, a record of the generation that is not current is
  rejected at commit like a replay: it counts in REPLAY_REJECTS, its
  plaintext never leaves, and the window is unchanged. It still passes the
  header check while its slot is valid, so it takes a lane as before.
* A receive key write for the generation that is not current clears bit 5,
  and so does a state write that turns that generation's receive valid bit
  from 0 to 1.
* A state write keeps bits 5 and 4, whatever its data holds. Bits 63 to 6 are
  still stored as written.

A key update from generation 0 to 1 and back runs like this. Firmware loads
generation 1 and marks it valid, and both keys pass. The first generation 1
record that is accepted sets current = 1 and retires generation 0, so later
generation 0 records are rejected at commit until firmware retires slot 0.
Writing the next generation 0 key clears the retire bit, both keys pass
again, and the first generation 0 record accepted after that retires
generation 1.

We made these decisions where the requirement leaves room:

==========================================  ===================================================
case                                        decision and reason
==========================================  ===================================================
which record retires the old key            only one that is accepted, so a forged record, a
                                            replay or a dropped message never shuts a key out
what lifts the retire                       a receive key write of the other generation, or
                                            its valid bit turned on; rewriting the key in
                                            place without a retire then never leaves the new
                                            key rejected
other key, salt and state writes            lift nothing: a key of the current generation, a
                                            transmit key, a salt, or a valid bit already 1
generation bits in a state write            ignored, so a read-modify-write by firmware can
                                            never undo a commit that came in between
first record after reset                    the sweep leaves current = 0 and no retire, so a
                                            session whose first accepted record is of
                                            generation 1 retires generation 0 at once
records of both generations in flight       committed in arrival order; old generation records
                                            behind the first accepted new one are rejected,
                                            those ahead of it were decided as before
key or state write racing a commit          the write waits for the session's receive records,
                                            as in the base, so it sees their commits
where the check sits                        at commit only, in the read-check-write of the
                                            state word; the header check is unchanged
==========================================  ===================================================

In the RTL, each of the 16 receive in-flight entries keeps its record's key
generation beside its sequence number. These 16 flops are the only new
state. The commit reads the generation at g+2 of the context pipeline into the
generation field of its operation, which commits did not use before, so no
pipeline register is added. The check stage rejects a record of a retired
generation, and the write data of the state word carries the new bits 4 and
5. A state write and a receive key write now read the state word and write it
back, through the forward that the state word already had, so records of one
session two or four cycles apart still see each other's effect. The context
pipeline model checks this with the commit, the key write and the state write
changing those bits.

ECO 2: replay flag
------------------

A sticky flag and its mask bit for replay rejects, read by configuration
packet and raising the existing ``mg_irq``:

===========  ===  ======  ========  ============================================================
register     bit  access  reset     meaning
===========  ===  ======  ========  ============================================================
IRQ_STATUS   8    W1C     0         REPLAY: a record that passed its tag was rejected at commit,
                                    by the window or, with ECO 1, as an old key record
IRQ_MASK     8    RW      0         1 lets REPLAY raise ``mg_irq``
===========  ===  ======  ========  ============================================================

REPLAY is set in the cycle that REPLAY_REJECTS counts, so the two always agree.
Writes to IRQ_STATUS and IRQ_MASK take bits 8 to 0 (bits 7 to 0 in the base),
and reads return bits 8 to 0. As for every flag, a REPLAY set in the cycle of
its clear stays set, and ``mg_irq`` follows one cycle after the flag or the
mask. In the RTL this is two flops, ``flags[8]`` and ``mask[8]`` of the
global registers, and one more input to the interrupt's OR.

Cells
-----

Each ECO was synthesized with the project's recipe and compared with the
design below it (``make eco1-cells`` and ``make eco2-cells``):

=============================  ========  ========  ========
figure                         base      ECO 1     ECO 2
=============================  ========  ========  ========
cells, macros aside            98,922    98,449    98,524
flip-flops                     21,348    21,364    21,366
flip-flops added                         16        2
=============================  ========  ========  ========

The flop counts are exact: the added registers are
``u_control.u_rx_inflight.gen_sequence.generation_store[15:0]`` for ECO 1
and ``u_control.u_registers.flags[8]`` and ``mask[8]`` for ECO 2, and no base
register is lost or renamed. The cell totals are not a measure of the change,
because timing-driven mapping of a design that meets its clock by a few
picoseconds lands differently after any edit: ECO 1 reads 473 cells fewer. A
synthesis of the control unit alone with a 5 ns clock, which keeps the mapping
steadier, gave 33 cells more for ECO 1 and 41 more for ECO 2, and most of those
are remapping too.

The estimate for the layout therefore counts the changed logic from the RTL:

=====  ===========================================================  =========
ECO    logic                                                        cells
=====  ===========================================================  =========
1      16 generation flops and their load muxes                     32
1      16-to-1 read of the generation into the commit               15
1      generation field select, retired check, state bits 4 and 5,  25
       reopen test, read and write enables of the state word
2      two flops, set and clear of REPLAY, mask load, read          10
       multiplexer bit, interrupt OR
=====  ===========================================================  =========

That is about 72 cells for ECO 1 and 10 for ECO 2, against the 400 cells that
each ECO may add or move. Hold buffers and the repair after the change come
on top. The spare islands hold four flops each, so ECO 1 needs 12 new flops
beyond the commit island's spares, each joining an existing leaf of
``clk_core`` and a core scan chain.

Building and checking
---------------------

``eco/eco.mk`` holds the targets. Each copy is made afresh, and a hunk that
does not apply exactly (fuzz 0) stops the build.

=====================  ===================================================================
target                 what it does
=====================  ===================================================================
``eco1-src``           copies the tree to ``build/eco1/src``, applies ``eco/eco1.patch``
                       (``eco2-src``: both patches) and writes ``build/eco1/design.json``,
                       which names the copy's files from the project's root
``eco1-model-test``    the reference model tests of the copy
``eco1-unit``          the control unit testbench of the copy, in both simulators
``eco1-bench``         sign-off's design, bench, mutants and coverage checks with
                       ``signoff/smse_eco1.toml``, into ``build/signoff/eco1-bench``
``eco1-synth``         synthesis of the copy into ``build/eco1/synth``
``eco1-cells``         the table above and the registers added or removed
``eco1-model``         the Murphi models of the copy, outside CI like ``make model``
``eco1``, ``eco``      all of these but the Murphi models, for one ECO or both
=====================  ===================================================================

``signoff/smse_eco1.toml`` and ``signoff/smse_eco2.toml`` include the locked
limits and the bump file, keep the base's modes, port budgets, crossings and
macro models, and add their own targets: the throughput goal of the limits
and at most 400 cells added or moved. Their ``[frozen]`` table compares the
ECO's final layout with the one below it (the base's routed database for ECO
1, ECO 1's for ECO 2) and keeps placement, the clock tree, pins, pin order and
outline, which holds the macros and the pass-through flops where they are.
The new flops are excepted, and for ECO 1 the gates that its script
removes (six on the base of the frozen RTL). The layout files that they name under ``build/eco1/pnr`` and
``build/eco2/pnr`` are written by the ECO scripts (see Layout).

These were run on the patched copies:

========================================  ==================  ==================
check                                     ECO 1               ECO 2
========================================  ==================  ==================
reference model tests                     49 passed           51 passed
control unit testbench, both simulators   pass                pass
data plane unit testbenches, smoke test   pass                pass
sign-off bench, 12 runs                   pass                pass
``block_cycles``                          41                  41
mutants, all modules                      29 of 30            29 of 30
mutants, control logic                    17 of 20            17 of 20
coverage, lines and branches              99.8 %, 98.4 %      99.8 %, 98.4 %
context pipeline model                    no error            not changed
========================================  ==================  ==================

The new tests were seen to fail on the design below each ECO: the ECO 1
testbench fails its keyupdate run on the base RTL, and the ECO 2 testbench
fails its replay run on the ECO 1 RTL. Five of ECO 1's six new reference model
tests and its changed read-back test fail on the base model (the sixth checks
that a forged or replayed record retires nothing, which the base never does),
and ten of ECO 2's new and changed cases fail on the ECO 1 model. Four faulty
copies of the ECO 1 RTL each failed the keyupdate run: a receive key write
that lifts nothing, a state write that takes bits 5 and 4 from its data, a
valid bit that lifts the retire whenever it is written as 1, and a commit that
changes the generation on a window reject. The pipeline model's new variant,
a state write that does not read, fails as it must, and a patch with one
changed context line stops ``eco1-src``.

Every new branch of the ECO RTL is covered.

Layout
------

No tool computes a functional patch, so each ECO's netlist change is written
by hand in ``eco/eco1.tcl`` and ``eco/eco2.tcl``, on anchors that keep their
names through synthesis and layout: register outputs, the D pins of changed
registers, and macro pins. The old function at a changed D pin or macro pin is
kept and the new term is added there, rather than copying cones. Each new flop
takes the name that synthesis of the patched RTL gives it (the script stops
otherwise, since equivalence pairs registers by name), is a scan flop on the
clock leaf and scan enable of its neighbour, and enters that neighbour's chain
just ahead of it.

``eco/layout.tcl`` then removes the fillers, places the new cells beside the
cells they serve with every base cell locked, lets repair size and buffer only
the ECO's own cells and touched nets, reroutes the touched nets incrementally,
and fills again. ECO 1 starts from the base's routed database and ECO 2 from
ECO 1's.

A closure step then runs on each ECO's final database, as on the base:
cells on paths that miss setup change to a faster threshold of the same
footprint, so no wire moves. The base's closure also takes SLVT cells with
wide slack back to LVT, but an ECO's closure does not, since every swap would
count against its bound.

================================  ======================  ======================
figure                            ECO 1 (against base)    ECO 2 (against ECO 1)
================================  ======================  ======================
cells added                       275 (66 of them by      81 (39 of them by
                                  repair)                 repair)
cells removed                     6, left without a load  0
cells resized                     0                       0
cells moved                       0                       0
new flops                         16, on chains 15 and    2, on chain 17
                                  16
nets rerouted                     396                     79
setup at SS, flow timing          +9.4 ps (base +15.2)    +9.3 ps
hold at FF, flow timing           +4.2 ps, unchanged      +4.2 ps, unchanged
die and macros                    unchanged               unchanged
================================  ======================  ======================

These are the layouts of release 1.1, on the base whose scan chains are
stitched by clock leaf (run record *Scan chains by clock leaf*). On the
layouts of release 1.0, ECO 1 added 256 cells and resized 3, and ECO 2 added
77 (35 of them by repair). The first ECO runs, on the layout of c76dfaa,
added 254 and 38 cells.

``eco/pnr.mk`` holds the targets: ``eco1-pnr`` and ``eco2-pnr`` build the
patched copies, their synthesis and the ECO layouts with their GDS,
``eco1-equiv`` and ``eco2-equiv`` prove the routed netlists equal to the
patched RTL, ``eco1-scan-sim`` and ``eco2-scan-sim`` run the gate-level scan
simulation on them, and ``eco-disturbance`` counts the cells added, removed,
resized and moved against the layout below and fails over 400. Both
equivalence proofs and both scan simulations passed, and the disturbance check
fails, as it must, on a copy with a macro shifted. The whole sign-off of each
revision is recorded in ``runs/``.
