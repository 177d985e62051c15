# An ECO's threshold swaps of the closure step, applied to its final database,
# which is then written again with its netlist and parasitics

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $pnr_dir/final.odb
set block [ord::get_db_block]

set swaps [open $report_dir/closure_swaps.txt]
set count 0
foreach line [split [string trim [read $swaps]] \n] {
  if {$line eq ""} { continue }
  lassign $line name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "closure swap of $name from $before does not match the database"
  }
  $inst swapMaster [[ord::get_db] findMaster $after]
  incr count
}
close $swaps
puts "closure: $count threshold swaps applied"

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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
