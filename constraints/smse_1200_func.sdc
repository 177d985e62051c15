# smse, 1.2 GHz speed grade (smse_1200), functional mode (times in ps, loads in fF)
# The grade is the function of ECO 3 at clk_core 833 ps. Everything but the core clock's period
# is as in the 1.1 GHz block: the outside port budgets are the neighbours' own delays, which do
# not shrink with this clock, and clk_dp stays at 1000 ps.

# clocks
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_dp -period 1000 [get_ports clk_dp]
set_clock_uncertainty -setup 30 [get_clocks clk_dp]
set_clock_uncertainty -hold 8 [get_clocks clk_dp]

# No exception is set between clk_core and clk_dp, because no path crosses between them. A
# crossing added by mistake then shows up as a failing timed path.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode off
# Both pins are held low in functional operation. Scan shift is not timed in this mode.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass of test mode is not timed in this mode. The test controller
# synchronizes test_mode, so its key clear and core hold are timed here too.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical timing view, so they get 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set dp [at_mean_arrival clk_dp]

# transport, west
set inputs [get_ports -filter "direction == input" tr_*]
set outputs [get_ports -filter "direction == output" tr_*]
set_input_delay {*}$core -max 410 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 410 $outputs
set_output_delay {*}$core -min 0 $outputs

# management, east
set inputs [get_ports -filter "direction == input" mg_*]
set outputs [get_ports -filter "direction == output" mg_*]
set_input_delay {*}$core -max 365 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 365 $outputs
set_output_delay {*}$core -min 0 $outputs

# pass-through, north and south
set inputs [get_ports {dp_n2s_in* dp_s2n_in*}]
set outputs [get_ports {dp_n2s_out* dp_s2n_out*}]
set_input_delay {*}$dp -max 500 $inputs
set_input_delay {*}$dp -min 0 $inputs
set_output_delay {*}$dp -max 500 $outputs
set_output_delay {*}$dp -min 0 $outputs

# scan ports
# Chains 0 to 2 are on clk_dp and the rest on clk_core. The scan outputs show the last flop of
# each chain in this mode too, so they keep a small budget, which the flow meets with ease.
set dp_chains 3
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain < $dp_chains ? $dp : $core}]
  set_input_delay {*}$clock -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# resets
# The core reset is asynchronous and synchronized inside: bound its wire to one clk_core period.
# The rule is the 1.1 GHz block's, at this grade's period: the reset pin also clears the
# synchronizers that hold the stream handshakes and the interrupt (tr_out_tvalid, tr_in_tready,
# mg_out_tvalid, mg_in_tready, mg_irq) low at once, so its way to those ports, with the port's
# outside delay, must settle within one core cycle: the neighbour samples them on a core edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 833
# It may change at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_core_n]
# The pass-through reset likewise, within one clk_dp period.
set_max_delay -ignore_clock_latency -from [get_ports rst_dp_n] 1000
# It may change at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_dp_n]
