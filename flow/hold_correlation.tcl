# Hold slack of every timed endpoint at one corner (fast by default), for correlation with sign-off

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set checkpoint [env_or HOLD_CHECKPOINT 5_1_grt]
read_db $pnr_dir/$checkpoint.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics

# A checkpoint from the clock tree has no routes yet, so it is routed as the
# global-route stage routes it, with no repair after. A routed layout is
# timed on its extracted parasitics (spef).
set parasitics [env_or HOLD_PARASITICS global_routing]
if {[env_or HOLD_ROUTE 0]} {
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/hold_correlation_congestion.rpt
}
if {$parasitics eq "spef"} {
  foreach corner {slow fast} {
    read_spef -corner $corner [env_or HOLD_SPEF $pnr_dir/$checkpoint.spef]
  }
} else {
  estimate_parasitics -$parasitics
}
report_worst_slack -min

# endpoint class

proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} { return port }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} { return macro }
  set port [get_name [$pin port]]
  if {[is_sequential $master] && $port in {SI D}} { return $port }
  return other
}

# one line an endpoint
#
# Clock arrivals and the data arrival are in ps from the clock edge. For a
# register path, data_ps less launch_ps is the clock-to-output and wire delay,
# and capture_ps less launch_ps the skew the check sees.
proc ps {seconds} { return [format %.3f [expr {$seconds * 1e12}]] }

# Early arrival of the rising clock at the launching register's clock pin,
# the pin ahead of its output on the path, in ps. A path from a port, or one
# whose clock pin shows no rising arrival, gets a dash.
proc launch_arrival {end start scene} {
  if {[$start is_top_level_port]} { return - }
  set pins [[$end path] pins]
  set at [lsearch -exact $pins $start]
  if {$at < 0 || $at + 1 >= [llength $pins]} { return - }
  set clock_pin [lindex $pins [expr {$at + 1}]]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $clock_pin]
  if {![regexp {\^\) r ([-0-9.]+):} $text -> early]} { return - }
  return $early
}

set table [env_or HOLD_TABLE $report_dir/hold_correlation_$checkpoint.tsv]
set out [open $table w]
puts $out [join {endpoint class slack_ps launch_ps capture_ps data_ps required_ps crpr_ps role startpoint} \t]
set scene [env_or HOLD_SCENE fast]
set count 0
foreach end [sta::find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
  set pin [$end pin]
  set start [get_property $end startpoint]
  set launch [launch_arrival $end $start $scene]
  set capture [$end target_clk_delay]
  puts $out [join [list [get_full_name $pin] [endpoint_class $pin] [ps [$end slack]] $launch [ps $capture] \
    [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps [$end check_crpr]] \
    [$end check_role] [get_full_name $start]] \t]
  incr count
}
close $out
puts "hold correlation: $count endpoints at the $scene corner written to $table"

# endpoints that the routed layout's threshold swaps can move

# A swap changes the cell's own delay and, by its input pins, the load on the
# nets ahead of it, so the cone counts from the drivers of those nets.
set swap_file [env_or HOLD_SWAPS $report_dir/closure_swaps.txt]
if {[file exists $swap_file]} {
  set through {}
  set in [open $swap_file]
  foreach line [split [string trim [read $in]] \n] {
    set inst [lindex $line 0]
    foreach pin [get_pins $inst/*] {
      if {[get_property $pin direction] eq "output"} { lappend through $pin; continue }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { continue }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] { lappend through $driver }
    }
  }
  close $in
  set cone [open [file rootname $table]_swap_cone.txt w]
  set count 0
  foreach end [sta::find_timing_paths -path_delay min -scenes $scene -through $through \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    puts $cone [get_full_name [$end pin]]
    incr count
  }
  close $cone
  puts "hold correlation: $count endpoints downstream of the threshold swaps"
}
