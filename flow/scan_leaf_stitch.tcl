# Scan chains stitched again on the built clock tree, sourced by cts.tcl before hold repair
#
# Placement stitched the chains by location, before any leaf existed, so
# neighbours in a chain often hung on different leaves and every such link
# saw the skew between two leaves at FF. Here each chain takes whole leaves
# in turn. The chains keep their clocks, ports, lengths and west-to-east
# order; only the scan inputs are wired anew.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_link_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# the clock buffer or gate that drives a flop's clock pin
proc leaf_of {flop} {
  set driver [net_driver [[$flop findITerm CLK] getNet]]
  if {$driver eq ""} {
    error "clock pin of [$flop getName] has no driver"
  }
  return [[$driver getInst] getName]
}

# scan inputs, and the chain's output buffer, behind a net through buffers and inverters
proc scan_loads {net index} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[$inst getName] eq "scan_out_buffer_$index"} {
        lappend found $iterm
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_link_cell $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------- chains as placement left them

set chain_count [expr {$scan_dp_chains + $scan_core_chains}]
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flop_count }
}

set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
  set clock [expr {$index < $scan_dp_chains ? "clk_dp" : "clk_core"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set head ""
  while 1 {
    set loads [scan_loads $net $index]
    if {[llength $loads] != 1} {
      error "chain $index: [llength $loads] scan loads after [llength $flops] flops"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[$inst getName] eq "scan_out_buffer_$index"} { break }
    if {$head eq ""} { set head [$load getNet] }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set head_net($index) $head
  set length($index) [llength $flops]
  lappend members($clock) {*}$flops
  lappend chain_indices($clock) $index
  set old_chain($index) $flops
  incr chained [llength $flops]
}
if {$chained != $scan_flop_count} {
  error "the chains hold $chained flops, the layout $scan_flop_count scan flops"
}

# ---------------------------------------------------------------- leaves

foreach clock {clk_dp clk_core} {
  foreach flop $members($clock) {
    set leaf [leaf_of $flop]
    lappend leaf_flops($clock,$leaf) $flop
    set flop_leaf([$flop getName]) $leaf
  }
}

proc leaf_changes {chain} {
  set changes 0
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [[lindex $chain [expr {$position - 1}]] getName]
    set current [[lindex $chain $position] getName]
    if {$::flop_leaf($previous) ne $::flop_leaf($current)} { incr changes }
  }
  return $changes
}

proc chain_wire {chain} {
  set total 0
  for {set position 1} {$position < [llength $chain]} {incr position} {
    lassign [centre [lindex $chain [expr {$position - 1}]]] x1 y1
    lassign [centre [lindex $chain $position]] x2 y2
    incr total [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return [expr {double($total) / $::dbu}]
}

# ---------------------------------------------------------------- order

# Leaves are cut into stripes of equal flop count from west to east, one
# stripe a chain. The walk runs north through the west half of a stripe and
# back south through the east half, so a chain starts and ends near the
# south edge, where its ports are. Within a leaf it goes to the nearest flop.
proc leaf_order {clock count} {
  set entries {}
  set total 0
  foreach key [array names ::leaf_flops $clock,*] {
    set flops $::leaf_flops($key)
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $flops]
    lappend entries [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $key $size]
    incr total $size
  }
  set entries [lsort -integer -index 0 $entries]

  set stripes [lrepeat $count {}]
  set passed 0
  foreach entry $entries {
    set middle [expr {$passed + [lindex $entry 3] / 2.0}]
    set stripe [expr {min($count - 1, int($middle * $count / $total))}]
    lset stripes $stripe [concat [lindex $stripes $stripe] [list $entry]]
    incr passed [lindex $entry 3]
  }

  set order {}
  foreach stripe $stripes {
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

proc nearest_walk {flops x y} {
  set walk {}
  set left $flops
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set position 0
    foreach flop $left {
      lassign [centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend walk $flop
    lassign [centre $flop] x y
  }
  return $walk
}

# A nearest-neighbour walk leaves crossings behind. Reversing a stretch of
# the walk wherever that shortens it (2-opt) removes them; the first flop
# stays where the walk entered the leaf.
proc untangle {walk} {
  set count [llength $walk]
  if {$count < 4} { return $walk }
  set points [lmap flop $walk { centre $flop }]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      lassign [lindex $points $i] ax ay
      lassign [lindex $points [expr {$i + 1}]] bx by
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        lassign [lindex $points $j] cx cy
        set before $ab
        set after [expr {abs($ax - $cx) + abs($ay - $cy)}]
        if {$j + 1 < $count} {
          lassign [lindex $points [expr {$j + 1}]] dx dy
          set before [expr {$before + abs($cx - $dx) + abs($cy - $dy)}]
          set after [expr {$after + abs($bx - $dx) + abs($by - $dy)}]
        }
        if {$after < $before} {
          set first [expr {$i + 1}]
          set walk [lreplace $walk $first $j {*}[lreverse [lrange $walk $first $j]]]
          set points [lreplace $points $first $j {*}[lreverse [lrange $points $first $j]]]
          lassign [lindex $points $first] bx by
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
  }
  return $walk
}

foreach clock {clk_dp clk_core} {
  set indices $chain_indices($clock)
  set count [llength $indices]
  set sequence {}
  set x 0
  set y 0
  foreach key [leaf_order $clock $count] {
    if {![llength $sequence]} {
      lassign [centre [lindex $leaf_flops($key) 0]] x y
      set y 0
    }
    set walk [untangle [nearest_walk $leaf_flops($key) $x $y]]
    lappend sequence {*}$walk
    lassign [centre [lindex $walk end]] x y
  }

  # lengths as placement cut them
  set first 0
  foreach index $indices {
    set last [expr {$first + $length($index) - 1}]
    set new_chain($index) [lrange $sequence $first $last]
    set first [expr {$last + 1}]
  }
  if {$first != [llength $sequence]} {
    error "$clock: [llength $sequence] flops in the walk, $first in the chains"
  }
}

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

set old_nets {}
for {set index 0} {$index < $chain_count} {incr index} {
  foreach flop $old_chain($index) {
    set iterm [$flop findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  set buffer_input [[$block findInst scan_out_buffer_$index] findITerm A]
  lappend old_nets [[$buffer_input getNet] getName]
  $buffer_input disconnect
}

# A link that jumps a macro column or a sparse leaf would hang a long wire on
# its flop's functional net, so it gets a buffer beside that flop.
set link_buffer_length 30.0
set link_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set link_buffers 0

proc link_distance {from to} {
  lassign [centre $from] x1 y1
  lassign [centre $to] x2 y2
  return [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / $::dbu}]
}

for {set index 0} {$index < $chain_count} {incr index} {
  set chain $new_chain($index)
  [[lindex $chain 0] findITerm SI] connect $head_net($index)
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [lindex $chain [expr {$position - 1}]]
    set flop [lindex $chain $position]
    set net [output_net $previous]
    if {[link_distance $previous $flop] > $link_buffer_length && [llength [$net getITerms]] > 1} {
      set buffer [odb::dbInst_create $block $link_buffer_master "scan_link_buffer_$link_buffers"]
      set buffered [odb::dbNet_create $block "scan_link_buffered_$link_buffers"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      set box [$previous getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set net $buffered
      incr link_buffers
    }
    [$flop findITerm SI] connect $net
  }
  set last [lindex $chain end]
  set buffer [$block findInst scan_out_buffer_$index]
  [$buffer findITerm A] connect [output_net $last]
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Buffers that placement's repair put on a scan link alone now drive nothing.
set removed 0
set queue [lsort -unique $old_nets]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getBTerms]]} { continue }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} { continue }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![is_link_cell $inst] || [$inst isDoNotTouch]} { continue }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend queue [$input getName] }
}

# ---------------------------------------------------------------- reports

set report [open $report_dir/scan_chains.rpt w]
puts $report "chain clock length first last"
for {set index 0} {$index < $chain_count} {incr index} {
  set chain $new_chain($index)
  set clock [expr {$index < $scan_dp_chains ? "clk_dp" : "clk_core"}]
  puts $report "$index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report

# The fewest leaf changes that chains of fixed clock and length can have is
# the leaves less the chains, where every chain starts and ends on a leaf edge.
set report [open $report_dir/scan_leaves.rpt w]
puts $report [format "%-9s %6s %6s %6s %12s %14s %13s %14s %13s" clock flops leaves chains \
  fewest_changes placed_changes placed_wire_um leaf_changes leaf_wire_um]
foreach clock {clk_dp clk_core} {
  set leaves [llength [array names leaf_flops $clock,*]]
  set placed_changes 0
  set placed_wire 0.0
  set changes 0
  set wire 0.0
  foreach index $chain_indices($clock) {
    incr placed_changes [leaf_changes $old_chain($index)]
    set placed_wire [expr {$placed_wire + [chain_wire $old_chain($index)]}]
    incr changes [leaf_changes $new_chain($index)]
    set wire [expr {$wire + [chain_wire $new_chain($index)]}]
  }
  puts $report [format "%-9s %6d %6d %6d %12d %14d %13.0f %14d %13.0f" $clock [llength $members($clock)] \
    $leaves [llength $chain_indices($clock)] [expr {$leaves - [llength $chain_indices($clock)]}] \
    $placed_changes $placed_wire $changes $wire]
}
close $report
puts [read [set in [open $report_dir/scan_leaves.rpt]]][close $in]
puts "scan stitch on the tree: $chain_count chains, $link_buffers long links buffered, $removed buffers of placement's scan links removed"
