# Timing of the routed layout in one mode at SS and FF on the extracted parasitics, and that mode's SDC as read

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock_report.tcl
set_thread_count $threads

set mode [env_or TIMING_MODE func]
set mode_sdc [dict get [list func $func_sdc shift [env_or SDC_SHIFT $project_dir/constraints/smse_shift.sdc]] $mode]

read_db $pnr_dir/final.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $mode_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/final.spef
}

clock_report $report_dir/final_clocks_$mode.rpt
if {$mode eq "func"} {
  hold_cell_report $report_dir/final_hold_cells.rpt
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/final_setup_${mode}_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/final_hold_${mode}_$corner.rpt
}

set summary [open $report_dir/final_timing_$mode.rpt w]
foreach corner {slow fast} {
  set setup [lindex [lsort -real [lmap end [find_timing_paths -path_delay max -scenes $corner -group_path_count 1] { get_property $end slack }]] 0]
  set hold [lindex [lsort -real [lmap end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] { get_property $end slack }]] 0]
  puts $summary [format "%-6s %-5s setup %8s ps  hold %8s ps" $mode $corner $setup $hold]
}
close $summary
puts [read [set in [open $report_dir/final_timing_$mode.rpt]]][close $in]
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits_$mode.rpt

file mkdir [env_or VIEWS_DIR $project_dir/build/views]
write_sdc -map_hpins [env_or VIEWS_DIR $project_dir/build/views]/smse_$mode.sdc
