# Settings of the 1.2 GHz speed grade (smse_1200), read after flow/settings.tcl
#
# The grade is the base's flow on the function of ECO 3 with clk_core at 833 ps. What is not
# set here is the base's: outline, pins, macro columns, power grid and bumps, pass-through
# regions, scan chains, spare islands, hold margin.

# macro powers for the drop estimate, scaled from 1.1 to 1.2 GHz and rounded up, as the
# grade's limits give them, in watts
set macro_power(fakeram_256x64) 3.3e-3
set macro_power(fakeram_256x128) 5.5e-3
