# Global routing on M2 to M7, repair on global-route parasitics at SS and FF, incremental reroute

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock_report.tcl
set_thread_count $threads

read_db $pnr_dir/4_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]

# M8 and M9 carry only the grid
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- first route

global_route -congestion_iterations 100 -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------- repair

global_route -start_incremental
repair_design_all_nets
repair_setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_port_hold
if {[llength $slvt_free_units]} { units_off_slvt }
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_final.rpt
check_placement -verbose

# ---------------------------------------------------------------- reports

estimate_parasitics -global_routing
clock_report $report_dir/grt_clocks.rpt
hold_cell_report $report_dir/grt_hold_cells.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/grt_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/grt_hold_$corner.rpt
}
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_design_area
report_cell_usage > $report_dir/grt_cells.rpt

write_db $pnr_dir/5_1_grt.odb
write_def $pnr_dir/5_1_grt.def
write_guides $pnr_dir/5_1_grt.guide
