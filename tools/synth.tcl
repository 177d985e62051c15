# gatesyn script: RTL to a flat netlist at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries
# The first library sets the units (ps, fF), and the macros, in ns and pF, come last in the list.
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_lef -tech $::env(LEF_TECH)
read_lef -library [concat $::env(LEF_CELLS) $::env(LEF_MACROS)]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells
# Scan flops replace the plain ones after the floorplan, so synthesis does not use them.
set_dont_use [concat $::env(DONT_USE) SDF*]

# registers
# Registers that are constant or equal from reset on stay, one cell for each register bit of
# the RTL, because sign-off compares the netlist with the RTL register by register.
# An ECO made on a routed layout keeps the registers of that layout where the RTL still has
# them, so that its equivalence check finds the same registers on both sides.
if {[info exists ::env(SYNTH_REGISTERS_LIKE)]} {
  set_register_policy -like $::env(SYNTH_REGISTERS_LIKE) keep
} else {
  set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_dp_n}

# sources
set list [open $::env(SYNTH_FILES)]
set sources [split [string trim [read $list]] \n]
close $list
read_rtl -top $top {*}$sources
link_design

# Clock gates that the RTL places stay, also where their enable turns out constant.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# results
report_results
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# cell counts
set cells 0
set macros 0
set buffers 0
set ties 0
set flops 0
set gates 0
set slvt 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  incr cells
  if {[get_property $cell is_buffer]} { incr buffers }
  if {[string match TIE* $name]} { incr ties }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[string match *_SL $name]} { incr slvt }
}

set counts [open $out/counts.txt w]
puts $counts [format "%-40s %8d" "cells, macros aside" $cells]
puts $counts [format "%-40s %8d" "logic cells, buffers and ties aside" [expr {$cells - $buffers - $ties}]]
puts $counts [format "%-40s %8d" "flip-flops" $flops]
puts $counts [format "%-40s %8d" "clock gates" $gates]
puts $counts [format "%-40s %8d" "buffers" $buffers]
puts $counts [format "%-40s %8d" "tie cells" $ties]
puts $counts [format "%-40s %8d" "macros" $macros]
puts $counts [format "%-40s %8.1f" "SLVT cells, percent" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
close $counts
