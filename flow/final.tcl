# Final database, DEF and netlist, then extraction and the parasitics for timing and views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $pnr_dir/5_2_route.odb

# threshold swaps of the closure stage
set swaps [open $report_dir/closure_swaps.txt]
foreach line [split [string trim [read $swaps]] \n] {
  if {$line eq ""} { continue }
  lassign $line name before after
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "closure swap of $name from $before does not match the routed database"
  }
  $inst swapMaster [[ord::get_db] findMaster $after]
}
close $swaps

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v

read_corner_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
foreach {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# ASAP7 has one set of extraction rules, so one file serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef

# ports that meet anything but a buffer
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered [$bterm getName]
      break
    }
  }
}
puts "ports without a buffer: [llength $unbuffered] [lrange $unbuffered 0 9]"

# supply pins on no net
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
  }
}
puts "supply pins on no net: $unpowered"

report_design_area
report_cell_usage > $report_dir/final_cells.rpt
