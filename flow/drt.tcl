# Detailed routing, then filler cells in every gap of the rows

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $pnr_dir/5_1_grt.odb
read_corner_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
read_guides $pnr_dir/5_1_grt.guide

# ---------------------------------------------------------------- detailed route

detailed_route -output_drc $report_dir/drt_violations.rpt -bottom_routing_layer $route_layer_min \
  -top_routing_layer $route_layer_max -verbose 1
detailed_route -check_only -output_drc $report_dir/drt_check.rpt
set file [open $report_dir/drt_check.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "detailed route: $violations violations in the router's check after routing"
check_wiring

# ---------------------------------------------------------------- fill

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires. Taps stay where the floorplan put them.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $pnr_dir/5_2_route.odb
write_def $pnr_dir/5_2_route.def
