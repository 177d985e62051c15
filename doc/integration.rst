Integration notes
=================

These notes are for the chip team that places ``smse`` in the controller. The
block is one flat level. Its hand-off views (GDS, LEF, Liberty, netlist,
SPEF, SDC by mode) are built by ``make views``. Two revisions follow the
base as ECOs on its routed database, with the same outline, pins and clock
tree (see the ECO document): their GDS, netlist and SPEF are built by ``make
eco1-pnr`` and ``make eco2-pnr`` into ``build/eco1/pnr`` and
``build/eco2/pnr``.

Edges and pins
--------------

==========  ================================================================
edge        pins
==========  ================================================================
west        ``tr_in_*``, ``tr_out_*``
east        ``mg_in_*``, ``mg_out_*``, ``mg_irq``
north       ``dp_n2s_in``, ``dp_s2n_out`` in the pass-through window
south       ``dp_n2s_out``, ``dp_s2n_in`` in the pass-through window; clocks,
            resets and test pins outside the window
==========  ================================================================

The pass-through pins sit at the positions of the neighbours' pins: bit i of
``dp_n2s_in`` on the north edge and bit i of ``dp_n2s_out`` on the south edge
share one x, and so do bit i of ``dp_s2n_in`` (south) and ``dp_s2n_out``
(north). The window and the exact x of each bit are written by the pin script
of the flow and listed in the LEF.

Each stream has a register slice at the edge, so every port is driven from a
flop or captured in one. The port budgets of the specification are 410 ps
outside the block for the transport, 365 ps for management and 500 ps for the
pass-through, counted from the mean clock arrival at the port registers.

Clocks and resets
-----------------

``clk_core`` (909 ps) and ``clk_dp`` (1000 ps) are asynchronous to each other.
No signal crosses between them, so the chip needs no crossing logic at this
block. ``rst_core_n`` and ``rst_dp_n`` may come from any domain: each is
synchronized inside. Hold each low for at least 8 cycles of its own clock with
the clock running. A core reset alone leaves the pass-through running, and a
pass-through reset alone leaves the core running. After a core reset the block
takes no stream beat for up to 300 cycles while it clears its context and key
memories.

Secure test entry
-----------------

The block holds session keys in its key memories and, while records run, in
registers of the lanes and the key bus. The test controller keeps them off the
scan chains:

1. While ``test_mode`` is 1, key and salt read data are forced to zero.
2. When ``test_mode`` rises, every register that holds key material is cleared
   on the next ``clk_core`` edge.
3. The internal scan enable of the core chains is ``scan_en`` gated by the end
   of that clear, so a tester must give at least two ``clk_core`` cycles with
   ``test_mode`` at 1 before shifting.

The test controller's own flops and the reset synchronizers are not on any
chain. ``test_mode`` must be 0 in functional operation, and the chip should
tie it low outside test. A record in flight when ``test_mode`` rises has an
undefined result, so after test mode the chip must assert ``rst_core_n`` and
firmware must load the keys and salts again.

Power and bumps
---------------

The block is fed from the chip's bump array over M9. The drop analysis assumes
each rail on its own bump grid with a pitch of 50 um in x and y, the VDD grid
offset from the VSS grid by 25 um in both directions, and each bump's pad
footprint on the M9 straps as its feed points. The drop limit of the
specification is 3% of the supply on each rail at this level. In the chip the
package and the bump grid add their own drop, so the chip's budget must leave
the block this share.

The macros are counted at 3 mW for each 256x64 and 5 mW for each 256x128.
