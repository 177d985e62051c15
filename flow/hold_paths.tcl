# Hold paths at FF that repair will pad, apart from scan inputs, sourced in a session with the tree built

source $flow_dir/hold_trace.tcl

set records {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  set end [get_full_name [get_property $path_end endpoint]]
  if {[string match */SI $end]} { continue }
  lappend records [hold_record $path_end]
}
set records [lsort -real -index 1 $records]

set out [open $report_dir/hold_paths_${hold_stage}_fast.tsv w]
puts $out [join $hold_record_fields \t]
foreach record $records {
  puts $out [join [lmap field $hold_record_fields { dict get $record $field }] \t]
}
close $out

# counts by launch kind and leaf
set counts [dict create]
foreach record $records {
  dict incr counts "[dict get $record kind] [expr {[dict get $record same_leaf] ? {same_leaf} : {other_leaf}}]"
}
set out [open $report_dir/hold_paths_${hold_stage}_fast_summary.rpt w]
puts $out "non-scan endpoints under the hold margin at FF: [llength $records]"
foreach key [lsort [dict keys $counts]] {
  puts $out [format "%-10s %-10s %6d" {*}$key [dict get $counts $key]]
}
close $out

# the worst twenty in full
set out [open $report_dir/hold_paths_${hold_stage}_fast_worst.rpt w]
foreach record [lrange $records 0 19] {
  puts $out [join [lmap field $hold_record_fields { format "%s %s" $field [dict get $record $field] }] "  "]
  close $out
  report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 2 \
    -to [get_pins [dict get $record end]] >> $report_dir/hold_paths_${hold_stage}_fast_worst.rpt
  set out [open $report_dir/hold_paths_${hold_stage}_fast_worst.rpt a]
}
close $out
puts [read [set in [open $report_dir/hold_paths_${hold_stage}_fast_summary.rpt]]][close $in]
