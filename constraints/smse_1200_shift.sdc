# smse, 1.2 GHz speed grade (smse_1200), scan shift mode (times in ps, loads in fF)
# Shift runs at 10 ns on both clocks whatever the grade, so this mode is the 1.1 GHz block's.

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_dp -period 10000 [get_ports clk_dp]
set_clock_uncertainty -setup 30 [get_clocks clk_dp]
set_clock_uncertainty -hold 8 [get_clocks clk_dp]

# Each chain holds flops of one clock only, so no path crosses between clk_core and clk_dp here
# either, and no exception is set between them.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode on
# The tester holds scan_en high for the whole shift. Capture is not a mode of this block.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high through all of test, so the reset pins reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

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
# Every port gets a fifth of the shift period outside the block. The functional ports still
# load and drive flops while the chains shift, so they keep a delay in this mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set dp [at_mean_arrival clk_dp]
set budget 2000

# transport and management, west and east
set inputs [get_ports -filter "direction == input" {tr_* mg_*}]
set outputs [get_ports -filter "direction == output" {tr_* mg_*}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# pass-through, north and south
set inputs [get_ports {dp_n2s_in* dp_s2n_in*}]
set outputs [get_ports {dp_n2s_out* dp_s2n_out*}]
set_input_delay {*}$dp -max $budget $inputs
set_input_delay {*}$dp -min 0 $inputs
set_output_delay {*}$dp -max $budget $outputs
set_output_delay {*}$dp -min 0 $outputs

# scan ports
# Chains 0 to 2 are on clk_dp and the rest on clk_core.
set dp_chains 3
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain < $dp_chains ? $dp : $core}]
  set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# resets
# The core reset is asynchronous: bound its wire to one clk_core shift period.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 10000
# It may change at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_core_n]
# The pass-through reset likewise, within one clk_dp shift period.
set_max_delay -ignore_clock_latency -from [get_ports rst_dp_n] 10000
# It may change at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_dp_n]
