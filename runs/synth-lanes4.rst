First synthesis at full size, four lanes
========================================

We synthesized the complete RTL at commit ab40a66 (``LANES`` = 4) with
``make synth THREADS=8``: slow corner (SS, 0.63 V, 100 C), LVT, RVT and SLVT
cells together, the functional constraints, every RTL register kept under its
own name and polarity, and the instantiated clock gates kept. The run took
24 s and 1.2 GB. The netlist was then proved equal to the RTL by ``make
equiv`` (scan outputs off, ``scan_en`` held at 0, the 34 macros compared at
their pins), in 81 s.

Figures
-------

=====================================  ==========  ===========
figure                                 plan        synthesis
=====================================  ==========  ===========
cells, macros aside                    80,000      157,363
logic cells, buffers and ties aside                156,903
flip-flops                                         31,898
clock gates                                        236
macros                                 34          34
SLVT share of cells                    at most 35% 15.6%
LVT / RVT share of cells                           22.5% / 62.0%
standard-cell area                     13,000 um2  23,215 um2
worst setup slack, layout estimate                 -10 ps
worst setup slack, ideal clock                     -284 ps
=====================================  ==========  ===========

The two slacks are synthesis's own. The layout estimate counts buffer trees
on the wide nets as built. The ideal-clock figure times the netlist as it
stands, with wires by fan-out and no buffers on the reset and enable nets, so
its 20 worst endpoints all lie behind the core reset's fan-out (to the context
pipeline's bitmap write register). The estimate's latest path runs from the
core reset synchronizer to ``tr_in_tready``, through the reset gating of the
stream handshakes. That path carries the reset's whole fan-out and must still
meet the 410 ps port budget, so the gating would do better with a
synchronizer output of its own.

Cells by unit
-------------

For this table the main units were kept as modules, which adds 1.6% to the
total (159,926 cells).

========================  ========  =======  ======
unit                      cells     flops    macros
========================  ========  =======  ======
four lanes, each          30,550    5,739    2
  Poly1305 unit           15,858    1,588
  ChaCha20 core           7,328     1,416
  hold rings              2,833     1,432
  lane control            2,280     878
  MAC feeder              1,518     146
  job intake              642       279
control                   15,387    3,344    26
  in-flight tables        6,533     1,552
  context pipeline        4,445     779      10
  key store               2,423     629      16
  registers               1,427     320
  commit                  547       64
receive                   5,754     1,424
transmit                  5,394     1,117
management in             3,268     941
pass-through              3,127     1,248
management out            2,720     607
dispatch                  2,009     256
========================  ========  =======  ======

The lanes are 76% of the cells, and the four Poly1305 units alone 40%, as
the plan expected. Each lane is about twice its estimate of 14,000 cells.

What it means
-------------

The count is about twice the plan's 80,000 and inside the sign-off size
limit (1.5 times 160,000), but it is well over the 110,000 cells at which a
whole sign-off run still fits this machine's memory on ASAP7, and layout
adds hold buffers, clock tree and repair on top. The same RTL with fewer
lanes gives 123,506 cells with three lanes and 94,849 with two, both with
the clock met by the layout estimate. Only two lanes leave room under the
machine's limit, so the sizing parameter has to come down to 2, or the lane
has to get smaller, before the flow goes past placement. The floorplan is
also sized from this count, so its outline grows with it. At four lanes the
40 core scan chains would also hold 761 or 762 flops each, against about
500 planned. The sizing parameter was then set to 2.

Not checked here: hold (synthesis does not time it), the shift mode, and any
timing with a real clock tree or wires.
