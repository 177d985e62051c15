# Placement: timing-driven global placement, spares, scan stitching, repair and legalization

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $pnr_dir/2_2_scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max 0.25

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ---------------------------------------------------------------- utilization at the start

proc placement_utilization {} {
  set cells 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set rows 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  return [list $cells $rows [expr {$cells / $rows}]]
}

lassign [placement_utilization] cell_area row_area start_utilization
set start_line [format "utilization at start of placement: %.1f um2 of cells and taps over %.1f um2 of rows, %.2f%%" \
  $cell_area $row_area [expr {100 * $start_utilization}]]
puts $start_line

# ---------------------------------------------------------------- global placement

global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- spare islands

# Each island stands at the centre of the logic that its ECO changes. Gate
# inputs and flop data are tied low; the gates are kept from repair by
# dont-touch, and the flops stay free so that the tree builder takes them,
# on clk_core and in the scan chains.
# spare flops shift on the enable of the core flops, as the scan swap left it
set clock_net [[$block findBTerm clk_core] getNet]
set enable_net [$block findNet [[odb::dbStringProperty_find $block scan_enable_core] getValue]]

foreach {island pattern} $spare_islands {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare island $island: no cell matches {$pattern}"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${island}_tie]
  set low [odb::dbNet_create $block spare_${island}_low]
  [$tie findITerm L] connect $low
  set spares [list $tie]

  set index 0
  foreach {cell number} $spare_cells {
    for {set copy 0} {$copy < $number} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${island}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      $inst setDoNotTouch 1
      lappend spares $inst
      incr index
    }
  }
  for {set copy 0} {$copy < $spare_flops} {incr copy} {
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] spare_${island}_flop_$copy]
    [$inst findITerm D] connect $low
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    lappend spares $inst
  }
  $tie setDoNotTouch 1

  # a small block of cells around the centre, legalized later
  set columns 6
  set position 0
  foreach inst $spares {
    set x [expr {$centre_x + (($position % $columns) - $columns / 2) * round(1.6 * $dbu)}]
    set y [expr {$centre_y + (($position / $columns) - 3) * round(0.54 * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr position
  }
  puts [format "spare island %s: %d cells at (%.1f, %.1f) um, by %d cells of {%s}" \
    $island [llength $spares] [um $centre_x] [um $centre_y] $count $pattern]
}
global_connect

# ---------------------------------------------------------------- scan chains

source $flow_dir/scan_stitch.tcl

# ---------------------------------------------------------------- port buffers

# Every port that switches gets a buffer, so no port meets a flop or gate
# directly. buffer_ports passes over ports under case analysis, so the test
# pins lose it for this step too.
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
foreach {port value} $case_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
buffer_ports -inputs -outputs

# a test pin that buffer_ports passed over gets its buffer by hand
foreach {port value} $case_ports {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} { continue }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}
foreach {port value} $case_ports {
  set_case_analysis $value [get_ports $port]
}

# The slice and pass-through flops stand in regions along their edge, and
# the legalizer keeps cells of no group out of a region, so a port buffer
# joins the region of the cells on its nets, or of those one gate further
# (the pass-through inputs meet a reset gate ahead of their flops).
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend found [$other getInst] }
    }
  }
  return $found
}

proc neighbour_groups {cells} {
  set groups [lsort -unique [lmap cell $cells {group_of $cell}]]
  return [lsearch -all -inline -not -exact $groups ""]
}

# The buffers and the nets between them and their ports are kept as they
# are: setup repair rebuilt logic on mg_in_tvalid and left a gate on the
# port, and with the net kept it still took the buffer of dp_s2n_in[29] out.
# The supply nets stay free, since global_connect can't join a cell to a
# kept net and left the fillers and the SRAM clock buffers unpowered.
set port_buffers 0
set joined 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} { continue }
  incr port_buffers
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} { continue }
    if {[llength [$net getBTerms]]} { $net setDoNotTouch 1 }
  }
  set near [neighbours $inst]
  set groups [neighbour_groups $near]
  if {![llength $groups]} {
    set further {}
    foreach cell $near {
      if {![[$cell getMaster] isBlock] && ![is_sequential [$cell getMaster]]} {
        lappend further {*}[neighbours $cell]
      }
    }
    set groups [neighbour_groups $further]
  }
  if {[llength $groups] == 1} {
    [$block findGroup [lindex $groups 0]] addInst $inst
    incr joined
  }
}
puts "port buffers: $port_buffers, $joined of them in the region of their flops"

# ---------------------------------------------------------------- repair and legalization

estimate_parasitics -placement
repair_design_all_nets
detailed_placement

# Setup repair on placement wires, so the clock tree starts from a placement
# whose paths fit the period. The margin covers part of what routing adds.
estimate_parasitics -placement
repair_setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose
optimize_mirroring

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
lassign [placement_utilization] cell_area row_area end_utilization
set report [open $report_dir/place.rpt w]
puts $report $start_line
puts $report [format "utilization after repair and legalization: %.2f%%" [expr {100 * $end_utilization}]]
close $report

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/place_setup.rpt
report_wns > $report_dir/place_summary.rpt
report_tns >> $report_dir/place_summary.rpt
report_worst_slack -max
report_tns

write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def
write_verilog $pnr_dir/3_place.v

# congestion estimate, not kept in the database
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
