# Helpers that trace a hold path to its launching element and the clock leaves at both ends

proc inst_of_pin {name} {
  set slash [string last / $name]
  if {$slash < 0} { return "" }
  return [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
}

proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

# the buffer, inverter or gate that drives the clock pin of an instance
proc clock_leaf {inst} {
  set iterm [clock_iterm $inst]
  if {$iterm eq ""} { return "" }
  set driver [net_driver [$iterm getNet]]
  return [expr {$driver eq "" ? "" : [$driver getName]}]
}

# the clock gate nearest above an instance's clock pin, through buffers and inverters
proc clock_gate_above {inst} {
  set iterm [clock_iterm $inst]
  for {set depth 0} {$iterm ne "" && $depth < 32} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} { return "" }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} { return [$driver getName] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} { return "" }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc is_passthru {inst} {
  return [regexp {(^|[./])u_passthru[./]} [$inst getName]]
}

# launching element of a path end: port, macro, passthru, gated or flop
proc launch_kind {path_end} {
  set inst [inst_of_pin [get_full_name [get_property $path_end startpoint]]]
  if {$inst eq "" || $inst eq "NULL"} { return port }
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[is_passthru $inst]} { return passthru }
  if {[clock_gate_above $inst] ne ""} { return gated }
  return flop
}

# early (min) or late (max) arrival of the rising clock edge at a clock pin at FF, in ps
proc clock_arrival {pin_name which} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins $pin_name]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return 0.0 }
  return [expr {$which eq "min" ? $early : $late}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# One record of a hold path: slack, ends, launch kind, both leaves, latencies and skew in ps,
# and the Manhattan distance between launch and capture in um.
proc hold_record {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set launch [inst_of_pin $start]
  set capture [inst_of_pin $end]
  set kind [launch_kind $path_end]
  set launch_leaf -
  set launch_gate -
  set distance -
  set capture_leaf -
  set capture_gate ""
  if {$kind ne "port"} {
    set launch_leaf [clock_leaf $launch]
    set launch_gate [clock_gate_above $launch]
  }
  if {$capture ne "" && $capture ne "NULL"} {
    set capture_leaf [clock_leaf $capture]
    set capture_gate [clock_gate_above $capture]
  }
  if {$kind ne "port" && $capture_leaf ne "-"} {
    lassign [inst_center $launch] lx ly
    lassign [inst_center $capture] cx cy
    set distance [format %.1f [expr {abs($lx - $cx) + abs($ly - $cy)}]]
  }
  # A port launches at its reference register's arrival, which the input delay carries.
  set source [get_property [lindex [get_property $path_end points] 0] arrival]
  if {$kind ne "port"} {
    set source [clock_arrival [$launch getName]/[[[clock_iterm $launch] getMTerm] getName] min]
  }
  set target [expr {[$path_end target_clk_delay] * 1e12}]
  return [dict create slack [format %.1f [get_property $path_end slack]] start $start end $end kind $kind \
    launch_leaf $launch_leaf capture_leaf $capture_leaf \
    same_leaf [expr {$launch_leaf eq $capture_leaf}] \
    launch_gate [expr {$launch_gate eq "" ? "-" : $launch_gate}] \
    capture_gate [expr {$capture_gate eq "" ? "-" : $capture_gate}] \
    launch_ps [format %.1f $source] capture_ps [format %.1f $target] \
    skew_ps [format %.1f [expr {$target - $source}]] \
    crpr_ps [format %.1f [expr {[$path_end check_crpr] * 1e12}]] distance_um $distance]
}

set hold_record_fields {slack kind start end launch_leaf capture_leaf same_leaf launch_gate capture_gate
  launch_ps capture_ps skew_ps crpr_ps distance_um}
