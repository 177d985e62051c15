RTL freeze and outline
======================

The RTL was first frozen at commit c76dfaa, after the gate-level scan
simulation called for its last change (the test-entry clear of the
configuration data and salt registers). Later changes of function are made as
ECOs on the routed database (``eco/``), and the RTL files stay as they are.

A read-through of the frozen design then found that the secure test entry and
exit were unsafe (design review T-1, T-2 and S-3), and the RTL was changed
after freeze for that reason alone. The freeze now stands at commit b91fa6b.
The outline below was kept, the base was rebuilt at it, and both ECO scripts
were replayed on the new base ("Secure test entry and exit after freeze").

The floorplan sizes the outline from the synthesized netlist at 56% of the
free rows and a 4:3 aspect (``runs/place-lanes2.rst`` gives the derivation).
For the netlist of c76dfaa it gave the outline, which was then frozen:

=========================================  =========================
figure                                     value
=========================================  =========================
synthesized cells (macros aside)           98,922
flops, of which on scan chains             21,348, 21,347
cells at the start of placement            16,485.2 um2 with taps
utilization of the free rows               55.91 %
die width x height                         280.260 x 210.870 um
die area                                   59,098.4 um2
core                                       278.100 x 208.710 um (58,042.3 um2)
aspect (height over width)                 0.752
=========================================  =========================

The die is recorded in ``flow/outline.toml`` with ``frozen = true``, and
``make target-check`` fails any later layout with another die. The bump feed
points of ``signoff/bumps.toml`` were written for this die.

The routed layout of the same commit (flow run route-third in
``runs/runs.csv``) met setup by +18.6 ps at SS and hold by +6.5 ps at FF in
the flow's own timing, with 122,229 cells, 8,323 of them hold buffers (5,165
on scan links), and no router marker.
