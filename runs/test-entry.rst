Secure test entry and exit after freeze
=======================================

A read-through of the frozen design found two faults in test mode (design
review T-1 and T-2). The key clear was a one-cycle pulse made from the
unsynchronized ``test_mode`` pin and timed in neither mode, so a tester
raising ``test_mode`` just before an edge could clear the near key registers
but not the far ones and still open the scan enable a cycle later. And keys
stayed in the key macros through test mode, so a state shifted in could run
under a real key when ``test_mode`` fell without a reset.

The RTL was changed after freeze for this (commits 7faf274, a3b26eb and
b91fa6b, the new freeze). ``test_mode`` now passes a two-flop synchronizer in
the test controller. Four flops, one for ``mg_in``, one for the control unit
and one for each lane, hold the key clear for as long as the synchronized
level is high, so the clear is an ordinary register path. The core scan
enable opens a cycle after the clear is in force. A hold flop, set in test
mode and cleared only by a core reset with ``test_mode`` low, is registered
beside each of the three core reset synchronizers and keeps the core in
reset from the moment ``test_mode`` falls. The ``test_mode`` masks on the key
reads, which were untimed, are gone.

The first gate-level scan simulation of the new entry failed: both lanes
shifted out salt words from the ChaCha20 core's held nonce (design review
S-3). That register copied the lane's nonce on every clear edge and kept the
last one, which the old one-cycle clear had hidden behind two functional
edges. The clear now empties it too, and the simulation passes.

Rebuild at the frozen outline
-----------------------------

The first rebuild came out on a 278.910 x 209.790 um die. The floorplan had
always sized the die from the netlist at 56% utilization, and the frozen
outline was only the die that the netlist of c76dfaa gave; the smaller
netlist gave a smaller die, which the die-area goal of the limits rejects.
The floorplan now takes the die from ``flow/outline.toml`` once it is frozen,
and the utilization follows the netlist (54.85% of the free rows, against
55.91% for the netlist that sized the outline). The target check judges the
56% at freeze, where it sized the die, and reports the present figure.

At the frozen die the reset pin's path to ``tr_out_tvalid`` missed its
budget by 5.5 ps at SS. The pin is on the south edge at x = 175 um and the
output on the west edge, and the path runs through the test-mode bypass of
the west reset synchronizer, which the constant ``test_mode`` does not cut
because synthesis merged the bypass into an OA222 gate. A closure stage on
the routed layout (``flow/closure.tcl``) now changes cells on failing paths
to a faster threshold of the same footprint, so no wire moves, and the final
stage applies the swaps. Five swaps, three of them on the reset pin's
buffers, gave +5.9 ps. The ECO layouts run the same step on their final
database.

=====================================  ===============  ===============
figure (flow's own timing)             route-third      rebuild
=====================================  ===============  ===============
RTL                                    c76dfaa          b91fa6b
synthesized cells, macros aside        98,922           94,777
flops                                  21,348           21,361
die                                    280.260 x        280.260 x
                                       210.870 um       210.870 um
utilization at start of placement      55.91 %          54.85 %
setup, func, SS                        +18.6 ps         +5.9 ps
hold, func, FF                         +6.5 ps          +7.6 ps
routed cells, fillers aside            122,229          124,620
hold cells after global route          8,323            6,897
of them on scan links                  5,165            4,152
threshold swaps of the closure stage                    5
router markers                         0                0
=====================================  ===============  ===============

The synthesized count fell by about 4,100 cells, far more than the change
itself adds or removes. Synthesis mapped unchanged logic differently, as at
the last RTL change, which added about 4,600 cells, mostly by remapping.

Paths of the clear and the hold
-------------------------------

``flow/test_entry_paths.tcl`` lists, for each flop of the test controller and
each hold flop of the reset synchronizers, the endpoints in its fan-out, how
many of them have a timed path, and the worst slack, on the routed layout
with its extracted parasitics. In the functional mode:

=====================================  ======  =====  =========  ========
source flop                            fanout  timed  setup SS   hold FF
=====================================  ======  =====  =========  ========
``u_test.u_test_sync.meta``            1       1      +765.9 ps  +18.5 ps
``u_test.u_test_sync.sync_out``        6       6      +559.1 ps  +38.5 ps
``u_test.key_clear[0]`` (mg_in)        256     256    +151.1 ps  +63.7 ps
``u_test.key_clear[1]`` (control)      802     802    +123.6 ps  +70.1 ps
``u_test.key_clear[2]`` (lane 0)       3,920   3,920  +101.3 ps  +54.2 ps
``u_test.key_clear[3]`` (lane 1)       3,920   3,920  +127.0 ps  +49.8 ps
``u_test.clear_in_force``              1       1      +768.3 ps  +18.3 ps
``u_test.core_hold``                   4       4      +473.6 ps  +32.7 ps
``u_core_reset`` hold                  8       8      +269.3 ps  +122.4 ps
``u_west_reset`` hold                  2       2      +124.0 ps  +64.0 ps
``u_east_reset`` hold                  3       3      +117.5 ps  +91.5 ps
``u_test.scan_open``                   1       0
=====================================  ======  =====  =========  ========

Every endpoint of the clear and the hold is timed, with at least +101.3 ps of
setup slack at SS (``make test-entry-paths`` on the layout at the frozen
outline). ``scan_open`` reaches only the gate that joins it with
``scan_en``, which the functional mode holds at 0. In the shift mode the
same script finds ``scan_open`` timed to all 20,217 core scan enables with
+7.81 ns, and the clear timed to every key register as well, since the core
scan enable comes from a flop.

Checks
------

=====================================  ==============================================
check                                  result on the rebuilt base
=====================================  ==============================================
``make equiv``                         equivalent, with ``scan_en`` held at 0
``make scan-sim``, flush               pass, 43 chains
``make scan-sim``, entry               pass after S-3; exit closed the streams for
                                       216 cycles until ``rst_core_n``
``make scan-sim``, ``scan_en`` with    pass, no core flop enabled before the fifth
``test_mode``                          edge
``make scan-sim-bad``                  each of four bad netlists fails its test
``make reset-x-sim``, ``-bad``         pass, and the bad case fails
=====================================  ==============================================

``test_mode`` now meets a port buffer (``BUFx3``) on the layout, like every
other input.

Both ECOs replayed
------------------

Both ECO scripts ran unchanged in function on the rebuilt base, and both
routed netlists were proved equal to their patched RTL (``make eco1-equiv``,
``make eco2-equiv``). One script change was needed: the rebuilt base maps
IRQ_STATUS and IRQ_MASK without the synchronous-reset flop, so ECO 2's new
bit 8 flops now take the name that synthesis of the changed RTL gave them,
whatever suffix it chose. ECO 1's ``[frozen]`` list names the six gates that
its script removes by their new names. Without the closure step, ECO 1's
layout missed setup by 3.1 ps on a path through its new commit logic.

======================================  ============  ============
figure (``make eco-disturbance``)       ECO 1         ECO 2
======================================  ============  ============
cells added                             256 (254)     77 (38)
cells removed                           6 (9)         0 (0)
cells resized (threshold swaps)         3             0
cells moved                             0             0
nets rerouted                           407           72
die and macros                          unchanged     unchanged
setup, func, SS, flow                   +5.9 ps       +5.9 ps
hold, func, FF, flow                    +7.6 ps       +7.6 ps
======================================  ============  ============

Figures in parentheses are those of the first ECO runs on the old base
("ECO 1: old key records rejected" and "ECO 2: replay flag and mask bit").
The ECO scan simulations pass the flush, entry and early tests on both
netlists.
