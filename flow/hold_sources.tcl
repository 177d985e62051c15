# Hold buffers of the routed layout by the path that each pads: launching element, clock leaves and skew at FF

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/hold_trace.tcl
set_thread_count $threads

read_db $pnr_dir/final.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/final.spef
}
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# what the end of a buffer's chain feeds, as the clock tree stage counts it
proc chain_end {inst} {
  set kind other
  set current $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set output [output_iterm $current]
    if {$output eq "" || [$output getNet] eq "NULL"} { break }
    set next ""
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output} { continue }
      set cell [$load getInst]
      if {[string match hold* [$cell getName]]} {
        set next $cell
      } elseif {[[$cell getMaster] isBlock]} {
        set kind macro
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set kind scan
      } elseif {$kind eq "other" && [[$load getMTerm] getName] eq "D"} {
        set kind data
      }
    }
    if {$kind ne "other" || $next eq ""} { break }
    set current $next
  }
  return $kind
}

# first hold buffer of the chain that holds an instance
proc chain_head {inst} {
  set current $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$current findITerm A]
    if {$input eq "NULL"} { break }
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || ![string match hold* [$driver getName]]} { break }
    set current $driver
  }
  return [$current getName]
}

# ---------------------------------------------------------------- one record a buffer

set out [open $report_dir/hold_buffers_fast.tsv w]
puts $out [join [concat buffer cell area_um2 chain_end head $hold_record_fields] \t]
set totals [dict create]
set unmatched 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} { continue }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set end_kind [chain_end $inst]
  dict incr totals "all $end_kind"
  if {$end_kind eq "scan"} { continue }

  set output [output_iterm $inst]
  set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  set path_end [lindex [find_timing_paths -path_delay min -scenes fast -through $pin \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    incr unmatched
    puts $out [join [list [$inst getName] [$master getName] [format %.4f $area] $end_kind [chain_head $inst] no_path] \t]
    continue
  }
  set record [hold_record $path_end]
  puts $out [join [concat [list [$inst getName] [$master getName] [format %.4f $area] $end_kind [chain_head $inst]] \
    [lmap field $hold_record_fields { dict get $record $field }]] \t]
}
close $out
puts "hold buffers by chain end: $totals"
puts "buffers on no timed path: $unmatched"
