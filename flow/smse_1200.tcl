# Settings of the 1.2 GHz speed grade (smse_1200), read after flow/settings.tcl
#
# The grade is the base's flow on the function of ECO 3 with clk_core at 833 ps. What is not
# set here is the base's: outline, pins, macro columns, power grid and bumps, pass-through
# regions, scan chains, spare islands, hold margin.

# macro powers for the drop estimate, scaled from 1.1 to 1.2 GHz and rounded up, as the
# grade's limits give them, in watts
set macro_power(fakeram_256x64) 3.3e-3
set macro_power(fakeram_256x128) 5.5e-3

# Poly1305 stays in LVT and RVT (design review DR-19): its four arrays are a third of the
# cells, so SLVT on them would take the budget of 35% that the ChaCha20 loops, the context
# check and the port paths need. Every stage's setup repair ends with its cells off SLVT, and
# the threshold swaps after routing leave them alone.
set slvt_free_units {{\.u_poly1305\.}}

# Setup margins of the repairs before routing, wider than the base's 10 ps at placement and
# 5 ps on the tree and global routes: the Poly1305 paths, in LVT and RVT, lost 27 ps from
# placement to global route in the grade's trial with the base's margins.
set place_setup_margin 30.0
set setup_margin 15.0
