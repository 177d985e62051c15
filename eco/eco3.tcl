# ECO 3 on ECO 2's layout: the RETIRED flag and its mask bit, built from the base's spare cells in metal alone

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set eco_dir [file dirname [file normalize [info script]]]
set eco_name eco3

set base_db [env_or ECO_BASE $project_dir/build/eco2/pnr/final.odb]
read_db $base_db
read_corner_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

source $eco_dir/edit.tcl

# every cell's master, to prove at the end that none changed
set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ---------------------------------------------------------------- queries

proc master_of {iterm} { return [[[$iterm getInst] getMaster] getName] }

# the cell behind a net, through buffers and hold buffers
proc gate_behind {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} { error "[$net getName] has no driving cell" }
    if {![regexp {^(BUF|HB)} [master_of $driver]]} { return [$driver getInst] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the cell behind a net past buffers and inverters, and how many inverters
# stand between, since repair may have split a net with a pair of them
proc source_through_inverters {net} {
  set inversions 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} { error "[$net getName] has no driving cell" }
    set master [master_of $driver]
    if {[regexp {^(BUF|HB)} $master]} {
    } elseif {[string match INV* $master]} {
      incr inversions
    } else {
      return [list [$driver getInst] $inversions]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the cell that drives a net, past buffers and pairs of inverters
proc driver_cell {net} {
  while 1 {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
      continue
    }
    if {[string match INV* $master]} {
      set before [driver_of [pin_net $inst A]]
      if {$before ne "" && [string match INV* [master_of $before]]} {
        set net [pin_net [$before getInst] A]
        continue
      }
    }
    return $inst
  }
}

proc expect {inst pattern what} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "$what: expected $pattern at [$inst getName], found $master"
  }
  return $inst
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

# The box that holds an island's spare cells, from their outlines, in um:
# {x_min y_min x_max y_max}
proc island_box {island} {
  set box {}
  foreach inst [$::block getInsts] {
    if {![string match spare_${island}_* [$inst getName]]} { continue }
    set bbox [$inst getBBox]
    set edges [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
    if {![llength $box]} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  if {![llength $box]} { error "no spare cell of the $island island" }
  return $box
}

# the point of an island's box nearest to a given point
proc island_point_towards {island x y} {
  lassign [island_box $island] x_min y_min x_max y_max
  return [list [expr {min(max($x, $x_min), $x_max)}] [expr {min(max($y, $y_min), $y_max)}]]
}

# A spare is free while every input sits on its island's tie net and its
# outputs drive nothing. The one nearest to the given point is taken.
set used_spares {}

proc spare {island master x y} {
  set low [$::block findNet spare_${island}_low]
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_${island}_* $name] || $name in $::used_spares} { continue }
    if {[[$inst getMaster] getName] ne "${master}_ASAP7_75t_R"} { continue }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && [$iterm getNet] ne $low} { set free 0 }
      if {[$iterm isOutputSignal] && $pin ne "QN" && [$iterm getNet] ne "NULL"} { set free 0 }
    }
    if {!$free} { continue }
    lassign [location $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free $master left in the $island island" }
  # placement kept the spares from repair; a spare in use is ordinary logic
  $best setDoNotTouch 0
  lappend ::used_spares [$best getName]
  return $best
}

# a spare gate with its inputs as pin and net pairs; returns its output net
proc spare_gate {island master x y args} {
  set inst [spare $island $master $x $y]
  foreach {pin net} $args {
    connect [$inst findITerm $pin] $net
  }
  set output [new_net]
  connect [$inst findITerm Y] $output
  return $output
}

# ---------------------------------------------------------------- nets of the earlier ECOs

set registers u_control.u_registers
set context u_control.u_context
set flag_eight [register $registers.flags\[8\]]
set mask_eight [register $registers.mask\[8\]]

# flags[8] takes nrst & (reject | flag & (clear_n | ~data)), with the complement
# of the verdict that REPLAY_REJECTS counts coming from an OR5, and clear_n
# from a NAND2 or an OR2 of the complements. ECO 2 copied
# the logic of flags[0], which synthesis builds in one of two shapes: an OA331
# whose set term passes an inverter, or the inverse of an AO331 that takes the
# complement of the reject on A1 and B1 and the IRQ_STATUS write on B3. The
# pins that read the reject's complement are those that the retired term takes
# over.
set flag_gate [gate_behind [pin_net $flag_eight D]]
if {[string match OA331x1* [[$flag_gate getMaster] getName]]} {
  set reject_inverter [expect [[driver_of [pin_net $flag_gate A1]] getInst] INVx* "flags\[8\] set"]
  set reject_pins [list [$reject_inverter findITerm A]]
  set clear_inverted [pin_net $flag_gate B2]
  set clear_gate [driver_cell $clear_inverted]
  if {![regexp {^(NAND2|OR2)x} [[$clear_gate getMaster] getName]]} {
    error "IRQ_STATUS write: expected NAND2x* or OR2x* at [$clear_gate getName], found [[$clear_gate getMaster] getName]"
  }
} else {
  expect $flag_gate INVx* "flags\[8\] data"
  set flag_gate [expect [[driver_of [pin_net $flag_gate A]] getInst] AO331x1* "flags\[8\] data"]
  if {[pin_net $flag_gate A1] ne [pin_net $flag_gate B1]} { error "flags\[8\] does not take the reject on A1 and B1" }
  foreach pin {A2 A3} {
    if {[pin_net $flag_gate $pin] ne [pin_net $flag_eight QN]} { error "flags\[8\] does not hold through $pin" }
  }
  set reject_pins [list [$flag_gate findITerm A1] [$flag_gate findITerm B1]]
  set clear_inverter [expect [[driver_of [pin_net $flag_gate B3]] getInst] INVx* "IRQ_STATUS write"]
  set clear_inverted [pin_net $clear_inverter A]
}
set reject_inverted [[lindex $reject_pins 0] getNet]
expect [driver_cell $reject_inverted] OR5x* "commit verdict"

# ECO 1's check of a retired generation ahead of check_ok
set retire_check [expect [driver_cell [pin_net [expect [gate_behind [pin_net [register $context.check_ok] D]] AND2x* \
  "check_ok data"] B]] OR5x* "retired generation check"]
set not_retired [pin_net $retire_check D]
set same_generation [pin_net $retire_check E]
lassign [source_through_inverters $not_retired] source inversions
if {[$source getName] ne [[register $context.state_q\[5\]] getName] || $inversions % 2} {
  error "the retired check's input D is not state_q\[5\]"
}
expect [driver_cell $same_generation] XOR2x* "same generation"

# IRQ_MASK: (write | reset) & nrst & data | mask & ~(write | reset)
set mask_gate [expect [gate_behind [pin_net $mask_eight D]] AO32x* "mask\[8\] data"]
set mask_write [pin_net $mask_gate A1]

# mg_irq: nrst & flags[8] & mask[8] | the other bits
set irq_gate [expect [gate_behind [pin_net [register $registers.mg_irq] D]] AO21x* "mg_irq data"]
set not_reset [pin_net $irq_gate A1]
set irq_eight [pin_net $irq_gate A2]
set pair_gate [expect [driver_cell $irq_eight] NOR2x* "flags\[8\] and mask\[8\]"]

# configuration read of bit 8: an AND4 or AND5 of the bit and the decode terms,
# ahead of an OR2 at the response register. ECO 2 builds an AND4 of three terms
# and the bit, which the repair of its layout may join into an AND5.
set read_or [expect [gate_behind [pin_net [register u_control.u_config.rsp_data\[8\]] D]] OR2x* "rsp_data\[8\] data"]
set read_and [driver_cell [pin_net $read_or B]]
if {![regexp {^AND[45]x} [[$read_and getMaster] getName]]} {
  error "bit 8 read: expected AND4x* or AND5x* at [$read_and getName], found [[$read_and getMaster] getName]"
}
set decode {}
foreach iterm [$read_and getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
  set net [$iterm getNet]
  set driver [driver_cell $net]
  if {[string match AND2x* [[$driver getMaster] getName]]} {
    set select_gate [driver_cell [pin_net $driver B]]
    if {[string match AO22x* [[$select_gate getMaster] getName]]} {
      set index_below_two [pin_net $driver A]
      set bit_select $select_gate
      continue
    }
  }
  lappend decode $net
}
if {[llength $decode] ni {3 4} || ![info exists bit_select]} { error "the bit 8 read does not have its expected shape" }
# three decode terms take the last NAND2 with both inputs on the third
if {[llength $decode] == 3} { lappend decode [lindex $decode 2] }
# the select term beside flags[8] is true for IRQ_STATUS, the other for IRQ_MASK
lassign [source_through_inverters [pin_net $bit_select A2]] source inversions
if {[$source getName] ne [$flag_eight getName] || $inversions % 2 == 0} {
  error "the bit 8 select does not take flags\[8\] on A2"
}
set select_flags [pin_net $bit_select A1]
set select_mask [pin_net $bit_select B1]
# rsp_data[9] loads its OAI22 enable mux, whose A1 is the complement of the
# read data and B2 the register's own QN
set read_nine [register u_control.u_config.rsp_data\[9\]]
set read_mux [expect [gate_behind [pin_net $read_nine D]] OAI22x* "rsp_data\[9\] data"]
if {[pin_net $read_mux B2] ne [pin_net $read_nine QN]} { error "rsp_data\[9\] does not hold through B2" }
set read_data_inverted [pin_net $read_mux A1]

# cfg_data[9] in true polarity, taken where its buffer tree ends nearest to
# the configuration island
proc true_polarity_nets {net polarity} {
  set nets {}
  if {$polarity} { lappend nets $net }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set master [master_of $iterm]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next_polarity [expr {[string match INV* $master] ? !$polarity : $polarity}]
      lappend nets {*}[true_polarity_nets [pin_net [$iterm getInst] Y] $next_polarity]
    }
  }
  return $nets
}

# The configuration island's spares are taken nearest to its centre, as its logic
# joins flags, masks and the interrupt on every side of it.
lassign [island_box config] box_x_min box_y_min box_x_max box_y_max
set island_x [expr {($box_x_min + $box_x_max) / 2}]
set island_y [expr {($box_y_min + $box_y_max) / 2}]
puts [format "configuration island: box (%.3f, %.3f) to (%.3f, %.3f) um, spares taken nearest to (%.3f, %.3f)" \
  $box_x_min $box_y_min $box_x_max $box_y_max $island_x $island_y]
set data_nine ""
set best_distance 1e9
foreach net [true_polarity_nets [pin_net [register u_mg.cfg_data\[9\]] QN] 0] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [location [$iterm getInst]] x y
    set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
    if {$distance < $best_distance} {
      set data_nine $net
      set best_distance $distance
    }
  }
}
puts [format "cfg_data\[9\] taken from %s, %.1f um from the configuration island" [$data_nine getName] $best_distance]

# ---------------------------------------------------------------- retired term and REPLAY

# Both spare islands sit near the logic, the configuration island within
# 40 um of the flags, the commit island beside the read decode.
set old_generation [spare_gate config NOR2x1 $island_x $island_y A $not_retired B $same_generation]
set live_generation [spare_gate config INVx1 $island_x $island_y A $old_generation]

# REPLAY is set by a reject of a generation that is not retired
set replay_inverted [spare_gate config OR2x2 $island_x $island_y A $reject_inverted B $old_generation]
foreach iterm $reject_pins {
  connect $iterm $replay_inverted
}

# ---------------------------------------------------------------- flags[9] and mask[9]

# The spare flops keep their names; the equivalence check pairs them with
# flags[9] and mask[9] by function.
set flag_nine [spare config SDFHx1 $island_x $island_y]
set mask_nine [spare config SDFHx1 $island_x $island_y]
set flag_nine_inverted [pin_net $flag_nine QN]
set mask_nine_inverted [pin_net $mask_nine QN]
puts "flags\[9\] on [$flag_nine getName], mask\[9\] on [$mask_nine getName]"

# The equivalence check pairs registers by function, but finds them much
# sooner by name, so it gets the names that synthesis gave these two.
set names [open $report_dir/spare_registers.txt w]
foreach {inst register} [list $flag_nine $registers.flags\[9\] $mask_nine $registers.mask\[9\]] {
  set synthesized ""
  foreach key [dict keys $synthesized_registers] {
    if {[string first "$register\$_" $key] == 0} { set synthesized $key }
  }
  if {$synthesized eq ""} { error "synthesis of the changed RTL has no register $register" }
  puts $names "[$inst getName] $synthesized"
}
close $names

set data_nine_inverted [spare_gate config INVx1 $island_x $island_y A $data_nine]
set clear_nine [spare_gate config NOR2x1 $island_x $island_y A $clear_inverted B $data_nine_inverted]
set flag_next [spare_gate config OAI22x1 $island_x $island_y \
  A1 $reject_inverted A2 $live_generation B1 $flag_nine_inverted B2 $clear_nine]
connect [$flag_nine findITerm D] [spare_gate config AND2x2 $island_x $island_y A $not_reset B $flag_next]

set mask_load_inverted [spare_gate config NAND2x1 $island_x $island_y A $mask_write B $not_reset]
connect [$mask_nine findITerm D] [spare_gate config OAI22x1 $island_x $island_y \
  A1 $mask_load_inverted A2 $data_nine_inverted B1 $mask_nine_inverted B2 $mask_write]

# ---------------------------------------------------------------- interrupt

set pair_nine [spare_gate config NOR2x1 $island_x $island_y A $flag_nine_inverted B $mask_nine_inverted]
connect [$irq_gate findITerm A2] [spare_gate config OR2x2 $island_x $island_y A $irq_eight B $pair_nine]

# ---------------------------------------------------------------- configuration read of bit 9

set decode_all [spare_gate config NOR2x1 $island_x $island_y \
  A [spare_gate config NAND2x1 $island_x $island_y A [lindex $decode 0] B [lindex $decode 1]] \
  B [spare_gate config NAND2x1 $island_x $island_y A [lindex $decode 2] B [lindex $decode 3]]]

# The commit island's spares make bit 9 of the read data, which joins the data
# where it enters rsp_data[9]'s read multiplexer, so they are taken nearest to
# the corner of the island that faces that multiplexer.
lassign [location $read_mux] mux_x mux_y
lassign [island_point_towards commit $mux_x $mux_y] commit_x commit_y
puts [format "commit island: box %s um, spares taken nearest to (%.3f, %.3f), towards the read multiplexer at (%.3f, %.3f)" \
  [lmap value [island_box commit] { format %.3f $value }] $commit_x $commit_y $mux_x $mux_y]
set bit_nine [spare_gate commit OAI22x1 $commit_x $commit_y \
  A1 $select_mask A2 $flag_nine_inverted B1 $select_flags B2 $mask_nine_inverted]
set read_bit_inverted [spare_gate commit NAND2x1 $commit_x $commit_y \
  A $decode_all B [spare_gate commit AND2x2 $commit_x $commit_y A $index_below_two B $bit_nine]]

# The bit joins the read data on its wire from the read decode to rsp_data[9]'s
# multiplexer, in the island that lengthens that wire least, since the join is
# on a path of the read data that has little slack. An OR at the flop's data
# pin once took the data 90 um round an island and missed setup at SS by 49 ps.
lassign [location [[driver_of $read_data_inverted] getInst]] data_x data_y
set join_island ""
foreach island {commit config} {
  lassign [island_point_towards $island $mux_x $mux_y] x y
  set detour [expr {abs($x - $data_x) + abs($y - $data_y) + abs($x - $mux_x) + abs($y - $mux_y)}]
  if {$join_island eq "" || $detour < $join_detour} {
    lassign [list $island $x $y $detour] join_island join_x join_y join_detour
  }
}
puts [format "read data joined in the %s island at (%.3f, %.3f), a way of %.1f um from (%.3f, %.3f) to the multiplexer" \
  $join_island $join_x $join_y $join_detour $data_x $data_y]
connect [$read_mux findITerm A1] [spare_gate $join_island AND2x2 $join_x $join_y \
  A $read_data_inverted B $read_bit_inverted]

# ---------------------------------------------------------------- the change is in metal alone

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend changed "added $name"
  } elseif {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed "resized $name"
  }
}
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL"} { lappend changed "removed $name" }
}
lappend changed {*}[lmap name [moved_base_cells] { string cat "moved " $name }]
if {[llength $changed] > 0} { error "ECO 3 must change connections only: [join [lrange $changed 0 9] {, }]" }
puts "eco3: [llength $used_spares] spares used, [dict size $eco_nets] nets touched, no cell added, removed, resized or moved"


# Worst setup at SS and hold at FF through each net that the change wired,
# with the slew at its loads, written to a report
proc report_path_slack {title {file ""}} {
  set lines {}
  foreach name [lsort [dict keys $::eco_nets]] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set driver [driver_of $net]
    if {$driver eq "" || [string match TIE* [master_of $driver]]} { continue }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set setup [lindex [find_timing_paths -through $pin -path_delay max -scenes slow] 0]
    set hold [lindex [find_timing_paths -through $pin -path_delay min -scenes fast] 0]
    set slew 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    lappend lines [format "%-28s %-36s %4d loads  slew %6.1f ps  setup %7.1f ps  hold %7.1f ps  %s" $name \
      "[[$driver getInst] getName]/[master_of $driver]" [expr {[llength [$net getITerms]] - 1}] $slew \
      [expr {$setup eq "" ? "nan" : [get_property $setup slack]}] \
      [expr {$hold eq "" ? "nan" : [get_property $hold slack]}] \
      [expr {$setup eq "" ? "" : [get_full_name [get_property $setup endpoint]]}]]
  }
  puts "$title:\n[join $lines \n]"
  if {$file ne ""} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
  }
}

# ---------------------------------------------------------------- routing

puts "eco3: [destroy_wires] nets lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_changed_timing "eco3 global route"
report_path_slack "eco3 global route"

detailed_route -output_drc $report_dir/eco_drt_violations.rpt -bottom_routing_layer $route_layer_min \
  -top_routing_layer $route_layer_max -verbose 1
detailed_route -check_only -output_drc $report_dir/eco_drt_check.rpt
set file [open $report_dir/eco_drt_check.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco3 detailed route: $violations violations in the router's check after routing"
check_wiring

# ---------------------------------------------------------------- results

# fill, taps and every cell stay as ECO 2 left them
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/final.spef
}
report_changed_timing "eco3 extracted"
report_path_slack "eco3 extracted" $report_dir/eco_connections.rpt

# the spare flops were already in their chains, so the chains keep their lengths
write_scan_report [file dirname $base_db]/reports/scan_chains.rpt $report_dir/scan_chains.rpt

set record [open $report_dir/eco_cells.rpt w]
foreach name [lsort $used_spares] {
  set inst [$block findInst $name]
  lassign [location $inst] x y
  puts $record [format "spare %s %s %.3f %.3f" $name [[$inst getMaster] getName] $x $y]
}
close $record
report_design_area
report_cell_usage > $report_dir/final_cells.rpt
