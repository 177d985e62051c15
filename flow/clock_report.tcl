# Clock insertion and skew per clock and corner, sourced by the stages from the clock tree on

# Latency of a clock pin at one corner, midway between its early and late
# arrival of the rising edge, or "" where the clock does not reach it.
proc clock_pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# One line a clock and corner for the registers, one for the macros. Skew is
# the spread of register latencies and, separately, the worst skew between
# registers joined by a path (report_clock_skew, setup side). Macro lead is
# the mean register latency less the macro's.
proc clock_report {file_name} {
  set corners [lmap scene [sta::scenes] { $scene name }]
  set out [open $file_name w]
  puts $out [format "%-9s %-6s %-9s %6s %8s %8s %8s %8s %8s" \
    clock corner sinks count min_ps mean_ps max_ps spread_ps path_skew]
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
        lappend macros $pin
      } else {
        lappend registers $pin
      }
    }
    foreach corner $corners {
      with_output_to_variable path_skew [list report_clock_skew -clocks $clock -scenes $corner -digits 1]
      if {![regexp {([-0-9.]+)\s+(setup|skew)} $path_skew -> path_skew]} {
        set skew_lines [regexp -all -inline {[-0-9]+\.[0-9]+} $path_skew]
        set path_skew [expr {[llength $skew_lines] ? [lindex $skew_lines end] : "-"}]
      }
      foreach {kind pins} [list registers $registers macros $macros] {
        if {![llength $pins]} { continue }
        set latencies {}
        foreach pin $pins {
          set latency [clock_pin_latency $pin $clock $corner]
          if {$latency ne ""} { lappend latencies $latency }
        }
        if {![llength $latencies]} {
          puts $out [format "%-9s %-6s %-9s %6d  no arrival" $clock $corner $kind [llength $pins]]
          continue
        }
        lassign [clock_statistics $latencies] count low mean high
        set stats($clock,$corner,$kind) $mean
        puts $out [format "%-9s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8s" $clock $corner $kind \
          $count $low $mean $high [expr {$high - $low}] [expr {$kind eq "registers" ? $path_skew : "-"}]]
      }
      if {[info exists stats($clock,$corner,macros)]} {
        puts $out [format "%-9s %-6s macro lead over the register mean: %.1f ps" $clock $corner \
          [expr {$stats($clock,$corner,registers) - $stats($clock,$corner,macros)}]]
      }
    }
  }
  close $out
  puts [read [set in [open $file_name]]][close $in]
}

# Hold cells by what the end of their chain feeds: macro inputs, scan inputs, data inputs
proc hold_cell_report {file_name} {
  set counts [dict create macro 0 scan 0 data 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} { continue }
    set kind other
    set current $inst
    for {set depth 0} {$depth < 64} {incr depth} {
      set output ""
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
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
    dict incr counts $kind
  }
  set out [open $file_name w]
  dict for {kind count} $counts {
    puts $out [format "%-6s %6d" $kind $count]
  }
  puts $out [format "%-6s %6d" total [tcl::mathop::+ {*}[dict values $counts]]]
  close $out
  puts [read [set in [open $file_name]]][close $in]
}
