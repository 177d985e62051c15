# Netlist edits and incremental layout on a routed database, sourced by the ECO scripts

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Cells and nets that an ECO adds are named <eco_name>_cell_N and
# <eco_name>_net_N, new registers take the names that synthesis of the
# changed RTL gives them.
set eco_count 0
set eco_cells {}
set eco_removed {}
set eco_nets {}
set eco_library_suffix _ASAP7_75t_R

# every cell of the database below the ECO, with its location
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc moved_base_cells {} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} { continue }
    if {[dict get $::base_cells $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  return $moved
}

proc eco_name {kind} {
  incr ::eco_count
  return "${::eco_name}_${kind}_$::eco_count"
}

# nets whose pins change lose their wires before routing
proc touch {net} {
  if {$net ne "NULL"} { dict set ::eco_nets [$net getName] 1 }
}

proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

proc new_net {} {
  set net [odb::dbNet_create $::block [eco_name net]]
  touch $net
  return $net
}

proc add_cell {master_name {name ""}} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  if {$name eq ""} { set name [eco_name cell] }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::eco_cells $inst
  return $inst
}

# ---------------------------------------------------------------- registers by name

# Flops carry the register name of the RTL followed by synthesis's $_ type
# suffix, with brackets escaped in the database.
set register_inst [dict create]
foreach inst [$block getInsts] {
  if {![is_sequential [$inst getMaster]]} { continue }
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name "" name
  dict set register_inst $name $inst
}

proc register {name} {
  if {![dict exists $::register_inst $name]} { error "no register $name" }
  return [dict get $::register_inst $name]
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return [$iterm getNet]
}

# The flops have only QN, so a register's own value needs an inverter, one
# for each register however many gates read it.
proc inverted {name} {
  return [pin_net [register $name] QN]
}

proc value {name} {
  if {![info exists ::value_net($name)]} {
    set ::value_net($name) [gate INVx2 A [inverted $name]]
    place_beside [driver_of $::value_net($name)] [register $name]
  }
  return $::value_net($name)
}

# ---------------------------------------------------------------- gates

# A gate of the library (RVT unless the name says otherwise), its inputs
# given as pin and net pairs; returns the net on its output Y.
proc gate {cell args} {
  if {![string match *_ASAP7_* $cell]} { append cell $::eco_library_suffix }
  set inst [add_cell $cell]
  foreach {pin net} $args {
    connect [$inst findITerm $pin] $net
  }
  set output [new_net]
  connect [$inst findITerm Y] $output
  return $output
}

# The pin's present net goes to input old_pin of a new gate, whose output
# takes the pin over. Other inputs come as pin and net pairs.
proc insert_at {iterm cell old_pin args} {
  set old [$iterm getNet]
  set output [gate $cell $old_pin $old {*}$args]
  connect $iterm $output
  place_beside [driver_of $output] [$iterm getInst]
  return $old
}

# A gate that serves one cell alone (a register's inverter, a gate at a data
# pin) starts at that cell rather than amid its nets.
set placed_beside [dict create]

proc place_beside {driver inst} {
  dict set ::placed_beside [[$driver getInst] getName] $inst
}

# ---------------------------------------------------------------- copied cones

# Driver of a net: an output pin of a cell, or "" for a port or no driver.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A cone ends at registers, macros, ties and ports.
proc is_leaf {iterm} {
  if {$iterm eq ""} { return 1 }
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [is_sequential $master] || [string match TIE* [$master getName]]}]
}

# leaf nets of a cone, remembered per net
proc cone_leaves {net} {
  set key [$net getName]
  if {[info exists ::leaves($key)]} { return $::leaves($key) }
  set driver [driver_of $net]
  if {[is_leaf $driver]} {
    set result [list $key]
  } else {
    set result {}
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      lappend result {*}[cone_leaves [$iterm getNet]]
    }
    set result [lsort -unique $result]
  }
  set ::leaves($key) $result
  return $result
}

# The function of net with some leaf nets replaced by others (a dict from
# leaf net name to net): every gate between a replaced leaf and the net is
# copied, and the rest of the cone is shared. Copies are remembered by the
# replacements that reach them, so cones that share a replacement share
# its gates.
proc copy_cone {net replace} {
  set used {}
  foreach leaf [cone_leaves $net] {
    if {[dict exists $replace $leaf]} {
      lappend used $leaf [[dict get $replace $leaf] getName]
    }
  }
  if {![llength $used]} { return $net }
  if {[dict exists $replace [$net getName]]} { return [dict get $replace [$net getName]] }
  set key [list [$net getName] $used]
  if {[info exists ::copied($key)]} { return $::copied($key) }

  set driver [driver_of $net]
  set original [$driver getInst]
  set copy [add_cell [[$original getMaster] getName]]
  set result ""
  foreach iterm [$original getITerms] {
    set source [$iterm getNet]
    if {$source eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set output [new_net]
      connect $pin $output
      if {$source eq $net} { set result $output }
    } else {
      connect $pin [copy_cone $source $replace]
    }
  }
  set ::copied($key) $result
  return $result
}

# a register's data function with some of its inputs replaced, each of
# which must be an input of that function
proc copy_function {net replace} {
  set leaves [cone_leaves $net]
  foreach name [dict keys $replace] {
    if {$name ni $leaves} { error "net $name is not an input of the cone of [$net getName]" }
  }
  return [copy_cone $net $replace]
}

# ---------------------------------------------------------------- new registers

# A new register is a scan flop beside a neighbour of the same clock: it
# takes the neighbour's clock leaf and scan enable, and enters the chain
# just ahead of it, so the neighbour's scan input now comes from the new
# flop. Its data input is connected later, once its cone is built.
set eco_flops {}

# Instance names of the registers that synthesis of the changed RTL made,
# which the new flops must carry for the equivalence check to pair them.
set synthesized_registers [dict create]
set register_file [env_or ECO_REGISTERS ""]
if {$register_file ne ""} {
  set file [open $register_file]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || $line eq ""} { continue }
    dict set synthesized_registers [lindex [split $line \t] 2] 1
  }
  close $file
}

proc add_flop {name neighbour {master SDFHx1_ASAP7_75t_R}} {
  set plain [string map {\\ ""} $name]

  # The suffix of a flop's name follows how synthesis mapped its reset and
  # enable, so a register of the changed RTL is matched on the name before it.
  if {[dict size $::synthesized_registers] && ![dict exists $::synthesized_registers $plain]} {
    regsub {\$_[A-Z0-9_]+$} $plain "" base
    set found {}
    foreach key [dict keys $::synthesized_registers] {
      if {[regexp {^(.*)\$_[A-Z0-9_]+$} $key -> key_base] && $key_base eq $base} {
        lappend found $key
      }
    }
    if {[llength $found] != 1} {
      error "synthesis of the changed RTL has no register $plain"
    }
    set plain [lindex $found 0]
    set name [string map {[ \\[ ] \\]} $plain]
  }
  set inst [add_cell $master $name]
  foreach pin {CLK SE SI} {
    connect [$inst findITerm $pin] [pin_net $neighbour $pin]
  }
  set output [new_net]
  connect [$inst findITerm QN] $output
  connect [$neighbour findITerm SI] $output
  set group [$neighbour getGroup]
  if {$group ne "NULL"} { $group addInst $inst }
  dict set ::placed_beside $name $neighbour
  lappend ::eco_flops [list $inst $neighbour]
  regsub {\$_[A-Z0-9_]+$} $plain "" register_name
  dict set ::register_inst $register_name $inst
  return $inst
}

# ---------------------------------------------------------------- dead logic

# Gates left without loads go, and the gates behind them in turn.
proc sweep {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  set driver [driver_of $net]
  if {$driver eq "" || [is_leaf $driver]} { return }
  set inst [$driver getInst]
  if {[$inst isDoNotTouch]} { return }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    touch [$iterm getNet]
  }
  lappend ::eco_removed [list [$inst getName] [[$inst getMaster] getName]]
  set ::eco_cells [lsearch -all -inline -not -exact $::eco_cells $inst]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::eco_nets [$net getName]
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] { sweep $input }
}

# ---------------------------------------------------------------- placement

# Each new cell starts at the mean of the placed pins on its signal nets
# (clock, scan enable and scan input aside), over a few rounds, so that a
# gate between new cells settles between its ends.
proc place_new_cells {} {
  set new [dict create]
  foreach inst $::eco_cells { dict set new [$inst getName] 0 }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $::eco_cells {
      if {[dict exists $::placed_beside [$inst getName]]} {
        set beside [dict get $::placed_beside [$inst getName]]
        if {[$beside getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [$beside getLocation] x y
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          dict set new [$inst getName] 1
          continue
        }
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} { continue }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} { continue }
          if {[dict exists $new [$cell getName]] && ![dict get $new [$cell getName]]} { continue }
          lassign [$other getAvgXY] placed x y
          if {!$placed} { continue }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] placed x y
          if {!$placed} { continue }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count == 0} { continue }
      set master [$inst getMaster]
      $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
        [expr {$sum_y / $count - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set new [$inst getName] 1
    }
  }
  dict for {name placed} $new {
    if {!$placed} { error "new cell $name has no placed neighbour" }
  }
}

# cells that the ECO added, its own gates and repair's
proc new_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_cells [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}

# Cells of the base that are PLACED are locked while a step runs that may
# move cells, and set back to PLACED afterwards, so only new cells move.
proc lock_base_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::base_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

proc legalize_new_cells {} {
  set locked [lock_base_cells]
  detailed_placement
  unlock $locked
  check_placement -verbose
}

# Repair sizes and buffers the ECO's own cells only, and buffers only the
# nets that the edit touched: every other cell and signal net of the base is
# kept from it while it runs. Repair also shifts neighbours to make room, so
# the base cells are locked as well.
proc repair_new_logic {} {
  set kept {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  set kept_nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isDoNotTouch]} { continue }
    if {[dict exists $::eco_nets [$net getName]]} { continue }
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
  set locked [lock_base_cells]
  set before [llength [new_cells]]
  repair_design_all_nets
  repair_timing -setup -setup_margin $::setup_margin
  repair_timing -hold -hold_margin $::hold_margin
  unlock $locked
  foreach inst $kept { $inst setDoNotTouch 0 }
  foreach net $kept_nets { $net setDoNotTouch 0 }
  puts "$::eco_name repair: [expr {[llength [new_cells]] - $before}] cells added"
}

# ---------------------------------------------------------------- routing

proc destroy_wires {} {
  set count 0
  foreach name [dict keys $::eco_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------- scan chains

# Chain of a flop, traced back through flops, buffers and inverters to its
# scan_in port: the chain's index and its first flop.
proc chain_of {inst} {
  set first $inst
  set iterm [$inst findITerm SI]
  for {set step 0} {$step < 100000} {incr step} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        return [list $index $first]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { error "scan input of [$first getName] traces back to no port" }
    set cell [$driver getInst]
    if {[is_sequential [$cell getMaster]]} {
      set first $cell
      set iterm [$cell findITerm SI]
    } else {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} { error "scan path through [$cell getName] is not a buffer or flop" }
  }
  error "scan chain of [$inst getName] has no end"
}

# The chain report of the database below the ECO, with the new flops'
# chains longer by their count and their first flop traced again.
proc write_scan_report {base_report report} {
  set added [dict create]
  set first [dict create]
  foreach entry $::eco_flops {
    lassign [chain_of [lindex $entry 0]] index head
    dict incr added $index
    dict set first $index [$head getName]
  }
  set in [open $base_report]
  set out [open $report w]
  foreach line [split [string trimright [read $in] \n] \n] {
    if {[regexp {^([0-9]+) (\S+) ([0-9]+) (\S+) (\S+)$} $line -> index clock length head last]
        && [dict exists $added $index]} {
      set line "$index $clock [expr {$length + [dict get $added $index]}] [dict get $first $index] $last"
    }
    puts $out $line
  }
  close $in
  close $out
  return $added
}

# ---------------------------------------------------------------- timing of the change

# Worst setup and hold at each corner over the pins that the edit drives:
# data pins of flops and macros on new or rewired nets.
proc changed_endpoints {} {
  set pins {}
  foreach name [dict keys $::eco_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || ([is_sequential $master] && $pin in {D SI})} {
        lappend pins "[$iterm getInst] $pin"
      }
    }
  }
  return [lsort -unique $pins]
}

proc report_changed_timing {title} {
  set pins [lmap entry [changed_endpoints] {
    lassign $entry inst pin
    get_pins "[$inst getName]/$pin"
  }]
  foreach corner {slow fast} {
    set setup {}
    set hold {}
    foreach pin $pins {
      set path [lindex [find_timing_paths -to $pin -path_delay max -scenes $corner] 0]
      if {$path ne ""} { lappend setup [list [get_property $path slack] [get_full_name $pin]] }
      set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0]
      if {$path ne ""} { lappend hold [list [get_property $path slack] [get_full_name $pin]] }
    }
    set setup [lsort -real -index 0 $setup]
    set hold [lsort -real -index 0 $hold]
    set setup_misses [llength [lsearch -all -inline -regexp $setup {^-}]]
    set hold_misses [llength [lsearch -all -inline -regexp $hold {^-}]]
    puts [format "%s: %d changed endpoints at %s, worst setup %.1f ps (%s), %d below 0; worst hold %.1f ps (%s), %d below 0" \
      $title [llength $pins] $corner [lindex $setup 0 0] [lindex $setup 0 1] $setup_misses \
      [lindex $hold 0 0] [lindex $hold 0 1] $hold_misses]
  }
}
