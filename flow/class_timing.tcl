# Timing by path class at one checkpoint: the worst setup slack at SS and hold slack at FF of
# each class of the design's paths, with the failing endpoints and their total, and the worst
# path of each class in full, cell by cell.
#
# Environment, besides what flow/settings.tcl reads:
#   CLASS_DB          the layout to time (default PNR_DIR/final.odb)
#   CLASS_PARASITICS  spef, placement or global_routing (default spef)
#   CLASS_SPEF        parasitics for spef (default the layout's name with .spef)
#   CLASS_ROUTE       1 to route a placed or clock-tree checkpoint globally first, as the
#                     global-route stage does, with no repair after (default 0)
#   CLASS_TREE        1 if the layout has its clock tree (default 1); before it clocks are ideal
#   CLASS_NAME        name of the report files (default class_timing)
#
# Every timed endpoint falls into the first class whose rule it matches. A rule names the
# startpoint or the endpoint by a pattern on the full pin or port name.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set db_file [env_or CLASS_DB $pnr_dir/final.odb]
set parasitics [env_or CLASS_PARASITICS spef]
set name [env_or CLASS_NAME class_timing]

read_db $db_file
read_corner_libraries
set ::clock_tree_built [env_or CLASS_TREE 1]
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[env_or CLASS_ROUTE 0]} {
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/${name}_congestion.rpt
}
switch $parasitics {
  spef {
    set spef [env_or CLASS_SPEF [file rootname $db_file].spef]
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
  placement - global_routing {
    estimate_parasitics -$parasitics
  }
  default {
    error "CLASS_PARASITICS is $parasitics, not spef, placement or global_routing"
  }
}

# ---------------------------------------------------------------- classes

# name, description, then pairs of side (start, end or both) and pattern; a class with
# several pairs takes a path that matches all of them
set classes {
  tready        "mg_out_tready to the management output register"
                {start {^mg_out_tready$}}
  reset_out     "rst_core_n to output ports (tr_out_tvalid among them)"
                {start {^rst_core_n$} end {^[a-z_]+(\[[0-9]+\])?$}}
  reset_in      "rst_core_n to registers"
                {start {^rst_core_n$}}
  context_check "context check (check_ok)"
                {end {u_control\.u_context\.check_ok}}
  chacha_round  "ChaCha20 half round, state to state"
                {start {u_chacha\.state\[} end {u_chacha\.state\[}}
  chacha_other  "other ChaCha20 paths (keystream, key, step)"
                {end {u_chacha\.}}
  poly1305      "Poly1305"
                {end {u_poly1305\.}}
  key_salt_bus  "key and salt bus, key field to lanes"
                {start {u_control\.u_keys\.key_rsp_}}
  key_salt_lane "key and salt bus, lane's receiving registers"
                {end {u_ctrl\.(shadow|active)_key}}
  sram_out      "SRAM read data to registers"
                {start {u_macro/}}
  sram_in       "registers to SRAM inputs"
                {end {u_macro/}}
  transport_in  "transport input ports"
                {start {^tr_}}
  transport_out "transport output ports"
                {end {^tr_}}
  management_in "other management input ports"
                {start {^mg_}}
  management_out "management output ports"
                {end {^mg_}}
  passthru      "pass-through ports and stages"
                {start {^dp_|u_passthru\.}}
  scan_ports    "scan ports"
                {start {^scan_in} end {^scan_out}}
  other         "other paths between registers"
                {}
}

proc path_class {start end} {
  foreach {class description rules} $::classes {
    if {$class eq "scan_ports"} {
      if {[regexp {^scan_in} $start] || [regexp {^scan_out} $end]} { return $class }
      continue
    }
    set match 1
    foreach {side pattern} $rules {
      set name [expr {$side eq "start" ? $start : $end}]
      if {![regexp $pattern $name]} { set match 0; break }
    }
    if {$match} { return $class }
  }
  return other
}

# ---------------------------------------------------------------- endpoints

proc ps {seconds} { return [expr {$seconds * 1e12}] }

# one dictionary a check: class -> {worst count_failing tns endpoints worst_start worst_end}
proc tally {side scene} {
  set result [dict create]
  foreach {class description rules} $::classes {
    dict set result $class [list inf 0 0.0 0 {} {}]
  }
  foreach end [sta::find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 \
                 -endpoint_path_count 1] {
    set slack [ps [$end slack]]
    if {$slack > 1e20} { continue }
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [$end pin]]
    set class [path_class $start $stop]
    lassign [dict get $result $class] worst failing tns count worst_start worst_end
    incr count
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$worst eq "inf" || $slack < $worst} {
      set worst $slack
      set worst_start $start
      set worst_end $stop
    }
    dict set result $class [list $worst $failing $tns $count $worst_start $worst_end]
  }
  return $result
}

set setup [tally max slow]
set hold_fast [tally min fast]
set hold_slow [tally min slow]

set out [open $report_dir/$name.rpt w]
puts $out "timing by path class: [file tail $db_file], [file tail $func_sdc], parasitics $parasitics"
puts $out "setup at SS and hold at FF and SS, in ps; failing and TNS count the endpoints under 0"
puts $out [format "%-15s %9s %7s %10s %8s   %9s %7s %9s   %s" class "setup SS" failing "TNS" endpoints \
  "hold FF" failing "hold SS" description]
foreach {class description rules} $classes {
  lassign [dict get $setup $class] worst failing tns count
  lassign [dict get $hold_fast $class] hold hold_failing
  lassign [dict get $hold_slow $class] hold_ss
  if {$count == 0 && $hold eq "inf"} { continue }
  set fmt [expr {$worst eq "inf" ? "%9s" : "%9.1f"}]
  puts $out [format "%-15s $fmt %7d %10.1f %8d   [expr {$hold eq "inf" ? "%9s" : "%9.1f"}] %7d [expr {$hold_ss eq "inf" ? "%9s" : "%9.1f"}]   %s" \
    $class $worst $failing $tns $count $hold $hold_failing $hold_ss $description]
}
close $out
puts [read [set in [open $report_dir/$name.rpt]]][close $in]

# the worst setup path of each class at SS, and the worst hold path at FF, in full
proc pin_or_port {name} {
  if {[llength [get_ports -quiet $name]]} { return [get_ports $name] }
  return [get_pins $name]
}
set paths_file $report_dir/${name}_paths.rpt
close [open $paths_file w]
set paths [open $paths_file a]
foreach {class description rules} $classes {
  lassign [dict get $setup $class] worst failing tns count start stop
  if {$worst eq "inf"} { continue }
  puts $paths "==== $class: $description, worst setup at SS [format %.1f $worst] ps"
  flush $paths
  report_checks -path_delay max -scenes slow -from [pin_or_port $start] -to [pin_or_port $stop] \
    -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 >> $paths_file
}
foreach {class description rules} $classes {
  lassign [dict get $hold_fast $class] worst failing tns count start stop
  if {$worst eq "inf" || $worst > 20} { continue }
  puts $paths "==== $class: $description, worst hold at FF [format %.1f $worst] ps"
  flush $paths
  report_checks -path_delay min -scenes fast -from [pin_or_port $start] -to [pin_or_port $stop] \
    -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 >> $paths_file
}
close $paths
puts "class timing: $report_dir/$name.rpt and ${name}_paths.rpt"
