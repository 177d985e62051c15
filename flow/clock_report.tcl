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

# Hold cells by what the end of their chain feeds (scan link, flop data, macro input, other),
# with their area, and the scan links by clock leaf: a link whose two flops hang on
# different leaves sees the skew between those leaves at FF.
proc hold_cell_report {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds {scan_link data macro other}
  foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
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
          set kind scan_link
        } elseif {$kind eq "other" && [[$load getMTerm] getName] eq "D"} {
          set kind data
        }
      }
      if {$kind ne "other" || $next eq ""} { break }
      set current $next
    }
    set master [$inst getMaster]
    incr count($kind)
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # scan links: each scan input traced back through buffers to the flop before it
  set links 0
  set cross {}
  set same_buffers 0
  set cross_buffers 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm SI] getNet]
    set buffers 0
    set launch ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} { break }
      set cell [$driver getInst]
      if {[string match SDFH* [[$cell getMaster] getName]]} {
        set launch $cell
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { break }
      if {[string match hold* [$cell getName]]} { incr buffers }
      set net [[$cell findITerm A] getNet]
    }
    if {$launch eq ""} { continue }
    incr links
    set capture_leaf [[[hold_report_driver [[$inst findITerm CLK] getNet]] getInst] getName]
    set launch_leaf [[[hold_report_driver [[$launch findITerm CLK] getNet]] getInst] getName]
    if {$capture_leaf eq $launch_leaf} {
      incr same_buffers $buffers
    } else {
      incr cross_buffers $buffers
      lappend cross [list $launch $inst $buffers]
    }
  }

  set skews {}
  set late 0
  foreach entry $cross {
    lassign $entry launch capture
    set launch_pin [get_pins [$launch getName]/CLK]
    set capture_pin [get_pins [$capture getName]/CLK]
    set clock [get_name [lindex [get_property $capture_pin clocks] 0]]
    set launch_latency [clock_pin_latency $launch_pin $clock fast]
    set capture_latency [clock_pin_latency $capture_pin $clock fast]
    if {$launch_latency eq "" || $capture_latency eq ""} {
      error "no clock arrival at FF on the scan link from [$launch getName]"
    }
    set skew [expr {$capture_latency - $launch_latency}]
    lappend skews $skew
    if {$skew > 0} { incr late }
  }

  set out [open $file_name w]
  puts $out [format "%-10s %6s %9s" class count area_um2]
  set total 0
  set total_area 0.0
  foreach kind $kinds {
    puts $out [format "%-10s %6d %9.2f" $kind $count($kind) $area($kind)]
    incr total $count($kind)
    set total_area [expr {$total_area + $area($kind)}]
  }
  puts $out [format "%-10s %6d %9.2f" total $total $total_area]
  puts $out ""
  puts $out [format "scan links: %d, %d of them across two clock leaves" $links [llength $cross]]
  puts $out [format "hold cells on scan links of one leaf: %d, across two leaves: %d" $same_buffers $cross_buffers]
  if {[llength $skews]} {
    lassign [clock_statistics $skews] number low mean high
    puts $out [format "skew at FF across two leaves (capture less launch): min %.1f mean %.1f max %.1f ps, %d links capture later" \
      $low $mean $high $late]
  }
  close $out
  puts [read [set in [open $file_name]]][close $in]
}

proc hold_report_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driver"
}
