# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 bundles under the bump rows

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $pnr_dir/1_2_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]

# ---------------------------------------------------------------- supplies

add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# ---------------------------------------------------------------- core grid

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 takes the rails up and crosses the macros' M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch(M5) -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch(M6) -offset 2.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch(M7) -offset 3.6

# Bump centres: columns and rows every half pitch, alternating VSS and VDD,
# centred on the die with each pad wholly on it.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set half [expr {$bump_pitch / 2.0}]
set columns [expr {int(($die_width - $bump_pad) / $half) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $half) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $half) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $half) / 2.0}]
set bump_file [open $pnr_dir/bumps.txt w]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {($column + $row) % 2 == 1} { continue }
    set net [expr {$column % 2 == 0 ? $ground_net : $supply_net}]
    puts $bump_file [format "%s %.3f %.3f" $net [expr {$first_x + $column * $half}] [expr {$first_y + $row * $half}]]
  }
}
close $bump_file
set bump_x($ground_net) $first_x
set bump_y($ground_net) $first_y
set bump_x($supply_net) [expr {$first_x + $half}]
set bump_y($supply_net) [expr {$first_y + $half}]

# Three straps of each rail under every bump row (M8) and column (M9). The
# pitch of 50 um is the bump pitch of one rail, so each bundle sits under
# its own rail's pads and the other rail's bundles fall half-way between.
foreach net [list $ground_net $supply_net] {
  for {set strap 0} {$strap < $bundle_count} {incr strap} {
    set shift [expr {($strap - ($bundle_count - 1) / 2.0) * $bundle_pitch}]
    set offset_x [expr {fmod($bump_x($net) + $shift - $core_lx + $bump_pitch, $bump_pitch)}]
    set offset_y [expr {fmod($bump_y($net) + $shift - $core_ly + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid core -layer M8 -width $bundle_width -pitch $bump_pitch \
      -offset $offset_y -nets $net
    add_pdn_stripe -grid core -layer M9 -width $bundle_width -pitch $bump_pitch \
      -offset $offset_x -nets $net
  }
}

# The V6 and V8 arrays that pdngen picks stand too close for the rules, so
# those two connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grid

define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo [list $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# every supply pin on its net, and each net one piece
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net
}

write_db $pnr_dir/2_1_pdn.odb
write_def $pnr_dir/2_1_pdn.def
