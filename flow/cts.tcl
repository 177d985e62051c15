# Clock trees: register trees for clk_core and clk_dp, SRAM clocks hung early on them, scan chains by leaf, then setup and hold repair at SS and FF

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock_report.tcl
set_thread_count $threads

read_db $pnr_dir/3_place.odb
read_corner_libraries
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ---------------------------------------------------------------- SRAM clock pins off the tree

# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers. They are taken off and hung on the register tree
# once it stands.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  lappend macros [list $inst [$net getName]]
  $pin disconnect
}
puts "clock tree: [llength $macros] macro clock pins taken off their nets"

# ---------------------------------------------------------------- trees

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# ---------------------------------------------------------------- tree buffers into the edge and window regions

# Tree buffers join no placement group, so the legalizer keeps them out of
# the slice and pass-through regions, and a leaf that drives the east slices
# stood 100 um south of them in the band under the key columns. A buffer
# whose loads all lie in one region joins it and moves to their centre;
# a second round takes the level above where its loads moved in.
set moved 0
for {set round 0} {$round < 3} {incr round} {
  set moved_now 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [group_of $inst] ne ""} { continue }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set groups {}
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output} { continue }
      lappend groups [group_of [$load getInst]]
      lassign [$load getAvgXY] - px py
      incr sum_x $px
      incr sum_y $py
      incr count
    }
    set groups [lsort -unique $groups]
    if {$count == 0 || [llength $groups] != 1 || [lindex $groups 0] eq ""} { continue }
    [$block findGroup [lindex $groups 0]] addInst $inst
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved_now
  }
  incr moved $moved_now
  if {$moved_now == 0} { break }
}
puts "clock tree: $moved tree buffers moved into the regions of their loads"
detailed_placement
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew
estimate_parasitics -placement

# ---------------------------------------------------------------- SRAM clock pins on the register tree

# Nets of a tree that carry the clock uninverted, from the root net down
# through buffers and inverters, with the driving pin of each.
proc tree_nets {root_name} {
  set root [$::block findNet $root_name]
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {!$inverted} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {$driver eq ""} {
        set driver [[lindex [$net getBTerms] 0] getName]
      }
      lappend found [list $net $driver]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set cell [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $cell]} { continue }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $cell]}]]
        }
      }
    }
  }
  return $found
}

proc net_distance {net x y} {
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] placed px py
    if {!$placed} { continue }
    set best [expr {min($best, abs([um $px] - $x) + abs([um $py] - $y))}]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] - px py
    set best [expr {min($best, abs([um $px] - $x) + abs([um $py] - $y))}]
  }
  return $best
}

# uninverted tree nets with the arrival at their driver (SS), the macros' own nets aside
proc tap_candidates {root clock} {
  set candidates {}
  foreach entry [tree_nets $root] {
    lassign $entry net driver
    if {[string match clkmacro_* [$net getName]]} { continue }
    set pin [expr {[string first / $driver] >= 0 ? [get_pins $driver] : [get_ports $driver]}]
    set arrival [clock_pin_latency $pin $clock slow]
    if {$arrival eq ""} { set arrival 0.0 }
    lappend candidates [list $net $arrival]
  }
  return $candidates
}

# The candidate within reach whose arrival is nearest the target, else the
# nearest one. A net takes at most two macro buffers, so their wires do not
# slow the registers on it.
proc choose_tap {candidates x y target} {
  set best ""
  set best_cost 1e9
  set nearest ""
  set nearest_distance 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival
    set distance [net_distance $net $x $y]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [concat $candidate $distance]
    }
    if {$distance > $::macro_clock_reach} { continue }
    if {[info exists ::tap_use([$net getName])] && $::tap_use([$net getName]) >= 2} { continue }
    set cost [expr {abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [concat $candidate $distance]
    }
  }
  set chosen [expr {$best eq "" ? $nearest : $best}]
  incr ::tap_use([[lindex $chosen 0] getName])
  return $chosen
}

proc register_mean {clock} {
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} { continue }
    set latency [clock_pin_latency $pin $clock slow]
    if {$latency ne ""} { lappend latencies $latency }
  }
  return [lindex [clock_statistics $latencies] 2]
}

# Each macro gets a buffer of its own by its clock pin, so the tree net it
# hangs on sees one buffer input and not the macro's 25 fF.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach entry $macros {
  lassign $entry inst root
  set port [[lindex [[$block findNet $root] getBTerms] 0] getName]
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq $port} { set clock [get_name $candidate] }
    }
  }
  if {$clock eq ""} {
    error "no clock comes from port $port, the clock net $root of [$inst getName]"
  }
  lappend macro_clock($root) $inst
  set clock_of($root) $clock
}

foreach root [array names macro_clock] {
  set clock $clock_of($root)
  set mean [register_mean $clock]
  set target [expr {$mean - $macro_clock_lead - $macro_buffer_delay}]
  set candidates [tap_candidates $root $clock]
  puts [format "clock tree: %s registers at %.1f ps mean (SS), macro tap target %.1f ps, %d candidate nets" \
    $clock $mean $target [llength $candidates]]

  foreach inst $macro_clock($root) {
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] - px py
    lassign [choose_tap $candidates [um $px] [um $py] $target] net

    # buffer just outside the pin edge, legalized later
    set name clkmacro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set buffer [odb::dbInst_create $block $macro_buffer_master $name]
    set box [$inst getBBox]
    set side [expr {abs($px - [$box xMin]) < abs($px - [$box xMax]) ? -1 : 1}]
    $buffer setLocation [expr {$px + $side * round(($macro_halo + 1.0) * $dbu)}] [expr {$py - round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block ${name}_net]
    $macro_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $macro_net
    [$buffer findITerm Y] connect $macro_net
    [$buffer findITerm A] connect $net
    set macro_buffer([$inst getName]) $buffer
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

set hookups {}
foreach root [array names macro_clock] {
  set clock $clock_of($root)
  foreach inst $macro_clock($root) {
    set buffer $macro_buffer([$inst getName])
    set net [[$buffer findITerm A] getNet]
    set tap [clock_pin_latency [get_pins [$buffer getName]/A] $clock slow]
    set latency [clock_pin_latency [get_pins [$inst getName]/clk] $clock slow]
    lassign [$buffer getLocation] bx by
    lappend hookups [format "%-46s %-30s %7.1f %7.1f %6.1f" [$inst getName] [$net getName] $tap $latency \
      [net_distance $net [um $bx] [um $by]]]
  }
}
set file [open $report_dir/cts_macro_clocks.rpt w]
puts $file [format "%-46s %-30s %7s %7s %6s" macro tree_net tap_ps macro_ps reach_um]
puts $file [join [lsort $hookups] \n]
close $file

# ---------------------------------------------------------------- scan chains by leaf

source $flow_dir/scan_leaf_stitch.tcl
global_connect
detailed_placement

# ---------------------------------------------------------------- budgets on the built tree

# The port budgets count from the mean register arrival once the tree stands,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
clock_report $report_dir/cts_clocks_before_repair.rpt
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- repair

repair_setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_port_hold
if {[llength $slvt_free_units]} { units_off_slvt }
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports

clock_report $report_dir/cts_clocks.rpt
hold_cell_report $report_dir/cts_hold_cells.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/cts_hold_$corner.rpt
}
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_design_area
report_cell_usage > $report_dir/cts_cells.rpt

write_db $pnr_dir/4_cts.odb
write_def $pnr_dir/4_cts.def
