Release 1.3
===========

Release 1.3 carries the mend of the receive timeout into all five levels:
the base ``smse``, the ECO revisions ``smse_eco1``, ``smse_eco2`` and
``smse_eco3``, and the speed grade ``smse_1200``. The levels were laid out
from a clean clone of commit 7c2a825, with ``build/`` a new, empty folder,
at ``THREADS=8``, and every own check of ``make signoff`` and the views of
all five revisions passed on those layouts. The whole sign-offs under the
release bars (``SIGNOFF_FLAGS=--release``, ``SIGNOFF_JOBS=12``) then ran one
at a time on the same layouts, in two sessions.

=========  ========================  ==========================================================
level      layout                    sign-off under the release bars
=========  ========================  ==========================================================
base       7c2a825, own checks pass  SIGNOFF PASS, 29 passed (commit bcfce28, 08:09 to 09:16)
ECO 1      7c2a825, own checks pass  SIGNOFF PASS, 30 passed (commit 5f39ec5, 16:39 to 17:26)
ECO 2      7c2a825, own checks pass  SIGNOFF PASS, 30 passed (commit 5f39ec5, 17:34 to 18:26)
ECO 3      6a30450, own checks pass  SIGNOFF PASS, 30 passed (commit 9f765f0, 09:31 to 10:28)
grade      7c2a825, own checks pass  SIGNOFF PASS, 29 passed (commit 416777b, 18:34 to 19:26)
=========  ========================  ==========================================================

The run of 7c2a825 started at 05:59 UTC on 2026-12-28. The base's flow
ended at 06:05, and a second make built ECO 1 (06:09), ECO 2 (06:15), ECO 3
(06:26, see below) and the grade (06:28), then ran the own checks and the
views from 06:28 to 06:40 (21 passed, 0 failed), while the base was in
sign-off from 06:05 to 07:02.

The timeout and the layout
--------------------------

The gap that TIMEOUT bounds was timed inside the packet stage, which counted
only while it sat idle at a packet boundary. While the record ahead waited
for a lane, the stage held the next message's first packet, although the
input slice had already taken all of it from ``tr_in``, so the count started
some 250 cycles late and a message paused for 500 cycles at TIMEOUT 300 was
delivered. The receive unit now counts the gap at the port, in the cycles
with ``tr_in_tready`` high after a packet's last beat, and each first beat
carries a late bit through the input slice. The packet stage drops the open
message in order, before it judges a late first beat, or when the gap has
passed TIMEOUT with nothing on its way. The change adds 22 flops (the 17-bit
count, the packet boundary, the bit that keeps a passed gap, and the late
bit in the slice's two entries and the beat register) and removes the
stage's 16-bit idle count.

We laid the levels out again rather than change each routed database by
ECO. The receive unit is the same in all five levels, so an ECO would have
been five hand-built gate netlists of the count, its comparator and the new
hold and drop terms, about 20 flops and 150 to 200 cells each, each flop put
on a clock leaf and a scan chain and each netlist proved against the
changed RTL. ECO 3 is a metal change of ECO 2, and its spare islands stand
at the control unit, far from the receive unit at the west edge, so the mend
would not have fitted in metal there. The builds of the earlier releases
were also gone from the machine, so every level had to be built again in any
case, and the release's time is the sign-offs' either way. A new layout
takes the mend through synthesis once, and it is proved by the same
equivalence check as the rest of the netlist. ECO 1, ECO 2 and ECO 3 are
the same scripts on the new base's routed database as before: they find
their cells by register name and by query, and they applied unchanged. Each
ECO level keeps its frozen relation to the level below it, and the grade is
laid out afresh as before. No ECO script or patch became unneeded, so none
was set aside.

Closure on the new layout
-------------------------

The first base layout of the mended RTL stopped in the closure stage. Power
recovery (threshold swaps from SLVT to LVT where a cell's output keeps wide
slack) left one Poly1305 path 0.22 ps under the worst slack before it, and
no swapped cell stood on the path, its nets or its fan-in:

.. code-block:: text

   recovery miss: 9.75 ps at u_lane[1].u_lane.u_poly1305.window_sum[36]$_DFF_P_/D
     from u_lane[1].u_lane.u_poly1305.multiplier[0][21]$_DFF_P_/QN
   Error: closure.tcl, 162 power recovery left setup under 9.97 ps at 1 endpoints after 2 passes

A swapped register changes the load on its clock net, and so the arrival
and slew of the clock at the other registers of that leaf. The launch
register's leaf held swapped registers, and so did the clock of a register
that feeds a side input of the path. The last take-back pass now walks the
clock nets of the endpoint and of every startpoint in its fan-in, and takes
back the swapped registers on them (commit bbd40bd). Recovery then ended at
the worst slack before it.

The layout of the final RTL, with the late bit that stays, came out of
routing at -7.05 ps at SS. The swap repair made two registers faster, one of
them ahead of a short scan link, and mended the hold that this broke with a
buffer. The final stage replays only the list of swaps, so the buffer could
not be placed and the stage stopped on its name. Registers are now held out
of that repair, like the units that stay off SLVT, and the swaps aim at
15 ps in place of 5 ps, so that the base keeps a margin of the size that the
earlier releases signed off with and that the ECOs on it inherit (commit
f4b714a). On the same routed layout:

.. code-block:: text

   worst slack max -7.05
   closure: power recovery down to 15.00 ps, 8150 cells from SLVT to LVT, 194 taken back
   closure: 8293 threshold swaps
   closure: setup 15.02 ps at SS, hold 8.16 ps at FF

ECO 3 on the new ECO 2
----------------------

ECO 3 takes its taps from the gates that synthesis and the earlier ECOs
left around flags[8], check_ok, mg_irq and rsp_data[8], and four of them had
another shape on the new layouts. flags[8], which ECO 2 copies from
flags[0], came out as the inverse of an AO331 in place of an OA331 behind an
inverter. The layout's repair had split two nets with a pair of inverters.
The bit 8 read was ECO 2's AND4 of three decode terms, where release 1.2's
ECO 2 layout had joined it into an AND5 of four. The script stopped at the
first of these:

.. code-block:: text

   Error: eco3.tcl, 139 flags[8] data: expected OA331x1* at eco2_cell_9, found INVx1_ASAP7_75t_R

It now reads both shapes of flags[8] and rewires every pin that takes the
reject's complement, looks past buffers and inverter pairs in its checks,
and builds the decode of three terms with the last NAND2's inputs tied
together. Its first layout then missed setup at SS by 16.6 ps on
``u_mg.byte6[4]`` to ``rsp_data[9]``: the read data now comes from a decode
south of the commit island, and the join in that island took the wire
128 um out of its way. The join now goes to the island whose point nearest
the read multiplexer lengthens the wire least, the configuration island at
67 um, and the layout met setup with +15.02 ps by the flow's timing. Its
netlist proved equivalent to the patched RTL (commit 0157aa7).

The RTL of this run gave flags[8] the OA331 shape again, but the complement
of the IRQ_STATUS write on its B2 came from an OR2 of the complements in
place of a NAND2, so the script stopped once more on the first layout of
ECO 2 in this run. The check takes either gate now (commit 6a30450). The
clone was moved from 7c2a825 to 6a30450 at 06:26, during the base's
sign-off. The two commits differ only in ``eco/eco3.tcl``, which nothing but
ECO 3's layout reads, and ECO 3's layout was then built again from the same
ECO 2 layout: 20 spares used, 38 nets touched, no cell added, removed,
resized or moved, setup +15.59 ps at SS and hold +7.95 ps at FF by the
flow's timing, and the netlist equivalent to the patched RTL.

Crossings
---------

The base's sign-off of the run before this one failed one check:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
         fail reset/rst_core_n: rst_core_n to u_rx.between: stage 1 of 2 (u_rx.between) must feed
         one flip-flop of its own clock and nothing else, and feeds u_rx.between, u_rx.gap_cycles[0], ...

The new count took ``tr_in_tready``, which is the slice's ready gated by the
west port reset, and that reset comes from ``rst_core_n`` without a
register. The count and its packet boundary now take the slice's own ready.
The cycles in which the two differ are those in which the reset holds
``tr_in_tready`` low, and ``rst`` clears the count in them (commit
7c2a825). The check passed on a layout of that RTL (6 of 6 items), whose
final DEF this run rebuilt byte for byte (SHA-256 ecc8df5e...).

Earlier starts
--------------

The run began three times before this one, each from a clean clone, and was
stopped at the first fault:

=========  =======  ==================================================================
start      commit   stopped by
=========  =======  ==================================================================
04:25      c56d903  the closure stage, on the hold buffer of the swap repair (f4b714a)
04:44      f4b714a  ``signoff lock`` (LOCK FAIL): the bench's transport source,
                    a locked file, had been changed for a test of a pause inside a
                    packet, which moved to the receive unit test (b7be856)
04:48      b7be856  ECO 3's script on the new ECO 2 (0157aa7, fixed during the base's
                    sign-off), then the base's crossing check (7c2a825)
=========  =======  ==================================================================

The recorded figures
--------------------

The base's sign-off under the release bars at 7c2a825 passed every check
but one:

.. code-block:: text

   FAIL  record       15 of 16 items passed
         fail excepted_endpoints: 2574, recorded as 2572 (within 0.02)
   SIGNOFF FAIL smse (not signed off): 27 passed; failed: record

The mend puts two more endpoints under the exceptions of the reset port, and
the record holds such counts exactly. Every other recorded figure lay within
its tolerance. Sign-off refuses ``--record`` together with ``--release``
("write it in a run of your own"), so the figures were renewed in runs of
their own on the same layouts: the base's by the exceptions check alone
(07:05 to 07:59), and ECO 1's by a whole run with ``--record`` (07:05 to
07:59). That whole run failed one check:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed
         fail placement: 6 changes: _127987_ (removed), _127988_ (removed), _160994_ (removed), ...
         fail listed: 6 frozen.except names that match no change: _154301_, _138695_, ...
   SIGNOFF FAIL smse_eco1 (not signed off): 28 passed; failed: frozen

ECO 1's sign-off names the six gates that the ECO removes, and synthesis of
the mended RTL gave them other names. The list now holds the names that
``make eco-disturbance`` gives on these layouts (commit 534e9df). The
figures went into ``runs/signoff.csv`` at commit 5d7ddf4, and the
sign-offs under the release bars that follow ran from commit bcfce28,
whose other changes (the ECO 1 names and the floorplan check's deeper
clock trace) no layout reads.

ECO 1, ECO 2 and the grade
--------------------------

The sign-offs of ECO 1, ECO 2 and the grade ran later the same day, on the
same build folder, with the clone moved to commit 03b80a2 at 15:28. make
then took ECO 2's synthesis again with the register table of commit 4550acc
(95,376 cells) and ran ECO 2's layout script again on the same ECO 1
layout, which wrote the same final DEF (SHA-256 b94d7080...). Nothing else
was rebuilt: the other levels' inputs had the same content.

ECO 2's and the grade's figures were renewed first, each by a run with
``--record`` and ``--only`` beside a whole sign-off: ECO 2's by size,
bench, frozen, placement, routing, power, slack, constrained, exceptions and
goals (15:33 to 16:33, 10 passed, committed as 5f39ec5), the grade's by
size, bench, placement, routing, constrained, exceptions and goals (16:39 to
18:18, 7 passed, committed as 416777b). The grade's slack and power stay
recorded from the working build of commit 70e8e5c; its sign-off under the
release bars read +15.3 ps against +7.96 ps recorded and 259.8 mW against
259.3 mW, within the record's tolerance of 2 % of the period and 2 %.

The first sign-off of ECO 1 under the release bars (15:28) was stopped at
15:47 by the kernel's out-of-memory killer, which took a sign-off process of
13.2 GiB while ECO 2's recording run, with its slack and power checks, ran
beside it on 47 GiB. ECO 1 was started again at 16:39, and the grade's
recording run beside it left out slack and power; the machine then used at
most 41.7 GiB (sampled every 20 s). The three sign-offs under the release
bars ran one at a time:

=========  =================  ========  =========  ==============  ==========
level      start and end      wall      largest    setup SS,       power at
                              time      process    hold FF         TT
                                        (GiB)
=========  =================  ========  =========  ==============  ==========
ECO 1      16:39 to 17:26     46:43     15.9       +23.4, +7.1 ps  237.6 mW
ECO 2      17:34 to 18:26     51:40     17.7       +23.4, +7.8 ps  237.6 mW
grade      18:34 to 19:26     51:42     12.4       +15.3, +8.3 ps  259.8 mW
=========  =================  ========  =========  ==============  ==========

Sign-off reads the grade's setup at SS 8.8 ps better than the layout flow's
timing did (+6.5 ps), on ``u_lane[1].u_lane.u_poly1305.r[108]`` to
``window_sum[127]``. The worst hold at FF is an input path,
``tr_in_tdata[120]`` to the input slice, and the grade's tightest port is
``rst_core_n`` to ``tr_out_tvalid`` with 39.0 ps at SS.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS smse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS smse_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS smse_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS smse_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS smse_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ir     drop/VDD              1.9254 % (at most 3), 13.5 mV at u_control.u_keys.u_key_tx0_3.u_macro
   ir     drop/VSS              1.3499 % (at most 3), 9.45 mV at u_control.u_keys.u_key_rx1_2.u_macro
   slack  setup/func/SS         0.023389 ns, u_lane[1].u_lane.u_poly1305.r[90] to window_sum[93]
   slack  output_setup/func/SS  0.049054 ns, rst_core_n to tr_out_tvalid
   clocks port_skew/func/SS/clk_core  0.019211 ns (at most 0.04545); 0 of 969 port registers over
   electrical slew/func/SS      0 pins over; worst 0.3045 ns (at most 0.32)
   mutants all 30 of 30 caught; control 17 of 20 caught

ECO 3's report gives setup +23.4 ps at SS (the base's Poly1305 path),
hold +7.1 ps at FF, 237.6 mW, IR 1.93 % and 1.35 %, coverage 99.8 % and
98.6 %, 30 of 30 and 17 of 20 mutants, and ``frozen`` with no change to
the base layers, clock tree, pins, pin order or outline. ECO 1's
``frozen`` counts 278 cells added, 6 removed and 5 resized, ECO 2's 78
added and 3 resized, none moved in either. The grade's report gives IR
2.11 % and 1.48 %, 30 of 30 and 18 of 20 mutants, and port registers within
18.6 ps of the mean clock arrival. All five reports carry the release flag,
list no check as not run, and passed ``record`` against the renewed
figures. ``lock`` compared the
project with the locked files, through a link beside the clone that is not
part of the project. The project's own checks of the same layouts closed
with these lines:

.. code-block:: text

   SCAN CHECK PASS flush, entry and early (base, ECO 1, ECO 2, ECO 3 and the grade)
   RESET X PASS (base and grade); the bad case fails as it must
   target-check: 22 passed, 0 failed; the bad case fails every item
   DISTURBANCE PASS: 283 cells added, resized or moved (at most 400), die and macros unchanged
   DISTURBANCE PASS: 81 cells added, resized or moved (at most 400), die and macros unchanged
   DISTURBANCE PASS: 23 cells rewired (at most 400), 24 nets rerouted, no cell added, removed,
     resized or moved, die and macros unchanged
   lef-check: 27 passed, 0 failed for each of the five revisions
   VT PASS no SLVT cell in poly1305 (grade)
   floorplan check: 42 passed, 0 failed (with the deeper clock trace of bcfce28)
   equivalence of the final netlist: EQUIVALENT for the base, ECO 1, ECO 3 and the grade

Figures
-------

All figures are sign-off's, from the whole runs under the release bars,
but the SLVT share and the hold cells, which are the project's own checks
(``make target-check``, ``make grade-target-check``) and the final reports
of the layout.

======================  ==============  ==============  ==============  ==============  ==============  ==============
item                    base, 1.2       base, 1.3       ECO 1, 1.3      ECO 2, 1.3      ECO 3, 1.3      grade, 1.3
======================  ==============  ==============  ==============  ==============  ==============  ==============
setup, func, SS         +22.5 ps        +23.4 ps        +23.4 ps        +23.4 ps        +23.4 ps        +15.3 ps
hold, func, FF          +7.3 ps         +7.8 ps         +7.1 ps         +7.8 ps         +7.1 ps         +8.3 ps
IR drop, VDD and VSS    1.92 %, 1.35 %  1.93 %, 1.35 %  1.93 %, 1.35 %  1.93 %, 1.35 %  1.93 %, 1.35 %  2.11 %, 1.48 %
power, workload at TT   236.4 mW        237.5 mW        237.6 mW        237.6 mW        237.6 mW        259.8 mW
synthesized cells       94,777          96,599          94,954          95,376          96,868          91,548
placed cells with a     111,309         113,554         113,826         113,904         113,904         109,631
function
SLVT share              6.94 %          6.35 %                                                          4.68 %
hold cells              3,351           3,254                                           3,257           2,895
coverage, lines and     99.9 %, 98.5 %  99.9 %, 98.7 %  99.8 %, 98.6 %  99.8 %, 98.6 %  99.8 %, 98.6 %  99.8 %, 98.6 %
branches
control mutants caught                  17 of 20        17 of 20        17 of 20        17 of 20        18 of 20
excepted endpoints      2,572           2,574           2,574           2,574           2,574           2,572
======================  ==============  ==============  ==============  ==============  ==============  ==============

Sign-off read the base 7.6 ps better than the layout flow's timing
(+15.7 ps), and the grade 8.8 ps better (+6.5 ps). The synthesized cells
are sign-off's count of each level's own synthesis of its RTL. The base's
final DEF has the SHA-256
ecc8df5e..., that of ECO 2 b94d7080..., that of ECO 3 c845aa45..., and that
of the grade eeaa2417....

Not run or not judged
---------------------

* The grade's recorded slack and power are those of the working build of
  commit 70e8e5c, before the mend: its recording run left out the slack and
  power checks for memory, and its sign-off under the release bars found
  them within the record's tolerance.
* ECO 1's and ECO 3's bench runs took 42.4 s and 42.8 s together in
  sign-off (``rtl_simulation_s``), over the guideline of 40 s that sign-off
  notes and does not judge.
* The equivalence check of ECO 2's netlist against its RTL (``make
  eco2-equiv``) was INCONCLUSIVE on the layouts of this run. With ECO 2's
  RTL synthesized keeping the registers of ECO 1's layout (commit 4550acc)
  it ended EQUIVALENT on the same netlist. The change gives ECO 2's layout
  script a register table that differs in three rows, and ECO 2's layout
  built again from it has the same final DEF (SHA-256 b94d7080...), so the
  layouts of this run are also those of the later commits.
* Sign-off's RTL match rests a few compare points on random cycles, bits
  of ``u_rx.beat_keep_count``: 2 of the base's 67,526, 1 of each ECO
  level's and 3 of the grade's 67,099. The project's equivalence checks
  prove the whole netlists.
* The DRC deck ran on 128 of 638 windows, the SRAM timing views are
  typical only, and scan capture is not simulated, as in release 1.2.
