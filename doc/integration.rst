Integration notes
=================

``smse`` is one flat hard block of the controller, with two AEAD lanes and 30
SRAM macros, closed at 1.1 GHz in ASAP7. The transport connects on the west
edge and the management processor on the east edge. The host-DMA and flash
back-end buses cross the block from north to south through two register
stages each way, because the floorplan leaves no channel around it. Four
revisions ship, the base and three functional ECOs, with the same outline,
pins, macros and clock tree.

Each measured figure below names the run record in ``runs/`` that it comes
from. The layout figures are those of the release 1.2 run, ``make release``
from a clean checkout of commit e693f52 with SIGNOFF PASS at all four
levels, on the layouts of the frozen RTL (commit b91fa6b), unless a figure
says otherwise (run record *Release 1.2*). The base, ECO 1 and ECO 2 are
those of release 1.1 (commit a2e8e8a), with the same DEFs and figures.
Release 1.1's scan chains take whole clock leaves, and its base closure
takes SLVT cells with wide slack back to LVT (run record *Scan chains by
clock leaf*). ECO 3 is a change in metal alone on ECO 2's layout (run record
*ECO 3*). Release 1.0 (commit 1ebbd10) has the same outline, pins, macros,
clock tree and views format.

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
their own drop on top, so the chip's budget must leave the block its 3 %. The
release run measured 1.92 % (13.5 mV of 0.70 V, at a key macro) on VDD and 1.35 % on VSS at all four revisions
(run record *Release 1.2*). Power on the workload was 236.4 mW at TT, against
236.6 mW in release 1.0. The SRAMs are counted at 3 mW for each 256x64 and 5 mW for each 256x128,
as the specification gives, so power and drop are estimates.

Clocks and resets
-----------------

========  ========  =======  =================  ==============================
clock     func      shift    uncertainty,       mean arrival at the registers,
                             setup and hold     SS and FF
========  ========  =======  =================  ==============================
clk_core  909 ps    10 ns    27 ps, 8 ps        275.0 ps, 180.3 ps
clk_dp    1000 ps   10 ns    30 ps, 8 ps        174.9 ps, 118.1 ps
========  ========  =======  =================  ==============================

The two clocks are asynchronous to each other, and no path crosses between
them. The arrival figures are the block's own insertion delay from its clock
pins, and the spread over all registers is 37.2 ps (clk_core) and 9.8 ps
(clk_dp) at SS (``make target-check`` on the layout of the third whole
sign-off). The Liberty models carry this delay in every port arc.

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
leaves in turn, so only 756 of the 21,306 scan links join flops on two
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
The port registers sit within 15.8 ps of their mean in every corner (clocks
check of the third whole sign-off). Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF, and the minimum delay
outside is 0.

Sign-off counts these budgets from the one register whose clock arrives
nearest the mean. Between ECO 2 and ECO 3 that choice fell on another
register, and the derated port paths of ``clk_core`` moved by 4.3 ps at SS
(0.2 ps at FF) with no change to the paths themselves (run record *ECO 3*).
Take each revision's own views for its port timing.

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

``make views-all`` builds the views of all four revisions, and
``make views-base`` and ``views-eco1`` to ``views-eco3`` build one each. None of
them is committed.

========  ==============  ==========================  ====================
revision  target          views in                    from the layout in
========  ==============  ==========================  ====================
base      views-base      ``build/views/smse``        ``build/pnr``
ECO 1     views-eco1      ``build/views/smse_eco1``   ``build/eco1/pnr``
ECO 2     views-eco2      ``build/views/smse_eco2``   ``build/eco2/pnr``
ECO 3     views-eco3      ``build/views/smse_eco3``   ``build/eco3/pnr``
========  ==============  ==========================  ====================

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
it. ECO 1 and ECO 2 add cells, at most 400; ECO 3 is made in metal alone
from the base's spare cells, so its base layers are those of ECO 2 and the
chip can take it as a metal change of ECO 2.

=================================  ==================  ==================  ==========================
figure                             ECO 1, on the base  ECO 2, on ECO 1     ECO 3, on ECO 2
=================================  ==================  ==================  ==========================
cells added                        275                 81                  0
cells removed                      6                   0                   0
cells resized, moved               0, 0                0, 0                0, 0
cells rewired                                                              23 (20 of them spares)
nets rerouted                      396                 79                  34
placement, clock tree, pins        unchanged           unchanged           unchanged, base layers too
=================================  ==================  ==================  ==========================

The counts are those of ``make eco-disturbance`` in the release 1.2 run
(*Release 1.2*); ECO 1's and ECO 2's equal release 1.1's.

Firmware that masks RETIRED after a key update takes ECO 3. Masking RETIRED
also hides replays of old key records until firmware retires the old slot,
since such a record sets RETIRED and not REPLAY. Firmware that reads REPLAY
for every reject of a record whose tag passed should stay on ECO 2, and
firmware that uses neither flag runs on any revision.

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
* The routed base layout has 3,351 hold buffers, 2.8 % of its 121,231
  cells (fillers aside), against 6,897 in release 1.0. Since the chains are
  stitched by clock leaf, 355 of them sit on scan links (4,152 before). Of
  the rest, most pad paths from input ports: the pass-through bits take about
  two each for the 20 ps margin of the port repair, and the management slices'
  leaves arrive some 40 ps after the register that the input budget counts
  from. Sibling clock-gate branches that differ by 25 to 31 ps at global route,
  and SRAM clocks that lead the registers by 12 ps at FF where the tree stage
  aims at 40, add the others (*Hold buffers of release 1.0*). These are later
  area work.
* ``test_mode`` drives a port buffer like every other input on the layouts
  of all four revisions. On the second routed layout it had met an
  inverter directly (*Second routed layout*).
* ECO 3 used 20 of the 84 spare cells (16 of the configuration island's 42,
  4 of the commit island's). The configuration island has no OR2 left, so a
  further metal change there would build its ORs from NAND2 and inverters.
  Sign-off counts no rewired cell, so ECO 3's bound of 400 changed cells is
  held by ``make eco-disturbance``, which counts 23 (*ECO 3*).
* ``make target-check`` reports a path skew of 174.7 ps on clk_core at SS,
  27 ps of uncertainty included, on a path from a register to a clock gate,
  which the tree reaches early, against 35.4 ps over all registers (*Release
  1.1*). On the layout of c76dfaa the worst such
  path ran from a control register of a lane's hold-buffer ring to the clock
  gate of a buffer entry. The specification gives no skew budget, so the
  figure is reported and not judged. Setup and hold on that path are met.
* Hold at FF is met with +7.3 ps inside the block (+6.1 ps in release 1.0). Timing the block flat at
  the chip can read hold a few picoseconds worse than the block alone, so the
  chip should time the block's port paths at FF with its own tree and not
  count on more than that margin.
