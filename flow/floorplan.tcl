# Floorplan: outline from the cell area, macro columns, pass-through regions, rows and taps

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

if {[package_constant LANES] != $plan_lanes} {
  error "the package sets LANES = [package_constant LANES], the column plan is for $plan_lanes"
}

read_libraries
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {round(double($value) / $step) * $step}] }

# ---------------------------------------------------------------- cell area

set std_area 0.0
set std_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr std_count
}

# area that the scan swap will add
set scan_growth 0.0
set scan_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {plain scan} $scan_map {
    if {[regexp "^${plain}_ASAP7_75t_(\[A-Z\]+)$" $name -> flavor]
        && ![regexp $scan_exclude [$inst getName]]} {
      set old [[ord::get_db] findMaster $name]
      set new [[ord::get_db] findMaster ${scan}_ASAP7_75t_$flavor]
      set scan_growth [expr {$scan_growth
        + [um [expr {[$new getWidth] - [$old getWidth]}]] * [um [$old getHeight]]}]
      incr scan_count
    }
  }
}

# ---------------------------------------------------------------- macro groups

foreach group_name [array names macro_group] {
  lassign $macro_group($group_name) master pattern count
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[info exists macro_order($group_name)]} {
    set ranked {}
    foreach name $found {
      set rank [llength $macro_order($group_name)]
      foreach fragment $macro_order($group_name) {
        if {[string first $fragment $name] >= 0} {
          set rank [lsearch $macro_order($group_name) $fragment]
          break
        }
      }
      lappend ranked [list $rank $name]
    }
    set found {}
    foreach entry [lsort -integer -index 0 $ranked] {
      lappend found [lindex $entry 1]
    }
  }
  if {[llength $found] != $count} {
    error "macro group $group_name: [llength $found] instances of $master match {$pattern}, $count expected"
  }
  set members($group_name) $found
}
set macro_count 0
foreach group_name [array names macro_group] {
  incr macro_count [lindex $macro_group($group_name) 2]
}
if {[llength $macros] != $macro_count} {
  error "[llength $macros] macros in the netlist, $macro_count expected"
}

# lane buffers by lane index
lassign $macro_group(lane) - lane_pattern
foreach name $members(lane) {
  regexp $lane_pattern $name -> - lane
  lappend lane_macros($lane) $name
}

# ---------------------------------------------------------------- columns

# each column's macros from south to north
set column_names {}
foreach {column content facing} $columns {
  set stack {}
  foreach {group first count} $content {
    if {$group eq "lane"} {
      set list $lane_macros($first)
      if {[llength $list] != $count} {
        error "lane $first has [llength $list] buffer macros, $count expected"
      }
    } else {
      set list [lrange $members($group) $first [expr {$first + $count - 1}]]
    }
    lappend stack {*}$list
  }
  set height 0.0
  foreach name $stack {
    set master [[$block findInst $name] getMaster]
    set height [expr {$height + $macro_pitch([$master getName])}]
  }
  set column_stack($column) $stack
  set column_height($column) $height
  set column_facing($column) $facing
  lappend column_names $column
}

set column_width 16.72
set tallest 0.0
foreach column $column_names {
  set tallest [expr {max($tallest, $column_height($column))}]
}

# Columns west of the window and east of it are laid out on their own, so
# the window stays centred. A column's pin side gets a halo, and so does each
# outer end of a side. Columns back to back (west-facing, then east-facing)
# abut; every other gap is a channel of two halos and a strip.
set west_columns [lrange $column_names 0 [lsearch $column_names $window_after_column]]
set east_columns [lrange $column_names [expr {[lsearch $column_names $window_after_column] + 1}] end]

proc abut {west east} {
  return [expr {$::column_facing($west) eq "west" && $::column_facing($east) eq "east"}]
}

# the gaps of one side in order, with the halo width each takes
proc side_gaps {side_columns first_gap last_gap} {
  set gaps [list $first_gap $::macro_halo]
  for {set index 1} {$index < [llength $side_columns]} {incr index} {
    set west [lindex $side_columns [expr {$index - 1}]]
    set east [lindex $side_columns $index]
    if {[abut $west $east]} {
      lappend gaps "" 0.0
    } else {
      lappend gaps $west:$east [expr {2 * $::macro_halo}]
    }
  }
  lappend gaps $last_gap $::macro_halo
  return $gaps
}

proc side_fixed_width {gaps count} {
  set width [expr {$count * $::column_width}]
  foreach {strip halo} $gaps {
    set width [expr {$width + $halo}]
  }
  return $width
}

set west_gaps [side_gaps $west_columns west_edge $window_after_column:window]
set east_gaps [side_gaps $east_columns window:[lindex $east_columns 0] east_edge]
foreach {strip halo} [concat $west_gaps $east_gaps] {
  if {$strip ne "" && [lsearch -exact [dict keys $strip_weight] $strip] < 0} {
    error "strip $strip has no weight in strip_weight"
  }
}

# ---------------------------------------------------------------- outline

proc clear_floorplan {} {
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[$master isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
}

# Strip widths by weight within each side, then columns placed west to east
# from each side's outer edge.
proc place_side {side_columns gaps start free} {
  set total 0.0
  foreach {strip halo} $gaps {
    if {$strip ne ""} {
      set total [expr {$total + [dict get $::strip_weight $strip]}]
    }
  }
  set widths {}
  foreach {strip halo} $gaps {
    if {$strip ne ""} {
      dict set widths $strip [expr {$free * [dict get $::strip_weight $strip] / $total}]
    }
  }

  set x $start
  set layout {}
  set index 0
  foreach {strip halo} [lrange $gaps 0 end-2] {
    set x [expr {$x + $halo + ($strip eq "" ? 0.0 : [dict get $widths $strip])}]
    set column [lindex $side_columns $index]
    # Back-to-back columns abut exactly. Snapped to the site, they stood
    # 0.02 um apart, closer than M4 spacing allows between their obstructions.
    if {$strip ne "" || $halo > 0} {
      set x [snap $x $::site_width]
    }
    set y [snap [expr {$::core_ly + ($::core_height - $::column_height($column)) / 2.0}] $::macro_grid]
    foreach name $::column_stack($column) {
      set inst [$::block findInst $name]
      set master [[$inst getMaster] getName]
      set orient [expr {$::column_facing($column) eq "east" ? "MY" : "R0"}]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      set y [expr {$y + $::macro_pitch($master)}]
    }
    lappend layout $column [format %.2f $x]
    set x [expr {$x + $::column_width}]
    incr index
  }
  return [list $layout $widths]
}

proc place_columns {core_lx core_width} {
  set half [expr {($core_width - $::window_width) / 2.0}]
  set free_west [expr {$half - [side_fixed_width $::west_gaps [llength $::west_columns]]}]
  set free_east [expr {$half - [side_fixed_width $::east_gaps [llength $::east_columns]]}]
  if {$free_west < 0 || $free_east < 0} {
    error "columns do not fit: [format %.1f $free_west] um left west, [format %.1f $free_east] um east"
  }
  lassign [place_side $::west_columns $::west_gaps $core_lx $free_west] west_layout west_widths
  lassign [place_side $::east_columns $::east_gaps [expr {$core_lx + $half + $::window_width}] $free_east] \
    east_layout east_widths
  return [list [concat $west_layout $east_layout] [dict merge $west_widths $east_widths]]
}

proc measure_rows {} {
  set rows 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  set taps 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return [list $rows $taps]
}

set cell_area [expr {$std_area + $scan_growth}]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# First guess: macros with their halos are blocked, taps are 2% of cells.
set blocked_guess [expr {[llength $column_names] * ($column_width + 2 * $macro_halo) * ($tallest + 2 * $macro_halo)}]
set core_area [expr {$cell_area * 1.02 / $util_target + $blocked_guess}]

# Once the outline is frozen, the die is taken as it stands in outline.toml
# and the utilization follows the netlist, since the die is fixed for cost.
set frozen_outline [read_outline $project_dir/flow/outline.toml]

for {set round 1} {$round <= 6} {incr round} {
  set core_width [snap [expr {sqrt($core_area / $aspect)}] $site_width]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
  if {[llength $frozen_outline]} {
    lassign $frozen_outline die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
  }
  set least_height [expr {$tallest + 2 * $macro_halo + 2 * $row_height}]
  if {$core_height < $least_height} {
    set core_height [snap [expr {$least_height + $row_height}] $row_height]
    set core_width [snap [expr {$core_area / $core_height}] $site_width]
    puts "floorplan: core height raised to $core_height um to hold the $tallest um columns"
  }
  set core_lx $core_margin
  set core_ly $core_margin
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]

  clear_floorplan
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]] \
    -site $site
  lassign [place_columns $core_lx $core_width] column_x strip_list
  tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  lassign [measure_rows] row_area tap_area
  set utilization [expr {($cell_area + $tap_area) / $row_area}]
  puts [format "floorplan round %d: core %.2f x %.2f um, rows %.0f um2, taps %.0f um2, utilization %.2f%%" \
    $round $core_width $core_height $row_area $tap_area [expr {100 * $utilization}]]
  if {[llength $frozen_outline] || abs($utilization - $util_target) <= $util_tolerance} {
    break
  }
  set core_area [expr {$core_width * $core_height + ($cell_area + $tap_area) / $util_target - $row_area}]
}
if {![llength $frozen_outline] && abs($utilization - $util_target) > $util_tolerance} {
  error "utilization [format %.2f%% [expr {100 * $utilization}]] after $round rounds"
}

# ---------------------------------------------------------------- pass-through regions

set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set window_lx [snap [expr {$core_lx + ($core_width - $window_width) / 2.0}] $site_width]
set window_ux [expr {$window_lx + $window_width}]

# Stage flops are found by what they connect to: stage 1 takes its D from an
# input port, stage 2 drives an output port, through buffers or inverters.
proc is_flop {inst} {
  return [is_sequential [$inst getMaster]]
}

proc signal_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc follow_to_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    } elseif {$depth > 0 && [signal_inputs $inst] <= 3} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[follow_to_flops [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc follow_back_to_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_flop $inst]} { return $inst }
    if {$depth > 0 && [signal_inputs $inst] == 1} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          return [follow_back_to_flop [$in getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return ""
}

set stage_flops(north) {}
set stage_flops(south) {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[regexp {^dp_(n2s|s2n)_in\[} $name -> way]} {
    set side [expr {$way eq "n2s" ? "north" : "south"}]
    set flops [follow_to_flops $net 3]
    if {[llength $flops] != 1} {
      error "port $name reaches [llength $flops] flops, one stage-1 flop expected"
    }
    lappend stage_flops($side) {*}$flops
  } elseif {[regexp {^dp_(n2s|s2n)_out\[} $name -> way]} {
    set side [expr {$way eq "n2s" ? "south" : "north"}]
    set flop [follow_back_to_flop $net 3]
    if {$flop eq ""} {
      error "port $name is not driven by a stage-2 flop"
    }
    lappend stage_flops($side) $flop
  }
}

foreach side {north south} {
  set count [llength [lsort -unique $stage_flops($side)]]
  if {$count != 2 * $dp_width} {
    error "$count pass-through flops found for the $side region, [expr {2 * $dp_width}] expected"
  }
  set region [odb::dbRegion_create $block pass_$side]
  $region setRegionType INCLUSIVE
  if {$side eq "north"} {
    set box [list $window_lx [expr {$core_uy - $stage_depth}] $window_ux $core_uy]
  } else {
    set box [list $window_lx $core_ly $window_ux [expr {$core_ly + $stage_depth}]]
  }
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region pass_$side]
  foreach inst [lsort -unique $stage_flops($side)] {
    $group addInst $inst
  }
  puts "floorplan: region pass_$side {$box} holds $count stage flops"
}

# ---------------------------------------------------------------- port slice regions

foreach {side patterns} $port_slices {
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} { continue }
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend flops $inst
        break
      }
    }
  }
  if {[llength $flops] == 0} {
    error "no flop matches the $side port slices {$patterns}"
  }
  if {$side eq "west"} {
    set box [list $core_lx $core_ly [expr {$core_lx + $port_slice_depth}] $core_uy]
  } else {
    set box [list [expr {$core_ux - $port_slice_depth}] $core_ly $core_ux $core_uy]
  }
  set region [odb::dbRegion_create $block slices_$side]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region slices_$side]
  foreach inst $flops {
    $group addInst $inst
  }
  puts "floorplan: region slices_$side {$box} holds [llength $flops] port slice flops"
}

# ---------------------------------------------------------------- tracks

source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- report

set free_area $row_area
set report [open $report_dir/floorplan.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Outline derivation"
  puts $channel [format "  standard cells in the netlist  %8d cells  %9.1f um2" $std_count $std_area]
  puts $channel [format "  scan swap growth               %8d flops  %9.1f um2" $scan_count $scan_growth]
  puts $channel [format "  taps                                           %9.1f um2" $tap_area]
  puts $channel [format "  cells at start of placement                    %9.1f um2" [expr {$cell_area + $tap_area}]]
  puts $channel [format "  free row area for %.0f%%                         %9.1f um2" [expr {100 * $util_target}] $free_area]
  puts $channel [format "  macros (%d)                                    %9.1f um2" [llength $macros] $macro_area]
  puts $channel [format "  halos and short row ends                       %9.1f um2" [expr {$core_width * $core_height - $free_area - $macro_area}]]
  puts $channel [format "  core %.3f x %.3f um = %.1f um2, aspect %.3f (4:3 is 0.750)" \
    $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_height / $core_width}]]
  puts $channel [format "  die %.3f x %.3f um" $die_width $die_height]
  puts $channel [format "  utilization, cells and taps over free rows  %.2f%%" [expr {100 * $utilization}]]
  puts $channel [format "  utilization with macros over the core       %.2f%%" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]
  puts $channel "Columns, west edge x in um: $column_x"
  puts $channel "Strips, width in um:"
  dict for {strip width} $strip_list {
    puts $channel [format "  %-24s %6.2f" $strip $width]
  }
  puts $channel [format "Pass-through window x %.3f to %.3f um" $window_lx $window_ux]
}
close $report

write_db $pnr_dir/1_1_floorplan.odb
write_def $pnr_dir/1_1_floorplan.def
