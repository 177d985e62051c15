Speed grade smse_1200
=====================

The grade is the function of ECO 3 with ``clk_core`` at 833 ps (1.2 GHz) in
place of 909 ps, laid out afresh on the die, pins, macros, grid and bumps of
the 1.1 GHz block (``flow/grade.mk``, ``flow/smse_1200.tcl``,
``constraints/smse_1200_func.sdc``). Every other constraint is the 1.1 GHz
block's, including the outside port delays of 410, 365 and 500 ps, so each
path loses 76 ps and the port paths lose all of it inside the block. This
record holds the report that came before any layout work, the first
synthesis, and the three layouts that followed.

ECO 3's layout at 833 ps
------------------------

We first timed release 1.2's routed ECO 3 layout (``build/eco3/pnr``,
DEF 0de5d181) against the grade's constraints, on its extracted parasitics,
without changing it (``flow/class_timing.tcl`` at commit 2f4c1a0). Each
endpoint falls into the first class whose rule it matches:

.. code-block:: text

   class            setup SS failing        TNS endpoints     hold FF failing   hold SS
   tready              -43.6      93    -2570.8      153        54.0       0     144.0
   reset_out           -48.5       1      -48.5        5         inf       0       inf
   context_check       -66.4       1      -66.4        2        28.5       0      65.5
   chacha_round        -60.9     337   -11319.4     1483         8.6       0      23.4
   chacha_other        -52.7     144    -3725.9     4133        13.4       0      37.4
   poly1305            -60.4     866   -28509.8     6838         8.7       0      24.3
   key_salt_bus        311.8       0        0.0      354        12.4       0      50.3
   key_salt_lane        64.6       0        0.0     2045         9.8       0      36.0
   sram_out            -40.2       1      -40.2     1310       139.3       0     106.9
   sram_in             -49.7      86    -1376.5     2476        18.3       0      92.9
   transport_in        -18.7     115    -1086.5      445         4.2       0      20.8
   transport_out        42.9       0        0.0      147        40.6       0      91.4
   management_in        65.1       0        0.0      255        32.6       0      97.7
   management_out       -2.6       1       -2.6      148        52.7       0     119.8
   passthru            241.3       0        0.0     2638        21.4       0      59.8
   other               -66.7    1628   -29706.5    23701        10.7       0      27.5

The plan expected about -56, -45, -55, -44 and -41 ps for the first five
classes. The port classes came out 12 ps better and the three loops 11 to
19 ps worse, since these loops had 37 to 40 ps of slack on this layout, not
the 32 to 35 ps of the placed trial that the plan read. Hold is met
everywhere. We read the worst path of each class cell by cell:

``mg_out_tready`` to ``output_data[107]``
  The pin arrives at 620.6 ps (365 ps outside, from the reference register's
  clock at 255.6 ps). The input buffer and an OR2x6 make the load term
  (``!output_full | out_ready``), and three buffers (238 ps) fan it out to
  145 bits, where an OR2, an OA331 and an inverter form each bit's hold
  multiplexer. The output register takes its clock at 233.7 ps, 22 ps before
  the reference register. Nothing beyond the load term and its fan-out lies
  on the pin, so the levers are the fan-out's buffering in SLVT and the
  register's clock arrival, not RTL.
``rst_core_n`` to ``tr_out_tvalid``
  Five buffers over the 277 um from the south pin to the west edge take
  234 ps, then an OA222 and a NOR2 (the synchronizer's bypass term and the
  valid gate) and the output buffer take the rest of 471.5 ps against 423 ps.
  The lever is buffering of the long wire in SLVT. The rule of one
  ``clk_core`` period stays, with its reason in the constraints.
``check_ok``
  From ``offset_q`` through 18 gates, most of them RVT AO and OA cells, to
  ECO 1's AND at the flop. The lever is SLVT.
ChaCha20 half round
  ``state[7][7]`` to ``state[6][28]``, a mix of SLVT and LVT cells, launched
  by a clock gate's branch 5 ps after the capture. The lever is SLVT on the
  LVT and RVT cells that remain and a tight cluster per lane.
Poly1305
  ``multiplier[3][21]`` to ``window_sum[123]``: eight full-adder levels of
  the carry-save array in LVT (FAx1 at 50 to 85 ps each), then the window's
  XOR and majority. The plan keeps Poly1305 in LVT and RVT (DR-19), so its
  levers are placement and sizing, and a slice more if these fall short.
SRAM inputs, other register paths
  ``op_b`` to a salt macro's data through eight buffers and inverters of a
  fan-out tree, and 1,628 register paths of every unit that had under 76 ps
  of slack. The levers are repair and sizing.

First synthesis
---------------

The grade's RTL (``make grade-src``, the three ECO patches on the base)
synthesized with the base's recipe at 833 ps to 98,576 cells (21,379
registers, 13.6% SLVT), against 95,532 for ECO 3 at 909 ps and the machine's
fit of 110,000 (``make grade-cells``). Synthesis estimated the clock missed
by 30 ps and left that to the layout.

Attempt 1: the base's flow
--------------------------

The base's stages ran unchanged with the grade's constraints (commit
4d87115). Placement met 833 ps on ideal clocks with +25.3 ps, every class
above zero (``class_timing_place``), at 55.59% utilization at the start of
placement against 55.91% at RTL freeze. The threshold swaps after routing
stopped at first: power recovery left one Poly1305 endpoint at 14.86 ps
against its 15 ps floor, through a swap that none of the path's cells or
nets showed. The recovery now takes back the swapped cells in a late
endpoint's fan-in (commit 4be30f7), and the layout routed clean.

Sign-off on that layout (44 minutes) passed 26 checks, with setup +21.0 ps
at SS and hold +7.6 ps at FF and +22.5 ps at SS. Power failed because the
bench ran the workload at 0.909 ns, the period of ECO 3's design
description: the grade's description now gives 0.833 ns (commit 66c8e60).
The record check failed for want of a recorded row.

The threshold count by unit (``flow/vt_by_unit.py``) showed what the SLVT
share of 11.6% hid:

.. code-block:: text

   unit          cells      RVT      LVT     SLVT  SLVT %
   poly1305      36225    10272    18594     7359   20.31
   chacha20      14584     7966     4162     2456   16.84
   context        4637     3614      882      141    3.04
   other         50479    42938     6300     1241    2.46
   shared         8525     5963     1441     1121   13.15

Poly1305 held 7,359 SLVT cells, which DR-19 rules out.

Attempt 2: Poly1305 in LVT and RVT
----------------------------------

Each stage's setup repair now holds Poly1305's cells while it repairs the
other paths, then takes them off SLVT and repairs once more with no SLVT cell
to choose, and the swaps after routing leave them alone (commit 19b0fbb).
A cell is Poly1305's when everything that it drives ends on Poly1305's
registers. Three layouts were tried, each routed:

.. list-table::
   :header-rows: 1

   * - trial
     - placed
     - tree
     - global route
     - routed
   * - base margins (10 ps placed, 5 ps after)
     - -1.7 ps
     - -2.1 ps
     - -20.9 ps
     - -15.6 ps
   * - margins of 30 and 15 ps, units held in the first repair
     - +11.3 ps
     - -10.3 ps
     - -25.6 ps
     - -16.1 ps
   * - the same with a skew bound of 12 ps in place of 25 ps
     - +11.3 ps
     - -38.4 ps
     - -20.8 ps
     - -15.9 ps

All 60 failing endpoints of the second trial were Poly1305's: 48 from ``r``
to ``window_sum`` and ``window_carry`` (the carry-save array, eight levels of
FAx1, which sizing cannot speed up), and 8 from the step flops to ``value``
(a step flop drives 132 operand selects ahead of the 132-bit add). On the
worst array path the launching ``r`` register took its clock 54 ps after the
capturing ``window_sum`` register, inside their clock gates' branches. The
skew bound of 12 ps cut the spread over all registers from 53 to 37 ps but
moved the tree 17 ps later and gained nothing. The gates' branches
themselves stood within 8 ps of the register mean, so delaying the early
gates was not a lever. Every other class met, and at placement the
Poly1305 class met by 4.7 ps, so the misses come with the tree and the wires.

Attempt 3: a slice more in Poly1305
-----------------------------------

Placed timing held every class, with Poly1305 at +4.7 ps on ideal clocks,
so the levers of the layout were spent. The grade's patch on top of ECO 3
(``eco/smse_1200.patch``, commit 0e3d681) takes Poly1305 to six 22-bit
multiplier slices, so its array has 24 rows and seven full-adder levels in
place of 34 and eight, and a block takes 8 cycles in place of 7. Poly1305
keeps pace with the lanes all the same: the largest record needs 512 of its
697 cycles, and the bench's ``block_cycles`` stays 41.0. The window shrinks
from 157 to 147 bits and the low shift register from 128 to 110 bits, and
the fold takes the product as the window's 146 low bits above the low
register. The step registers that select the operands of the 132-bit add
have four copies, each driving a quarter of the bits. The unit testbench's
``BLOCK_CYCLES`` is 8 in the same patch (it failed with 7 on the new RTL),
and every unit testbench, the bench, its mutants and its coverage pass on the
grade's RTL. Synthesis gave 89,862 cells.

Two faults of the flow showed on the way. A repair with no SLVT to choose put
a clock inverter behind ``u_mg.cfg_data[14]`` on a scan link, which the
stitch by leaf did not follow; it does now. The cone that decided which
cells were Poly1305's also counted gates that feed a Poly1305 clock gate's
enable, or a dead end, as shared, so 36 cells stayed on SLVT; the repairs and
the count now find a unit's cells by the cones of its own and of every other
endpoint, and the count finds none (commit 70e8e5c).

.. code-block:: text

   class            setup SS   setup SS   hold FF    setup SS   hold FF
                    (placed)   (routed)   (routed)   (sign-off) (sign-off)
   tready               89.4       25.7       45.8       32.5       44.5
   reset_out            74.3       35.3                  35.9
   context_check        68.9       34.7       29.9       41.2       29.2
   chacha_round         43.8       13.0        9.2       22.1        9.2
   chacha_other         44.0       18.7       12.9       27.6       12.8
   poly1305             36.0       14.2       10.6       29.8        9.2
   key_salt_bus        361.7      322.8        9.0      332.3        6.6
   key_salt_lane       162.4       27.9        9.3       41.2        8.5
   sram_in             115.7       25.8       17.9       38.1       15.3
   transport_in         83.8        5.3       16.7        8.0       19.6
   management_out       87.4       36.6       52.5       61.6       67.9
   other                50.0       19.1        9.4       24.9        8.2

The placed column is on ideal clocks and placement wires, the routed ones on
the flow's extraction (``make grade-class-timing``), and the sign-off ones
the worst endpoint of each class in sign-off's timing tables at SS and FF,
sorted by the same rules. The flow read +5.3 ps
of setup at SS and +9.0 ps of hold at FF, with the threshold count

.. code-block:: text

   unit          cells      RVT      LVT     SLVT  SLVT %
   poly1305      26158     7905    18253        0    0.00
   chacha20      15183     8528     4875     1780   11.72
   context        4493     3212     1126      155    3.45
   other         50866    41519     7906     1441    2.83
   shared        10178     6836     2243     1099   10.80
   VT PASS no SLVT cell in poly1305

The whole sign-off of this layout ran with ``--record`` (41 minutes, 27 GB
at most, commit 70e8e5c) and wrote the grade's figures to
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS smse_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack   setup/func/SS  +7.96 ps   tr_out_tready to u_tx.u_out.g_output.output_data[100]
   slack   hold/func/FF   +6.64 ps   key_rsp_key[196] to a hold ring's scan input
   ir      VDD 2.10 %, VSS 1.48 %    (limit 3 %, macros at 3.3 and 5.5 mW)
   power   259.3 mW on the workload at TT, 4.01 mW of it leakage

The worst setup path is the transport's ``tready`` to its output register,
the transport side of DR-17's case, with 410 ps outside; the management
``tready`` path, which the plan feared most, keeps more. The port budgets
count from ``u_control.u_rx_inflight.gen_sequence.sequence_store[443]``,
whose clock comes at 265.2 ps at SS, and the port registers stand within
28.8 ps of the mean arrival against the bound of 41.7 ps.

.. figure:: route-grade-1200.png

   The grade's routed layout at commit 70e8e5c (``flow/picture.py``): the
   1.1 GHz block's outline, macro columns and pass-through window.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 3 at 909 ps (release 1.2)
     - ECO 3's layout at 833 ps
     - grade at 833 ps
   * - setup at SS, worst
     - +19.6 ps
     - -66.7 ps (2,261 endpoints under 0)
     - +7.96 ps
   * - hold at FF, worst
     - +7.2 ps
     - +4.2 ps
     - +6.64 ps
   * - synthesized cells
     - 95,532
     -
     - 89,862
   * - placed cells with a function
     - 111,659
     -
     - 108,204
   * - SLVT share
     - 6.94% (the base's)
     -
     - 5.19% (none in Poly1305)
   * - hold cells
     - 3,351
     -
     - 3,164
   * - power on the workload at TT
     - 236.5 mW
     -
     - 259.3 mW
   * - leakage
     - 4.02 mW
     -
     - 4.01 mW
   * - IR drop, VDD and VSS
     - 1.92%, 1.35%
     -
     - 2.10%, 1.48%
   * - utilization at start of placement
     - 54.85%
     -
     - 52.23%

Power rises by 9.7%, about as the clock, and leakage stays where it was,
since the grade holds less SLVT than ECO 3 (5,621 cells against 7,725).
The hold cells count by what they pad: 348 on scan links, 1,870 on register
data, 363 at SRAM inputs and 583 others (``final_hold_cells.rpt``), against
355, 1,890, 365 and 741 in ECO 3.

The released levels
-------------------

The grade changed scripts that every level runs: the settings (units held
off SLVT, a speed grade's settings file), the three repair stages, the
threshold swaps after routing and the stitch by clock leaf. None of this acts
on the base, whose settings name no unit. Rebuilt at commit 70e8e5c, the
base's stage DEFs (floorplan to final) and the final DEFs of ECO 1, ECO 2 and
ECO 3 have release 1.2's SHA-256 (final 0f1b59c9, 83fb5db8, 477ca81b,
0de5d181), so release 1.2's sign-offs of these four levels stand.

Not done here
-------------

A second whole sign-off under the release bars (``--release``, 37 minutes,
same layout and sources) gave every figure of the recorded run and
``SIGNOFF PASS smse_1200: 29 passed``, with ``record`` among them. The
grade's final DEF has SHA-256 8ba91dae70a74727..., and CI's build from a
clean clone of commit 66fb779, with an empty build folder, gave the same
bytes. Release 1.3, one ``make release`` of all five levels from a clean
checkout, is still to be made. The paths through the SRAMs rest on their typical
view and are estimates. The three control mutants that survive at every
level survive here too, and the DRC deck ran on 128 of the die's 638
windows.
