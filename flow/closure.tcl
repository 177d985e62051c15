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

# swaps
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves \
  -setup_margin $closure_setup_margin -verbose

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
