Second routed layout
====================

This run took the RTL of commit 7d4ad6a through synthesis (94,280 cells,
21,347 flops, 30 macros) and the whole flow at 8 threads, with the flow
scripts of commit a7f275c. ``make final`` took 3 minutes 30 seconds from
synthesis to the GDS. The die grew to 278.6 x 209.5 um with the netlist,
and the bump feed points were written again for it.

The run closes the three sign-off misses of the first routed layout: hold
on one port input, slew on the scan-enable nets and ports with no buffer.

Figures by stage
----------------

Setup is at SS and hold at FF, both in func with 5% OCV. Cells count every
instance but taps and fillers, macros included, and area is that of all
cells but fillers. Wall times are those of each stage's session, and peak
memory is the largest that a step of the stage reported.

=========  ==========  ========  =========  =========  ====  ========  ========  =======  ========
stage      setup WNS   TNS       hold WNS   edges      DRC   cells     area um2  wall s   peak GB
=========  ==========  ========  =========  =========  ====  ========  ========  =======  ========
place      +28.6       0         -          379        -     105,794   40,899    about 40 1.3
cts        +21.2       0         +7.5       -          -     110,074   41,321    30       1.8
grt        +30.8       0         +8.3       499        -     113,763   41,579    29       2.2
route      +33.7       0         +7.9       -          0     113,763   41,579    19       2.9
=========  ==========  ========  =========  =========  ====  ========  ========  =======  ========

Times are in ps, on ideal clocks at placement, estimated wires at the tree
and global route, and extracted parasitics on the routed layout. The edges
column counts the gcell edges over the adjusted capacity, all with free
tracks left. Global routing ended with no overflow, and the detailed router
closed with no violation in its own check after routing. The shift mode
meets setup by 7.5 ns and hold by the same 7.9 ps as func. The flow reads
no slew, capacitance or fanout violator in either mode.

=====================  =====  =====
hold cells feeding     cts    grt
=====================  =====  =====
SRAM inputs            33     71
scan inputs (SI)       1,395  4,062
data inputs (D)        1,375  1,886
other pins             497    736
total                  3,300  6,755
=====================  =====  =====

The data and other columns grew against the first layout (1,492 and 149 at
global route), since the port paths are now padded to 20 ps.

Before and after
----------------

=======================================  ===============  ===============
figure                                   first layout     second layout
=======================================  ===============  ===============
flow, setup WNS at SS (routed)           +14.1 ps         +33.7 ps
flow, hold WNS at FF (routed)            +8.1 ps          +7.9 ps
sign-off, setup slack                    +25.4 ps         +47.1 ps
sign-off, hold slack                     -1.0 ps          +7.8 ps
sign-off, pins over the 320 ps slew      121              0
sign-off, ports without a buffer         784              0
cells at global route                    114,347          113,763
hold cells at global route               6,820            6,755
port buffers                             0                1,906
=======================================  ===============  ===============

The first layout came from the netlist of commit 8f3cff0, so the cell
counts compare two netlists as well as two flows.

Causes and fixes
----------------

**Ports without a buffer.** Placement built no port buffers, so 784 ports
met a flop or gate directly. Placement now buffers every input and output
after the scan chains are stitched, with the test pins' case analysis
lifted for that step. The slice and pass-through flops stand in regions
along their edges, and the legalizer keeps cells of no group out of a
region, so the first try left the buffers 20 um inside their flops and
setup at placement started from -511 ps on the management output slice.
Each buffer now joins the region of the cells on its nets, or of those one
gate further (the pass-through inputs meet a reset gate, and the outputs
leave through an inverter), and 1,757 of the 1,906 do. Setup repair later
rebuilt logic on mg_in_tvalid and put a gate on the port, and in a next run
took the buffer of dp_s2n_in[29] out, so the buffers and the nets between
them and their ports are now kept from repair. The final step lists the
ports that meet anything but a buffer.

**Slew on the scan-enable nets.** Both modes hold scan_en and test_mode by
case analysis, and repair passes over constant nets, so the SE pins kept
slews of up to 433 ps at SS. Design repair at placement and at global route
now runs with the case analysis lifted and set again afterwards, which
builds buffer trees on scan_en and on the core's scan enable.

**Hold at port inputs.** Sign-off reads the port budgets in one session a
corner and takes as reference the register nearest the mean at that
corner. The flow's two-corner session took one that arrived 9 ps later at
FF, so an input padded to the 8 ps margin missed by 1 ps. In a trial run
with a 15 ps margin on port paths, sign-off's reference stood 12 ps ahead
of the flow's and the worst port path passed by 3.1 ps. After the common
hold repair, the paths from the ports are now repaired again to 20 ps, with
the paths from registers and macros set aside by false paths for that pass
alone.

**Picture.** Every std-cell outline was drawn, so the routed picture was a
dark block. The cell area is now one light merged shape, the macros keep a
frame, and on a routed layout only the M5 and M7 signal wires of 40 um and
more are drawn, most of them the pass-through bits.

Other checks
------------

The final netlist (scan stitched, port buffers, hold cells, fillers and
taps) is equivalent to the RTL, with scan_en held at 0 and the scan outputs
taken off both sides; the check read the fillers and taps without help.
Earlier trials of it failed only because the synthesized netlist then in
the build folder came from an older RTL than the working tree, so that run
compared two different designs.

The floorplan check passes on the placed layout (42 of 42). It first
reported three broken scan chains on a trial layout, where setup repair had
put a CKINVDCx20 into a scan link, which its trace did not follow. The
early sign-off on the placed DEF passes lock, placement, exceptions,
constrained and sdc.

Sign-off
--------

``signoff run signoff/smse.toml --only slack,electrical`` on this layout,
from ``build/signoff/route2``:

=============  =======  =====================================================
check          result   figures
=============  =======  =====================================================
slack          PASS     42 of 42 items; setup +47.1 ps at SS, hold +7.8 ps
                        at FF, in both modes
electrical     PASS     13 of 13 items; no slew or capacitance violator, a
                        buffer at every port that switches
=============  =======  =====================================================

Each check took about 9 minutes. The worst hold path at FF now runs
between two registers (rst_lane[0] to u_control.u_config.rsp_data[9]), and
no port path is among the ten worst there. The flow read +33.7 ps of setup
where sign-off reads +47.1 ps, and +7.9 ps of hold against +7.8 ps. The
whole sign-off of this layout is recorded in the first sign-off record.

What remains
------------

The fillers and the 30 SRAM clock buffers of this layout have their supply
pins on no net, which the flow's own checks did not look for and the whole
sign-off found (788,008 pins). Placement had kept every net of a port
buffer from repair, VDD and VSS among them, and global_connect can't join a
cell to a kept net. The flow now keeps only the signal nets, and the final
step counts bare supply pins. The layout has not been rebuilt since.

test_mode still meets an inverter directly on the final layout. Port
buffering did put a buffer on it, and a later placement step took that out
even though it was kept from repair; the cause was not found. Sign-off does
not count it, because both modes hold the pin constant.

.. image:: route-second.png
