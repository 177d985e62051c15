# Slew at every pin of the clock trees in one mode and corner, read by flow/check_targets.py

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set mode [env_or TARGET_MODE func]
set corner [env_or TARGET_CORNER slow]
set mode_sdc [env_or TARGET_SDC $project_dir/constraints/${design}_$mode.sdc]
set report_file [env_or TARGET_REPORT $project_dir/build/targets/clock_slew_${mode}_$corner.rpt]

read_db $pnr_dir/final.odb
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $pnr_dir/final.spef

set block [ord::get_db_block]

# Every pin on the nets of one clock, from its source ports down through
# buffers, inverters, clock gates and muxes to the register and macro clock
# pins, where the walk stops.
proc tree_pins {ports} {
  set pins {}
  set queue {}
  foreach port $ports {
    lappend pins [get_ports $port]
    lappend queue [[$::block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      lappend pins [sta::db_to_sta_pin $iterm]
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm getIoType] ne "INPUT" || [$master isBlock] || [is_sequential $master]} { continue }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getSigType] ni {POWER GROUND}} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $pins
}

set out [open $report_file w]
puts $out "# clock slew, mode $mode, corner $corner, worst of rise and fall in ps"
foreach clock [all_clocks] {
  set ports [lmap source [get_property $clock sources] { get_full_name $source }]
  set pins [tree_pins $ports]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    puts $out [format "%s %s %s" [get_name $clock] [get_full_name $pin] \
      [expr {[string is double -strict $slew] ? [format %.2f $slew] : "-"}]]
  }
  puts "clock slew: [get_name $clock] in $mode at $corner, [llength $pins] pins"
}
close $out
