# Paths from the test controller and the reset synchronizers' hold flops to
# their loads on the routed layout, in one mode at SS and FF: for each source
# flop, the endpoints in its fan-out, how many of them are timed, and the
# worst setup and hold slack among them.

source [file join [file dirname [info script]] settings.tcl]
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

# source flops, found by name
set sources {}
foreach pattern {u_test.* u_core_reset.*hold_q* u_west_reset.*hold_q* u_east_reset.*hold_q*} {
  foreach inst [get_cells -hierarchical $pattern] {
    if {[get_property [get_lib_cells -of_objects $inst] is_sequential]} {
      lappend sources $inst
    }
  }
}
if {[llength $sources] == 0} {
  error "no source flop found"
}

set out [open $report_dir/test_entry_paths_$mode.rpt w]
puts $out [format "%-44s %6s %6s %6s %10s %10s %10s %10s" source fanout timed_s timed_f \
  setup_ss setup_ff hold_ss hold_ff]
foreach inst [lsort [lmap inst $sources { get_full_name $inst }]] {
  set pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  set ends [get_fanout -from $pin -endpoints_only -trace_arcs enabled]
  set fanout [llength $ends]
  set row [list $inst $fanout]
  set slacks {}
  foreach corner {slow fast} {
    set paths [find_timing_paths -from $pin -path_delay max -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    lappend row [llength $paths]
  }
  foreach delay {max min} {
    foreach corner {slow fast} {
      set paths [find_timing_paths -from $pin -path_delay $delay -scenes $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend slacks -
      } else {
        lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
      }
    }
  }
  puts $out [format "%-44s %6s %6s %6s %10s %10s %10s %10s" {*}$row {*}$slacks]
}
close $out
puts [read [set in [open $report_dir/test_entry_paths_$mode.rpt]]][close $in]
