# Pin placement: transport west, management east, pass-through in the window, clocks and test south

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $pnr_dir/1_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_width [expr {[um [$core xMax]] - $core_lx}]

# the window as the floorplan drew it
set window_lx [expr {round(($core_lx + ($core_width - $window_width) / 2.0) / $site_width) * $site_width}]
set window_ux [expr {$window_lx + $window_width}]

# track position nearest to a coordinate, for a layer's preferred direction
proc on_track {layer value} {
  set tech [[ord::get_db] getTech]
  set grid [$::block findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [um [lindex $tracks 0]]
  set pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  return [expr {$first + round(($value - $first) / $pitch) * $pitch}]
}

proc bus_bits {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly along a stretch of one edge, alternating over the layers.
proc spread_pins {names edge layers from to} {
  set count [llength $names]
  if {$count == 0} { return }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [on_track $layer [expr {$from + ($index + 0.5) * $step}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_ux $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::die_uy] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set low $pin_corner_keepout
set middle [expr {$die_uy / 2.0}]
set high [expr {$die_uy - $pin_corner_keepout}]

# ---------------------------------------------------------------- transport, west

set tr_in [concat tr_in_tvalid tr_in_tready tr_in_tlast [bus_bits {tr_in_tkeep*}] [bus_bits {tr_in_tdata*}]]
set tr_out [concat tr_out_tvalid tr_out_tready tr_out_tlast [bus_bits {tr_out_tkeep*}] [bus_bits {tr_out_tdata*}]]
spread_pins $tr_in west $pin_layers_horizontal $low $middle
spread_pins $tr_out west $pin_layers_horizontal $middle $high

# ---------------------------------------------------------------- management, east

set mg_in [concat mg_in_tvalid mg_in_tready mg_in_tlast [bus_bits {mg_in_tkeep*}] [bus_bits {mg_in_tdata*}]]
set mg_out [concat mg_irq mg_out_tvalid mg_out_tready mg_out_tlast [bus_bits {mg_out_tkeep*}] [bus_bits {mg_out_tdata*}]]
spread_pins $mg_in east $pin_layers_horizontal $low $middle
spread_pins $mg_out east $pin_layers_horizontal $middle $high

# ---------------------------------------------------------------- pass-through window

# Bit i of n2s enters on the north edge and leaves on the south edge at one
# x on M5; bit i of s2n does the same on M7, half a slot further east.
set first_slot [expr {$window_lx + ($window_width - $dp_width * $dp_pin_pitch) / 2.0}]
for {set bit 0} {$bit < $dp_width} {incr bit} {
  set x5 [on_track M5 [expr {$first_slot + $bit * $dp_pin_pitch}]]
  set x7 [on_track M7 [expr {$first_slot + ($bit + 0.5) * $dp_pin_pitch}]]
  place_pin -pin_name "dp_n2s_in\[$bit\]" -layer M5 -location [list $x5 $die_uy] -force_to_die_boundary
  place_pin -pin_name "dp_n2s_out\[$bit\]" -layer M5 -location [list $x5 0] -force_to_die_boundary
  place_pin -pin_name "dp_s2n_in\[$bit\]" -layer M7 -location [list $x7 0] -force_to_die_boundary
  place_pin -pin_name "dp_s2n_out\[$bit\]" -layer M7 -location [list $x7 $die_uy] -force_to_die_boundary
}

# ---------------------------------------------------------------- clocks, resets and test, south

# clk_dp and the dp scan chains stand just west of the window, clk_core and
# the test controls just east of it, and the core chains spread over the
# rest of the edge from west to east, each chain's input beside its output.
set dp_side {}
lappend dp_side clk_dp rst_dp_n
for {set chain 0} {$chain < $scan_dp_chains} {incr chain} {
  lappend dp_side "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $dp_side south $pin_layers_vertical [expr {$window_lx - 12.0}] [expr {$window_lx - 1.0}]
spread_pins {clk_core rst_core_n test_mode scan_en} south $pin_layers_vertical \
  [expr {$window_ux + 1.0}] [expr {$window_ux + 6.0}]

set core_chain_pins {}
for {set chain $scan_dp_chains} {$chain < $scan_dp_chains + $scan_core_chains} {incr chain} {
  lappend core_chain_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_span [expr {$window_lx - 12.0 - $low}]
set east_span [expr {$die_ux - $pin_corner_keepout - $window_ux - 6.0}]
set west_count [expr {2 * round($scan_core_chains * $west_span / ($west_span + $east_span))}]
spread_pins [lrange $core_chain_pins 0 [expr {$west_count - 1}]] south $pin_layers_vertical \
  $low [expr {$window_lx - 12.0}]
spread_pins [lrange $core_chain_pins $west_count end] south $pin_layers_vertical \
  [expr {$window_ux + 6.0}] [expr {$die_ux - $pin_corner_keepout}]

# every port must have a place now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}

write_db $pnr_dir/1_2_pins.odb
write_def $pnr_dir/1_2_pins.def
