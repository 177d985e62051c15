# Drop estimate on the grid of the first floorplan, fed at the bump pads

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $pnr_dir/3_place.odb
foreach lib $typical_libs {
  read_liberty $lib
}
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the analysis.
foreach {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

set_power_activity -global -activity $logic_activity
set_power_activity -input -activity $logic_activity
report_power > $report_dir/ir_power.rpt

# macros at their own figures, where they stand
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists macro_power($master)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power($master)
    set macro_total [expr {$macro_total + $macro_power($master)}]
  }
}
puts [format "drop estimate: macros %.1f mW" [expr {1000 * $macro_total}]]

set_pdnsim_net_voltage -net $supply_net -voltage $supply_volts_typical
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
foreach net [list $supply_net $ground_net] {
  analyze_power_grid -net $net -vsrc $pnr_dir/bumps_$net.vsrc \
    -voltage_file $report_dir/ir_$net.csv -error_file $report_dir/ir_${net}_errors.rpt
}
