Integration notes
=================

``smse`` is one flat hard block of the controller, with two AEAD lanes and 30
SRAM macros, closed at 1.1 GHz in ASAP7. The transport connects on the west
edge and the management processor on the east edge. The host-DMA and flash
back-end buses cross the block from north to south through two register
stages each way, because the floorplan leaves no channel around it. There
are four revisions, the base and three functional ECOs, with the same
outline, pins, macros and clock tree, and a 1.2 GHz speed grade,
``smse_1200``, carries the function of ECO 3 on the same die as a fifth
level.

The first estimate of the design assumed four lanes, but four lanes
synthesized to about 155,000 cells, over the 110,000 that one whole sign-off
run fits on this machine. ``LANES`` is therefore 2, and the block has 30
macros in place of the 34 that four lanes need (run record *First synthesis
at full size, four lanes*, and the specification, section Size).

Each measured figure below names the run record in ``runs/`` that it comes
from. The layout figures are those of the layouts of release 1.3, built from
a clean checkout of commit 7c2a825 with the receive timeout timed at
``tr_in`` (run record *Release 1.3*), unless a figure says otherwise. Where
a figure is still that of release 1.2 (commit e693f52, the layouts of the
frozen RTL), it says so.

Outline
-------

The outline was fixed at RTL freeze for die cost and is kept in
``flow/outline.toml``. ``make target-check`` fails a layout with any other
die, and the bump feed points were written for this one (run record *RTL
freeze and outline*).

======================  ==========================================================
item                    value
======================  ==========================================================
die                     280.260 x 210.870 um (59,098.4 um2), origin at the lower
                        left corner
core                    278.100 x 208.710 um, 1.08 um inside the die
macros                  26 of 256x64 and 4 of 256x128, all inside the core
signal layers           M1 to M7
supply layers           M8 and M9, under the bumps
======================  ==========================================================

The abstract obstructs M1 to M7, and M8 and M9 carry the block's own supply
straps, so no chip wire can cross the block. The pass-through buses are the
only way from north to south at this place in the floorplan.

Pins
----

The pins are placed by ``flow/pins.tcl`` and are the same in all four
revisions, which the ECOs' frozen check holds. The positions below are pin
centres on the routed base layout (flow run route-third, run record *RTL
freeze and outline*), in um from the die's lower left corner. Pins on the west
and east edges alternate between M4 and M6, and pins on the north and south
edges between M5 and M7. Every pin sits on a routing track at the die edge.

==========================================================  =====  ======  ======================
pins                                                        edge   layers  position
==========================================================  =====  ======  ======================
``tr_in_*`` (147)                                           west   M4, M6  y 6.35 to 105.08
``tr_out_*`` (147)                                          west   M4, M6  y 105.76 to 204.54
``mg_in_*`` (147)                                           east   M4, M6  y 6.35 to 105.08
``mg_irq``, ``mg_out_*`` (148)                              east   M4, M6  y 105.76 to 204.56
``dp_n2s_in[311:0]``                                        north  M5      x = 110.172 + 0.192 i
``dp_s2n_out[311:0]``                                       north  M7      x = 110.224 + 0.192 i
``dp_n2s_out[311:0]``                                       south  M5      x = 110.172 + 0.192 i
``dp_s2n_in[311:0]``                                        south  M7      x = 110.224 + 0.192 i
scan chains 3 to 21                                         south  M5, M7  x 7.16 to 94.93
``clk_dp``, ``rst_dp_n``, scan chains 0 to 2                south  M5, M7  x 96.78 to 106.45
``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``    south  M5, M7  x 173.72 to 177.49
scan chains 22 to 42                                        south  M5, M7  x 179.24 to 273.10
==========================================================  =====  ======  ======================

Each stream counts up from the south in the order ``tvalid``, ``tready``,
``tlast``, ``tkeep`` from bit 0, ``tdata`` from bit 0, with ``mg_irq`` below
``mg_out_tvalid``. Each scan chain's ``scan_in`` pin (M5) stands beside its
``scan_out`` pin (M7).

The pass-through pins stand at the neighbours' positions, in the window from x
108.108 to 172.108 um between the two lane columns. Bit i of ``dp_n2s`` enters
on the north edge and leaves on the south edge at the same x, and so does bit
i of ``dp_s2n``, 0.052 um further east on M7. The host-DMA and flash back-end
blocks must place their pins at these x in the same bit order, so that the
buses run straight through.

The management input reads only bit 15 of ``mg_in_tkeep``, since the
descriptor's length field gives the other bytes. Bits 14 to 0 have no load
inside the block.

Power and bumps
---------------

The block is fed from the bumps above it through M9. VDD and VSS each have a
bump grid of 50 um pitch, the VDD grid offset from the VSS grid by 25 um in x
and y, and the pattern is centred on the die. Three 2 um M9 straps of a rail,
6 um apart, run under each column of its 16 um pads, and three M8 straps under
each row. ``flow/pdn.tcl`` draws the grid and the bump centres. ``flow/bumps.py``
(``make bumps``) then writes the points on the M9 straps under each pad, every
2 um, into ``signoff/bumps.toml``, where the drop analysis takes them as ideal
supplies.

=====  =====  ==================  ===================  ===========
rail   bumps  x of the columns    y of the rows        feed points
=====  =====  ==================  ===================  ===========
VDD    20     40.13 to 240.13     42.935 to 192.935    540
VSS    24     15.13 to 265.13     17.935 to 167.935    648
=====  =====  ==================  ===================  ===========

The specification allows a static drop of 3 % per rail at this level, counted
from the bump pads (``signoff/smse.limits.toml``). The package and bumps add
their own drop on top, so the chip's budget must leave the block its 3 %.
Sign-off measured 1.93 % (13.5 mV of 0.70 V, at a key macro) on VDD and
1.35 % on VSS on the base of release 1.3. Power on the workload was
237.5 mW at TT, of it 4.03 mW leakage (236.4 mW in release 1.2). The SRAMs are counted at 3 mW for each 256x64 and 5 mW for each 256x128,
as the specification gives, so power and drop are estimates.

Clocks and resets
-----------------

========  ========  =======  =================  ==============================
clock     func      shift    uncertainty,       mean arrival at the registers,
                             setup and hold     SS and FF
========  ========  =======  =================  ==============================
clk_core  909 ps    10 ns    27 ps, 8 ps        267.7 ps, 174.6 ps
clk_dp    1000 ps   10 ns    30 ps, 8 ps        185.4 ps, 123.2 ps
========  ========  =======  =================  ==============================

The two clocks are asynchronous to each other, and no path crosses between
them. The arrival figures are the block's own insertion delay from its clock
pins (sign-off ``clocks`` on the base of release 1.3), and the spread over
all registers is 53.5 ps (clk_core) and 15.9 ps (clk_dp) at SS
(``make target-check`` on the same layout). The Liberty models carry this
delay in every port arc.

``rst_core_n`` and ``rst_dp_n`` are active low and asynchronous. Each is
synchronized by two flops in its own domain, so the chip can drive it from any
clock. Each must be held low for at least 8 cycles of its own clock, with the
clock running. A core reset leaves the pass-through running, and a
pass-through reset leaves the core running. While ``rst_core_n`` is low,
``tr_in_tready``, ``mg_in_tready``, ``tr_out_tvalid``, ``mg_out_tvalid`` and
``mg_irq`` are 0. After it rises the block writes zeros to every session's
context and key words, and the streams accept their first beat at most 300
cycles later. Firmware must then load the keys and salts again.

``scan_en`` and ``test_mode`` must be 0 in functional operation.

The block is one level, so there is no hierarchy to time flat.

Test mode
---------

The block holds session keys in its key memories and, while records run, in
registers of the lanes, the key bus and the context pipeline. Test mode keeps
them off the scan chains, and keeps a state shifted in during test from
running under a stored key. The chip's test controller must follow this
sequence. The interface document (*Interface of the secured-message session
engine*, section Test mode) gives each edge.

1. Raise ``test_mode`` with ``clk_core`` running. It is asynchronous to both
   clocks and synchronized inside. It must stay high for at least 8
   ``clk_core`` cycles, and for the whole of test.
2. From the fourth ``clk_core`` edge after the rise, every register that holds
   key material is held at zero, and the core chains shift from the fifth
   edge. Each step may come one edge later when ``test_mode`` changes close to
   an edge, so the first shift of the core chains should come on the sixth
   edge or later. The pass-through chains (0 to 2) shift on ``scan_en``
   directly.
3. While ``test_mode`` is 1 the reset synchronizers are bypassed, so the reset
   pins act directly. The streams are undefined, and a record or configuration
   write in flight is lost.
4. Lower ``test_mode``. The core goes into reset at once and stays there until
   ``rst_core_n`` has been low for at least 8 ``clk_core`` cycles with
   ``test_mode`` low. A reset asserted before the fall and held long enough
   after it also meets this.
5. Release ``rst_core_n``. The core clears its context and key words as after
   any core reset, and firmware must load the keys and salts again.

The pass-through is never held by test mode.

========  ========  ======  ===========
chains    clock     count   flops each
========  ========  ======  ===========
0 to 2    clk_dp    3       416
3 to 42   clk_core  40      502 or 503
========  ========  ======  ===========

The chain lengths are those of the base layout. Each chain takes whole clock
leaves in turn, so only 705 of the 21,312 scan links join flops on two
leaves. ECO 1 adds its 16 flops to chains 15 and 16 and ECO 2 its two flops
to chain 17 (run record *Release 1.1*). ECO 3 uses two spare flops that were
in their chains from placement, so its chains are those of ECO 2.

Port budgets
------------

Every stream and pass-through port is driven from a flop or captured in one at
its edge. A budget is the time that the chip may spend outside the block, and
the constraints count it from the mean clock arrival at the block's port
registers. The chip's tree should therefore bring the neighbouring registers'
clock in line with that arrival, or count the difference against the budget.
The port registers sit within 19.2 ps of their mean in every corner (sign-off
``clocks`` on the base of release 1.3). Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF, and the minimum delay
outside is 0.

Sign-off counts these budgets from the one register whose clock arrives
nearest the mean. Between ECO 2 and ECO 3 the mean moved by hundredths of a
picosecond, and sign-off took another register, on another branch of the
tree. With the derates its clock comes 4.3 ps later on late paths and 4.2 ps
earlier on early ones, so the paths from the ``clk_core`` input ports lost
4.3 ps of setup and of hold slack at SS (0.2 ps at FF) with no change to the
paths themselves. Paths between registers did not move. ECO 3's worst setup
path is therefore the base's own, ``mg_out_tready`` to the management output
register, 1.9 ps below ECO 2's worst, though the change does not touch it
(run record *ECO 3*). Take each revision's own views for its port timing.

=================================  ========  =========================  ===========
ports                              clock     func, in and out           shift
=================================  ========  =========================  ===========
``tr_*``                           clk_core  410 ps                     2,000 ps
``mg_*``                           clk_core  365 ps                     2,000 ps
``dp_*``                           clk_dp    500 ps                     2,000 ps
``scan_in``, ``scan_out`` [2:0]    clk_dp    100 ps                     2,000 ps
``scan_in``, ``scan_out`` [42:3]   clk_core  100 ps                     2,000 ps
``rst_core_n``                     none      909 ps inside, no hold     10 ns
``rst_dp_n``                       none      1,000 ps inside, no hold   10 ns
``scan_en``, ``test_mode``         none      held at 0                  held at 1
=================================  ========  =========================  ===========

The functional budgets of the streams and the pass-through are the
specification's (``constraints/smse_func.sdc``). The scan ports keep 100 ps in
functional mode, because the scan outputs show the last flop of each chain, and
in shift every port gets a fifth of the 10 ns period
(``constraints/smse_shift.sdc``). Both figures are set in the ports table of
``signoff/smse.toml``. The resets have no budget outside the block. Inside, the
path from each reset pin to its synchronizer is held to one period.

Views
-----

``make views-all`` builds the views of all five revisions, and
``make views-base``, ``views-eco1`` to ``views-eco3`` and ``views-grade`` build
one each. None of them is committed.

========  ==============  ==========================  =======================
revision  target          views in                    from the layout in
========  ==============  ==========================  =======================
base      views-base      ``build/views/smse``        ``build/pnr``
ECO 1     views-eco1      ``build/views/smse_eco1``   ``build/eco1/pnr``
ECO 2     views-eco2      ``build/views/smse_eco2``   ``build/eco2/pnr``
ECO 3     views-eco3      ``build/views/smse_eco3``   ``build/eco3/pnr``
grade     views-grade     ``build/views/smse_1200``   ``build/smse_1200/pnr``
========  ==============  ==========================  =======================

========  ======================================================================
view      contents
========  ======================================================================
GDS       the routed layout, with the SRAMs as empty cells under their own names
          (``fakeram_256x64``, ``fakeram_256x128``) for the chip to fill
LEF       abstract with the outline, every pin at its edge position and layer,
          obstructions on M1 to M7, and the M8 and M9 straps as pins of VDD
          and VSS
Liberty   one model each for SS, TT and FF, the corner in the file name,
          written from the routed timing with each port's arc against its clock
netlist   the routed Verilog, scan chains included
SPEF      one for each corner
SDC       one for each mode (func and shift), with the port delays as numbers
========  ======================================================================

``make lef-check`` compares each revision's LEF with its routed DEF. It fails
on a moved or missing pin, a changed layer, a wrong outline, or a missing
obstruction layer or supply pin.

The Liberty models the functional mode. Its input checks and minimum period
carry the block's derates (5 %, and 10 % on the SRAMs), its clock-to-output
arcs carry none, and only the minimum period holds the clock uncertainty.
``scan_en`` and ``test_mode`` have no arcs, because that mode holds them by
case analysis, and neither have the unread inputs ``mg_in_tkeep[14:0]``.
Every figure of a path through an SRAM is an estimate, since the SRAMs have a
typical view only. ASAP7 has one set of extraction rules, so the three SPEF
files carry the same parasitics. The file and cell names follow the
revision (``smse_eco1_ss.lib`` and so on), and the cell is ``smse`` in each.
Each corner's model is written in a layout session of its own with only that
corner's libraries loaded, so the FF model carries the fast clock-to-output
that hold at the chip needs, and from the functional SDC without its
``set_driving_cell``, so that no arc counts the driver of the clock port.

ECO revisions
-------------

ECO 1 rejects records under an old key once a record under the new key has
passed, ECO 2 adds a sticky replay flag and its mask bit behind ``mg_irq``,
and ECO 3 gives records under a retired key a flag of their own, RETIRED
(IRQ_STATUS and IRQ_MASK bit 9), so that REPLAY marks only replays under a
live key (*Functional ECOs*). None adds a port. Each is a script on the
routed database of the one below, so ECO 3 contains all three changes. Each
keeps the die, macros, pins, placement and clock tree of the layout below
it. ECO 1 and ECO 2 add cells, at most 400. ECO 3 is made in metal alone
from the spare cells that the base placed in two islands, and no cell is
added, removed, moved or resized, so its base layers are those of ECO 2 and
the chip can take it as a metal change of ECO 2.

==============================================  ==================  ==================  ==========================
figure                                          ECO 1, on the base  ECO 2, on ECO 1     ECO 3, on ECO 2
==============================================  ==================  ==================  ==========================
cells added                                     278                 78                  0
cells removed                                   6                   0                   0
cells resized, moved                            5, 0                3, 0                0, 0
cells rewired (at most 400)                                                             23 (20 of them spares)
spares used, configuration and commit island    none                none                17 of 42, 3 of 42
nets rerouted                                   439                 69                  24
placement, clock tree, pins                     unchanged           unchanged           unchanged, base layers too
setup at SS, hold at FF (the flow's timing)     +15.5 ps, +8.0 ps   +15.4 ps, +8.0 ps   +15.6 ps, +8.0 ps
==============================================  ==================  ==================  ==========================

The counts of cells, spares and nets are those of ``make eco-disturbance``
on the layouts of release 1.3, and the timing is the layout flow's own at
the end of each ECO's layout (run record *Release 1.3*). The resized cells
of ECO 1 and ECO 2 are threshold swaps of their closure, which count against
the bound like added cells.
The three ECO revisions passed their sign-offs under the release bars on
these layouts (run record *Release 1.3*):

==========  ================  ===================  ===================  ===================
revision    verdict           setup at SS          hold at FF           power at TT
==========  ================  ===================  ===================  ===================
ECO 1       PASS, 30 passed   +23.4 ps             +7.1 ps              237.6 mW
ECO 2       PASS, 30 passed   +23.4 ps             +7.8 ps              237.6 mW
ECO 3       PASS, 30 passed   +23.4 ps             +7.1 ps              237.6 mW
==========  ================  ===================  ===================  ===================

Sign-off's ``frozen`` check counts 278 cells added, 6 removed and 5 resized
for ECO 1, 78 added and 3 resized for ECO 2, and no change to the base
layers, clock tree, pins or outline for ECO 3. The worst setup path of all
three is the base's Poly1305 path in lane 1, which no ECO touches.

Firmware that uses RETIRED takes ECO 3. Masking RETIRED after a key update
also hides replays of old key records until firmware retires the old slot,
since such a record sets RETIRED and not REPLAY. Firmware that uses REPLAY
alone, reading it for every reject of a record whose tag passed, should stay
on ECO 2, and firmware written for the base's flags runs on any revision.

Speed grade smse_1200
---------------------

The speed grade ``smse_1200`` is the function of ECO 3 with ``clk_core`` at
833 ps (1.2 GHz). Its RTL is the base's with the three ECO patches and one of
its own applied to a copy. That patch has Poly1305 multiply in six 22-bit
slices, so a block takes 8 cycles in place of 7, which the lanes' 41-cycle
block hides: throughput, ports and firmware see no difference. The grade is
laid out afresh on the same die as the 1.1 GHz levels, with
the same pins and pin order, the same 30 macros in the same places, and the
same power grid and bumps. The layout runs the base's stages with the grade's
own constraints and settings. ECO 3's logic is therefore ordinary
synthesized logic here, and the spare islands are placed again and left
unused. ``clk_dp`` stays at 1000 ps, and the scan chains keep their count and
ports and are stitched by clock leaf as in the base.

The port budgets outside the block are the same as for the 1.1 GHz levels
(410, 365 and 500 ps, section Port budgets). They are the neighbours' own
delays and do not shrink with our clock, so all of the shorter period comes
out of the time inside the block.

``make views-grade`` builds the grade's views into ``build/views/smse_1200``,
in the formats of the other revisions. Its SDC and Liberty carry
``clk_core`` at 833 ps.

The grade is for a controller that runs ``clk_core`` at 1.2 GHz, with the
firmware that uses RETIRED, as for ECO 3.

The grade's layout of release 1.3 passed every own check and its sign-off
under the release bars (SIGNOFF PASS, 29 passed, run record *Release 1.3*).
Sign-off reads its setup at SS 8.8 ps better than the layout flow's own
timing (+6.5 ps); the worst path of both is in lane 1's Poly1305. Its figures beside
ECO 3's, both from the sign-offs of release 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - ``smse_1200``
     - ``smse_eco3``
   * - ``clk_core`` period
     - 833 ps
     - 909 ps
   * - worst setup at SS, worst hold at FF
     - +15.3 ps, +8.3 ps
     - +23.4 ps, +7.1 ps
   * - port registers from the mean clock arrival, at most
     - 18.6 ps
     - 19.1 ps
   * - ``clk_core`` latency at SS (the reference register)
     - 257.7 ps
     - 267.8 ps
   * - power on the workload at TT, leakage
     - 259.8 mW, 4.00 mW
     - 237.6 mW, 4.03 mW
   * - IR drop, VDD and VSS
     - 2.11%, 1.48%
     - 1.93%, 1.35%

The grade's clock arrives about 10 ps earlier than ECO 3's, and its port
paths keep least margin at the reset and on the management side:
``rst_core_n`` to ``tr_out_tvalid`` has 39.0 ps at SS, and ``mg_out_tready``
to the management output register 44.9 ps (48.2 and 52.4 ps in ECO 3). A
chip that budgets these ports tighter than section Port budgets, or
that clocks the block later than its own tree allows for, should time it
flat.

Open items
----------

* The SRAM macros have a typical timing model only, which the constraints
  derate by 10 % in place of 5 %. Paths through the SRAMs are therefore
  estimates at SS and FF, in the block's timing and in its views (*Release 1.2*).
* The DRC deck ran on 128 of the die's 638 windows, and the 14 rule classes
  that stock ASAP7 blocks also break are not judged (*Release 1.2*).
  The chip's own DRC should cover the whole block.
* The gate-level scan simulation shifts every chain and checks the secure test
  entry and exit, but scan capture is not simulated, and ``test_mode``
  changing close to a clock edge is covered only by the synchronizer's
  timing.
* The routed base layout has 3,254 hold buffers, 2.9 % of its 113,554
  cells with a function (3,351 in release 1.2, 6,897 in release 1.0). Since
  the chains are stitched by clock leaf, 379 of them sit on scan links
  (4,152 in release 1.0). Of the rest, on the layouts of release 1.0, most pad paths from input ports: the pass-through bits take about
  two each for the 20 ps margin of the port repair, and the management slices'
  leaves arrive some 40 ps after the register that the input budget counts
  from. Sibling clock-gate branches that differ by 25 to 31 ps at global route,
  and SRAM clocks that lead the registers by 12 ps at FF where the tree stage
  aims at 40, add the others (*Hold buffers of release 1.0*). These are later
  area work. The hold repair keeps its margin of 8 ps, although the
  global-route estimate is up to 8.7 ps optimistic where it decides repair,
  because the repair's padding covers that today.
* The scan link wire, flop to flop, is 46,641 um against 43,283 um in release
  1.0, since a chain must walk up and back down a stripe about one leaf wide
  (*Scan chains by clock leaf*). On the layout of release 1.1, 21 links still
  jumped a macro column.
* ``test_mode`` drives a port buffer like every other input on the layouts
  of all four revisions of release 1.2. On the second routed layout it had met an
  inverter directly (*Second routed layout*).
* ``make target-check`` reports a path skew of 205.7 ps on clk_core at SS,
  27 ps of uncertainty included, on a path from a register to a clock gate,
  which the tree reaches early, against 53.5 ps over all registers, on the
  base of release 1.3 (174.7 and 35.4 ps in release 1.1). On the layout of
  c76dfaa the worst such
  path ran from a control register of a lane's hold-buffer ring to the clock
  gate of a buffer entry. The specification gives no skew budget, so the
  figure is reported and not judged. Setup and hold on that path are met.
* Hold at FF is met with +7.8 ps inside the block on the base of release
  1.3 (+7.3 ps in release 1.2, +6.1 ps in release 1.0). Timing the block flat at
  the chip can read hold a few picoseconds worse than the block alone, so the
  chip should time the block's port paths at FF with its own tree and not
  count on more than that margin.
* The port paths of ``clk_core`` count from the one register that sign-off
  picks nearest the mean clock arrival, and a change of hundredths of a
  picosecond in that mean moved them by 4.3 ps at SS between ECO 2 and ECO 3
  of release 1.2 (section Port budgets). A later change may move them by as
  much again without touching them.
* ECO 3 used 20 of the 84 spare cells (17 of the configuration island's 42,
  3 of the commit island's), so a fourth change in metal would start from 25
  and 39 free spares. The configuration island has no OR2 and no AND2 left,
  so a further metal change there would build them from NAND2, NOR2 and
  inverters.
* ECO 3's script reads the shapes that synthesis and the earlier ECOs gave
  the logic around flags[8], check_ok, mg_irq and rsp_data[8]. It takes the
  shapes seen so far and stops with a message on any other, so a new base
  may need it taught once more (*Release 1.3*).
* Sign-off's ``frozen`` check counts no rewired cell, so ECO 3's bound of 400
  changed cells is held by ``make eco-disturbance``, which counts the cells
  whose connections changed (23, *ECO 3*). The spare flops that hold RETIRED
  and its mask bit keep their names (``spare_config_flop_0`` and ``_1``), and
  both equivalence checks pair them with the RTL by function.
* In release 1.2, ECO 3's slowest new nets were the spare flops' outputs,
  with 287 and 280 ps of slew against the limit of 320 ps at SS (four loads,
  71 um each, *ECO 3*).
* Sign-off's figure ``rtl_simulation_s`` for the bench's runs reads 35.8 s
  on the base of release 1.3, 42.4 s on ECO 1, 36.0 s on ECO 2, 42.8 s on
  ECO 3 and 28.4 s on the grade, each in a whole run with 12 jobs beside
  the run's other checks. ECO 1 and ECO 3 are over the sign-off's guideline
  of 40 s for all runs together, which it notes and does not judge; the
  mutants and gate runs repeat them, and no bench run was made shorter for
  it. ECO 3's interrupt-timing steps take a write-1-to-clear and a mask write to act after the same number
  of cycles (open question 7 of the testbench notes in ECO 3's patch).
* Sign-off's RTL match proves all but a few compare points, which are bits
  of the receive beat's byte count (``u_rx.beat_keep_count``) and rest on
  20,000 random cycles: 2 of the base's 67,526 points, 1 of ECO 1's, ECO 2's
  and ECO 3's, and 3 of the grade's 67,099 (*Release 1.3*). The project's
  equivalence checks of the same final netlists against their RTL
  (``make equiv``, ``make eco1-equiv`` to ``eco3-equiv``, ``make
  grade-equiv``) prove the whole netlists, those bits included.
* Three control mutants survive in the sign-off's draw on the 1.1 GHz
  levels, and two of the same on the grade, each with its reason
  (*Top-level testbench*, section Mutants). The test controller's mutants that
  act only while ``test_mode`` is 1 or on what a chain shifts out are caught by
  the gate-level scan simulation, not at the ports.

Release history
---------------

Releases are named by their commits, and each one stays buildable from its own
commit. Every release has the same outline, pins, macros, clock tree and views
format.

=======  =======  =============================================================
release  commit   what it changed
=======  =======  =============================================================
1.0      1ebbd10  the base, ECO 1 and ECO 2 on the frozen RTL (*Release 1.0*)
1.1      a2e8e8a  scan chains by clock leaf and power recovery in the base's
                  closure, on the same RTL (*Release 1.1*)
1.2      e693f52  ECO 3 (*Release 1.2*)
1.3      7c2a825  the receive timeout timed at ``tr_in``, at all five levels laid
                  out again and signed off (*Release 1.3*)
=======  =======  =============================================================

Releases 1.0 to 1.2 are built from the frozen RTL of commit b91fa6b, and
every release at the frozen outline of 280.260 x 210.870 um (*RTL freeze
and outline*). The RTL was changed after the first freeze for the secure
test entry and exit (design review T-1, T-2 and S-3), and b91fa6b is the
freeze that followed (run record *Secure test entry and exit after
freeze*). Release 1.3 changes the receive unit alone, for the timeout
rule of the interface document, section Receive (*Release 1.3*).

Release 1.1's scan chains take whole clock leaves, and its base closure takes
SLVT cells with wide slack back to LVT (*Scan chains by clock leaf*).

Release 1.2 adds ECO 3 alone. The base, ECO 1 and ECO 2 are rebuilt from the
same sources as in release 1.1 and give the same layouts. Their final DEFs
have the SHA-256 of release 1.1's, and every figure of their reports equals
release 1.1's, so the base's figures quoted here are release 1.1's too. The
release run took 3 hours 57 minutes, one sign-off at a time, from a clean
checkout into an empty build folder, and every one of the project's own
checks and their bad cases passed (*Release 1.2*). An earlier attempt at
release 1.2, at commit 270dbbe, was stopped when its ECO 1 level was killed
for memory beside another run (run table, row ``release-1.2-attempt``).
