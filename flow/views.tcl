# Hand-off views of one revision's routed database: the abstract, one corner's parasitics and Liberty, or one mode's SDC

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set view [env_or VIEW abstract]
set revision [env_or VIEW_REVISION $design]
set views_dir [env_or VIEWS_DIR $project_dir/build/views/$revision]
set work_dir [env_or VIEW_WORK_DIR $views_dir]
file mkdir $views_dir $work_dir

set corner_libs [list ss $slow_libs tt $typical_libs ff $fast_libs]
set mode_sdcs [list func $func_sdc shift [env_or SDC_SHIFT $project_dir/constraints/smse_shift.sdc]]
if {$view ne "abstract" && ![dict exists $corner_libs $view] && ![dict exists $mode_sdcs $view]} {
  error "VIEW is $view, and must be abstract, ss, tt, ff, func or shift"
}

read_db $pnr_dir/final.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- abstract

if {$view eq "abstract"} {
  # The M8 straps become pins of their rail beside the M9 straps, which the
  # grid already made pins, so the chip's grid can land on either layer. The
  # pins live only in this session and the database is not written.
  foreach net [list $supply_net $ground_net] {
    set bterm [$block findBTerm $net]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} { continue }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  write_abstract_lef $work_dir/$revision.lef

  # Obstructions are kept on the signal layers only. The implant layers mean
  # nothing to the chip's router, and M8 and M9 hold nothing but the straps,
  # which are pins now and must stay open to the chip's grid.
  set keep_layers {M1 M2 M3 M4 M5 M6 M7}
  set in [open $work_dir/$revision.lef]
  set out [open $views_dir/$revision.lef w]
  set in_obstruction 0
  set keep 1
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in $keep_layers}]
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
}

# ---------------------------------------------------------------- one corner

# One corner a session: with several loaded, the fast model would take the
# slow corner's clock to output and hide hold misses at the chip.
if {[dict exists $corner_libs $view]} {
  foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
  }

  # set_driving_cell is taken out of the constraints, since the model would
  # count the clock port's driver into every arc.
  set ::clock_tree_built 1
  read_sdc $work_dir/func_undriven.sdc

  # ASAP7 has one set of extraction rules, so the three corners' SPEF files
  # carry the same parasitics, extracted as the final stage extracts them.
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/${revision}_$view.spef
  read_spef $views_dir/${revision}_$view.spef

  # The SRAMs have a typical view only, read at every corner with 10% of
  # derate, so arcs and the minimum period through them are estimates.
  write_timing_model -library_name ${revision}_$view -cell_name $design $views_dir/${revision}_$view.lib
}

# ---------------------------------------------------------------- one mode

# The committed SDC sets each port budget from the register that sits
# nearest the mean clock arrival. With the three corners and their parasitics
# loaded, that register is chosen once for all of them, and write_sdc gives
# every delay as a number against its clock and that register's clock pin.
if {[dict exists $mode_sdcs $view]} {
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  dict for {corner libs} $corner_libs {
    read_spef -corner $corner $views_dir/${revision}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdcs $view]
  write_sdc -map_hpins $views_dir/${revision}_$view.sdc

  # Names in braces may hold a dollar sign (synthesis names registers so),
  # so only the text outside braces must be free of variables and commands.
  set in [open $views_dir/${revision}_$view.sdc]
  regsub -all {\{[^\}]*\}} [read $in] {} bare
  close $in
  if {[regexp -line {^[^#].*(\$|\[expr|at_mean_arrival|mean_clock_arrival).*$} $bare line]} {
    error "${revision}_$view.sdc is not written out in numbers: $line"
  }
}
