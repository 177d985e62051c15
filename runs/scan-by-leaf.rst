Scan chains by clock leaf
=========================

Release 1.0 stitched the scan chains by location after global placement, before
any clock leaf existed, and 9,770 of its 21,306 scan links joined flops on two
different leaves. Those links carried 4,059 of the 4,152 scan-link hold cells
(*Hold buffers of release 1.0*). This record covers the layout work of release
1.1, which stitches the chains again once the tree stands. The RTL, the
constraints, the margins and the limits are those of release 1.0. Each attempt
was judged on the clock tree and global route stages, and then on the routed
layout with partial sign-off runs (``--only size,placement,power,slack``), all
at 8 threads.

The stitch
----------

``flow/scan_leaf_stitch.tcl`` runs inside the clock tree stage, after the SRAM
clocks are hung on the register tree and before any timing repair. It reads
the chains that placement stitched, so every chain keeps its clock, its ports
and its length, and takes the flops of each clock again in this order:

1. The leaves, each the clock buffer or gate that drives a group of clock
   pins, are cut into stripes of equal flop count from west to east, one
   stripe a chain, as placement cut the flops.
2. A chain runs north through the western leaves of its stripe and back south
   through the eastern ones, so both ends stay near the south edge, where its
   ports are.
3. Within a leaf it goes to the nearest flop, and a 2-opt pass then takes out
   the crossings that this leaves.
4. A link longer than 30 um whose flop also drives logic gets a buffer beside
   that flop, so the long scan wire hangs off the functional net.

Buffers that placement's repair had put on a scan link alone are removed. The
flow's chain report and the scan targets of the floorplan check now read the
clock tree stage's chains (``reports/scan_chains.rpt``, ``make
floorplan-check`` on ``4_cts.def``). The stitch report, ``scan_leaves.rpt``,
gives for each clock the leaves, the fewest leaf changes, and the leaf changes
and link wire before and after:

.. code-block:: text

   clock      flops leaves chains fewest_changes placed_changes placed_wire_um   leaf_changes  leaf_wire_um
   clk_dp      1248     33      3           30            543          5252             32          2645
   clk_core   20101    726     40          686           9227         38031            724         44537

So the chains change leaf 756 times, 40 more than the bound of 716, because
chains of fixed length cut 40 leaves. The link wire, as the Manhattan distance
between neighbours in a chain, grows from 43,283 to 47,182 um. A leaf is
about 10 um square and a stripe about one leaf wide, so the walk up and back
down a stripe steps over a leaf each time, where placement's walk took flops
from both halves of a thinner stripe.

Attempts
--------

==================================  ============  ===========  ===========  ==========  ==========
attempt                             scan-link     all hold     setup SS,    hold FF,    power TT,
                                    hold cells    cells        sign-off     sign-off    workload
==================================  ============  ===========  ===========  ==========  ==========
release 1.0                         4,152         6,897        +14.5 ps     +6.1 ps     236.56 mW
leaf stitch                         345           3,257        (+17.6 ps)   (+7.6 ps)   not run
and long links buffered             385           3,298        +22.8 ps     +8.0 ps     237.06 mW
and SLVT/LVT recovery, 5 ps         385           3,298        +10.1 ps     +7.9 ps     236.57 mW
and 2-opt in the leaves             355           3,351        +4.8 ps      +7.1 ps     236.34 mW
recovery floor 15 ps                355           3,351        +4.7 ps      +7.0 ps     236.40 mW
SLVT to LVT alone, floor 15 ps      355           3,351        +22.5 ps     +7.3 ps     236.44 mW
==================================  ============  ===========  ===========  ==========  ==========

Figures in parentheses are the flow's own final timing, where no sign-off ran.

The first stitch connected every scan input straight to the flop before it.
Before repair, setup at SS read -148.6 ps on 564 endpoints, against -8.2 ps
on 6 in release 1.0, because some links jumped a macro column and hung up to
190 um of wire on Poly1305 flops that start critical paths. The clock tree
stage's repair closed it but resized 25,332 cells. With a buffer on each link
over 30 um whose flop drives logic too (188 links), the same point read
-34.8 ps on 81 endpoints and the repair resized 206 cells, against 130 in
release 1.0.

That layout had half the hold cells of release 1.0 and 0.5 mW more power. The
hold cells take only 0.32 mW in all (sign-off's ``power/instances.tsv``),
so removing 3,600 of them saves 0.03 mW. The rise came from the global route
stage's setup repair: in release 1.0 it ended worse than it began, on the
reset path to ``tr_out_tvalid``, and was taken back, while here it was kept,
with 12,601 threshold changes that left 15,311 SLVT cells against 12,188.

The closure stage, which already swaps thresholds for setup on the routed
layout, therefore recovers power on the base: an SLVT cell whose outputs keep
40 ps of setup slack at SS goes to LVT, and a swap that brings a path under
the worst slack before recovery, or 15 ps where that is lower, goes back. A
swap keeps the footprint and the routes. The first version also took LVT to
RVT and aimed at the closure margin of 5 ps. It saved 0.48 mW but sign-off
read a path from ``u_tx.u_capture.read_pointer`` into ``u_tx.held_word`` at
+4.7 ps where the flow read +15 ps, through an RVT gate driving a long net.
Moving LVT cells to RVT saved nothing measurable (236.58 mW with two steps
against 236.57 mW with one), so recovery now takes SLVT to LVT alone.

The 2-opt pass shortened the link wire by 3,100 um, and switching power fell
by 0.21 mW in the same run. Every link toggles with the functional data of
the flop that drives it, so the scan wire costs power in every mode.

Hold repair margin
------------------

The margin stays at 8 ps on top of the 8 ps uncertainty. The correlation in
*Hold buffers of release 1.0* shows the global-route estimate up to 8.7 ps
optimistic where it decides repair, and today the repair's padding covers
that. With the chains by leaf, the global route stage adds 1,209 hold cells
to the clock tree stage's 2,142 (225 of them on scan links), where release
1.0 added 3,442 to 3,455.

Before and after
----------------

The figures of release 1.1 below were renewed by runs of the sign-off with
``--record`` at each level (``size``, ``placement``, ``power``, ``slack`` and
``routing``, and ``frozen`` and ``goals`` for the ECOs) on the layouts of
commit e13c53b, and the flow's own reports of the same layouts. The endpoint
counts and the exception figures were not renewed, since the layout change
adds no register, port or exception.

=========================================  ====================  ====================
figure, base                               release 1.0           release 1.1
=========================================  ====================  ====================
hold cells on scan links                   4,152 (244.7 um2)     355 (21.5 um2)
hold cells on flop data inputs             1,799 (110.3 um2)     1,890 (115.6 um2)
hold cells on macro inputs                 282 (16.8 um2)        365 (21.6 um2)
other hold cells                           664 (41.5 um2)        741 (45.8 um2)
all hold cells                             6,897 (413.2 um2)     3,351 (204.5 um2)
scan links across two leaves               9,770 of 21,306       756 of 21,306
placed cells with a function               114,698               111,309
routed cells, taps in, fillers out         124,620               121,231
standard cell area                         17,433.1 um2          17,253.6 um2
SLVT share of the cells with a function    10.63 %               6.94 %
power on the workload at TT                236.56 mW             236.44 mW
of it internal                             115.37 mW             115.27 mW
of it switching                            19.12 mW              19.15 mW
of it leakage                              4.07 mW               4.02 mW
setup at SS, func                          +14.5 ps              +22.5 ps
hold at FF, func                           +6.1 ps               +7.3 ps
setup at SS, shift                         +7.51 ns              +7.48 ns
routed wire                                1,292,666 um          1,301,275 um
scan link wire, flop to flop               43,283 um             47,182 um
chain lengths                              416 (3), 502 and 503  unchanged
ECO 1: added, removed, resized, moved      256, 6, 3, 0          275, 6, 0, 0
ECO 2: added, removed, resized, moved      77, 0, 0, 0           81, 0, 0, 0
=========================================  ====================  ====================

Why each figure moved:

* The scan-link hold cells fell by 91 % because only 756 links now join two
  leaves. About half of them capture later than they launch (381), and those
  take 238 of the 355 cells; the links from the ``scan_in`` buffers take 79.
* The other hold cells rose by 251. The global route stage's setup repair was
  kept this time and made 12,601 cells faster, short paths among them, so the
  hold repair after it padded more data and macro inputs.
* Cells and standard cell area fell with the hold cells (3,546 fewer,
  209 um2), less the 176 buffers on long scan links.
* Internal and leakage power fell with the 8,022 cells that the closure stage
  took from SLVT to LVT. Switching power rose by 0.03 mW: the scan links are
  3,899 um longer and toggle with their flops' data, while 3,546 hold cells
  went, which took little power (0.32 mW for all 6,897 in release 1.0).
* Setup at SS rose because the kept global-route repair won slack that the
  recovery, which stops 15 ps above zero at the flow's timing, left in place.
  Shift setup lost 28 ps to the slower LVT cells, with 7.48 ns to spare.
* Hold at FF was set in release 1.0 by a flop-to-flop path of a lane's unwrap
  ring (``beat[38]`` from one buffer entry to the next), whose two flops hang
  on different leaves. In release 1.1 it is set by an input port path, from
  ``tr_in_tdata[123]`` into ``u_rx.u_slice``, at +7.3 ps.
* The routed wire grew by 0.7 %, most of it the longer scan links and the
  wires of the link buffers.
* ECO 1 needs 66 repair cells against 47, because its new logic lands among
  cells that the recovery made slower, and no threshold swap at closure; its
  flow setup at SS is +9.4 ps against the base's +15.2 ps. ECO 2's new flops
  join chain 17 and need 39 repair cells against 35.
