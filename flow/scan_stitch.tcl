# Scan stitching by location, one clock a chain, sourced by place.tcl after global placement;
# the clock tree stage stitches the chains again by leaf

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# ---------------------------------------------------------------- flops by clock

set chain_clock {}
for {set chain 0} {$chain < $scan_dp_chains} {incr chain} { lappend chain_clock clk_dp }
for {set chain 0} {$chain < $scan_core_chains} {incr chain} { lappend chain_clock clk_core }
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$ports != [llength $chain_clock]} {
  error "$ports scan_in ports, [llength $chain_clock] chains in the package"
}

set flops(clk_dp) {}
set flops(clk_core) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
  }
  set box [$inst getBBox]
  lappend flops($clock) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# ---------------------------------------------------------------- chain order

# The flops of a clock are cut into stripes of equal count from west to
# east, one stripe a chain. A chain runs north up the west half of its
# stripe and back south down the east half, so both its ends sit near the
# south edge, where its ports are.
proc order_chains {entries count} {
  set entries [lsort -integer -index 0 $entries]
  set total [llength $entries]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $entries $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $up $down] {lindex $entry 2}]
  }
  return $chains
}

set chains [concat \
  [order_chains $flops(clk_dp) $scan_dp_chains] \
  [order_chains $flops(clk_core) $scan_core_chains]]

# ---------------------------------------------------------------- connections

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_link_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $report_dir/scan_chains_place.rpt w]
puts $report "chain clock length first last"
set index 0
foreach chain $chains {
  set clock [lindex $chain_clock $index]

  # scan input to the first flop
  set port [$block findBTerm "scan_in\[$index\]"]
  [[lindex $chain 0] findITerm SI] connect [$port getNet]

  # each flop's QN to the next SI; the chain inverts at every stage
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [lindex $chain [expr {$position - 1}]]
    [[lindex $chain $position] findITerm SI] connect [output_net $previous]
  }

  # The scan output port stands in the netlist tied low. It moves to a net
  # of its own, driven by a buffer next to the last flop, so the port's load
  # stays off the chain's last functional net; a tie left idle goes.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  set port_net [odb::dbNet_create $block "scan_out_link_$index"]
  $port connect $port_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      odb::dbNet_destroy $old_net
    }
  }
  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect [output_net $last]
  [$buffer findITerm Y] connect $port_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts $report "$index $clock [llength $chain] [[lindex $chain 0] getName] [$last getName]"
  incr index
}
close $report
global_connect

foreach clock {clk_dp clk_core} {
  puts "scan stitch: [llength $flops($clock)] flops on $clock"
}
puts "scan stitch: [llength $chains] chains, lengths [lsort -integer -unique [lmap chain $chains {llength $chain}]]"
