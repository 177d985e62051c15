# Setup closure on the routed layout by threshold swaps alone
#
# A swap keeps the cell's footprint and pins, so every wire stays as the
# router left it. The swaps are listed here and applied by the final stage to
# the routed database, because extraction drops the router's patches from the
# database that this session reads.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# the base's routed stage, or an ECO's final database
read_db [env_or CLOSURE_DB $pnr_dir/5_2_route.odb]
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

read_corner_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
foreach {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/closure.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/closure.spef
}
report_worst_slack -max
report_worst_slack -min

# Swaps; the units that stay off SLVT take none, and neither do the registers.
# A faster register breaks hold on the short scan link to the next flop, and
# the repair would mend that with a buffer that the final stage, which only
# replays swaps, cannot place.
set held {}
foreach pattern $slvt_free_units {
  foreach inst [unit_cells $pattern] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(S?DF|DH|DL|ICG)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves \
  -setup_margin $closure_setup_margin -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}

# ---------------------------------------------------------------- power recovery

# The repairs before routing move cells to SLVT wherever that pays for slack
# and area, on paths that meet too. On the base, an SLVT cell whose outputs
# keep a wide setup slack at SS goes back to LVT, which takes internal and
# leakage power off it. LVT to RVT saved next to nothing on the workload and
# slowed a path that sign-off read 10 ps later than this stage. Swaps that
# bring a path under the recovery margin, or under the worst slack before
# recovery where that is lower, are taken back, so the setup slack that the
# repairs won stays. An ECO's closure swaps for setup alone, since each swap
# counts against its bound.
set recover_slack 40.0
set recovery_margin 15.0
proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} { return "" }
  set slower [[ord::get_db] findMaster ${stem}L]
  return [expr {$slower eq "NULL" ? "" : $slower}]
}

proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack eq "" || $slack eq "INF"} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc worst_setup {} {
  return [lindex [lsort -real [lmap path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
    get_property $path slack }]] 0]
}

proc clock_path_loads {inst} {
  set names {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      lappend names [[$load getInst] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set iterm "NULL"
    foreach input {CLK A} {
      set iterm [[$driver getInst] findITerm $input]
      if {$iterm ne "NULL"} { break }
    }
  }
  return $names
}

proc recovery_misses {} {
  return [find_timing_paths -path_delay max -scenes slow -slack_max $::recovery_floor \
    -group_path_count 100000 -endpoint_path_count 1]
}

if {![info exists ::env(CLOSURE_DB)]} {
  set recovery_floor [expr {min($recovery_margin, [worst_setup])}]
  set swapped [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [regexp {^clk} [$inst getName]]} { continue }
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} { continue }
    set slack [output_slack $inst]
    if {$slack eq "" || $slack < $recover_slack} { continue }
    set slower [slower_master [$master getName]]
    if {$slower eq ""} { continue }
    dict set swapped [$inst getName] $master
    $inst swapMaster $slower
  }

  # Swapped cells on late paths go back: first those whose own output is
  # late, then, while a path stays late through a load change alone, every
  # swapped cell on it or on its nets.
  set taken_back 0
  for {set pass 0} {$pass < 100} {incr pass} {
    set late {}
    dict for {name master} $swapped {
      set slack [output_slack [$block findInst $name]]
      if {$slack ne "" && $slack < $recovery_floor} { lappend late $name }
    }
    if {![llength $late]} {
      foreach path [recovery_misses] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[$pin is_top_level_port]} { continue }
          lappend late [[sta::sta_to_db_inst [$pin instance]] getName]
          foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {![$other is_top_level_port]} {
              lappend late [[sta::sta_to_db_inst [$other instance]] getName]
            }
          }
        }
      }
      set late [lsearch -all -inline -exact -not [lmap name [lsort -unique $late] {
        expr {[dict exists $swapped $name] ? $name : ""}}] ""]
    }
    # A path may also be late through a swap that none of its cells or nets shows, such as
    # a load that moved the slew of a net further back: then every swapped cell in the
    # fan-in of its endpoint goes back.
    if {![llength $late]} {
      foreach path [recovery_misses] {
        foreach cell [get_fanin -to [get_property $path endpoint] -flat -only_cells] {
          set name [get_full_name $cell]
          if {[dict exists $swapped $name]} { lappend late $name }
        }
      }
      set late [lsort -unique $late]
    }
    # A register's swap changes the load on its clock net, so a path may also be late
    # through the arrival or slew of a clock: then every swapped register on the clock
    # nets of the endpoint and of each register in its fan-in goes back.
    if {![llength $late]} {
      foreach path [recovery_misses] {
        set endpoint [get_property $path endpoint]
        foreach pin [concat [list $endpoint] [get_fanin -to $endpoint -flat -startpoints_only]] {
          if {[$pin is_top_level_port]} { continue }
          foreach name [clock_path_loads [sta::sta_to_db_inst [$pin instance]]] {
            if {[dict exists $swapped $name]} { lappend late $name }
          }
        }
      }
      set late [lsort -unique $late]
    }
    if {![llength $late]} { break }
    foreach name $late {
      [$block findInst $name] swapMaster [dict get $swapped $name]
      dict unset swapped $name
      incr taken_back
    }
  }
  set misses [recovery_misses]
  if {[llength $misses]} {
    foreach path [lrange $misses 0 9] {
      puts [format "recovery miss: %.2f ps at %s from %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    report_checks -path_delay max -scenes slow -to [get_property [lindex $misses 0] endpoint] \
      -format full_clock_expanded -fields {slew cap}
    error "power recovery left setup under [format %.2f $recovery_floor] ps at [llength $misses] endpoints\
      after $pass passes, [dict size $swapped] cells still swapped"
  }
  puts [format "closure: power recovery down to %.2f ps, %d cells from SLVT to LVT, %d taken back" \
    $recovery_floor [dict size $swapped] $taken_back]
}

set swaps [open $report_dir/closure_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set before [dict get $masters [$inst getName]]
  if {$master ne $before} {
    puts $swaps "[$inst getName] $before $master"
    incr count
  }
}
close $swaps
puts "closure: $count threshold swaps"

# The swaps speed up short paths too, so hold must still be met at FF.
set setup [lindex [lsort -real [lmap path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
  get_property $path slack }]] 0]
set hold [lindex [lsort -real [lmap path [find_timing_paths -path_delay min -scenes fast -group_path_count 1] {
  get_property $path slack }]] 0]
puts [format "closure: setup %.2f ps at SS, hold %.2f ps at FF" $setup $hold]
report_worst_slack -max
report_worst_slack -min
if {$hold < 0} {
  error "the threshold swaps broke hold at FF"
}
