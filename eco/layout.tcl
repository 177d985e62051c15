# Placement, routing and results of an ECO's edit, sourced by each ECO script once its netlist is changed

global_connect
puts [format "%s: %d cells added, %d removed, %d nets touched" $eco_name [llength $eco_cells] \
  [llength $eco_removed] [dict size $eco_nets]]

# ---------------------------------------------------------------- placement

place_new_cells
legalize_new_cells
estimate_parasitics -placement
report_changed_timing "$eco_name placed"
repair_new_logic
legalize_new_cells

# ---------------------------------------------------------------- routing

# The new logic is repaired once more on global routes, as the base's own
# repair was, and the routes of what repair changed are redone.
puts "$eco_name: [destroy_wires] nets lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_changed_timing "$eco_name global route"
global_route -start_incremental
repair_new_logic
legalize_new_cells
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_repaired.rpt
estimate_parasitics -global_routing
report_changed_timing "$eco_name global route, repaired"
puts "$eco_name: [llength [moved_base_cells]] cells of the base moved"

detailed_route -output_drc $report_dir/eco_drt_violations.rpt -bottom_routing_layer $route_layer_min \
  -top_routing_layer $route_layer_max -verbose 1
detailed_route -check_only -output_drc $report_dir/eco_drt_check.rpt
set file [open $report_dir/eco_drt_check.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "$eco_name detailed route: $violations violations in the router's check after routing"
check_wiring

# ---------------------------------------------------------------- fill

filler_placement $filler_cells
global_connect
check_placement -verbose

set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
  }
}
puts "supply pins on no net: $unpowered"

# ---------------------------------------------------------------- results

# written before extraction, as the base's final step does
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
report_changed_timing "$eco_name extracted"

set chains [write_scan_report [file dirname $base_db]/reports/scan_chains.rpt $report_dir/scan_chains.rpt]
dict for {index count} $chains {
  puts "$eco_name: $count new flops on scan chain $index"
}

set record [open $report_dir/eco_cells.rpt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [new_cells]] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  puts $record [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
foreach entry $eco_removed {
  puts $record "removed [join $entry]"
}
close $record
report_design_area
report_cell_usage > $report_dir/final_cells.rpt
