# Layout settings shared by every stage of the smse flow

set design smse
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

# inputs and checkpoints
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set pnr_dir [env_or PNR_DIR $project_dir/build/pnr]
set report_dir $pnr_dir/reports
set netlist [env_or SYNTH_NETLIST $project_dir/build/synth/smse.v]
set func_sdc [env_or SDC_FUNC $project_dir/constraints/smse_func.sdc]
set threads [env_or THREADS 8]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
file mkdir $pnr_dir $report_dir

# ---------------------------------------------------------------- libraries

set tech_lef [env_or LEF_TECH $platform_dir/lef/asap7_tech_1x_201209.lef]
set cell_lefs [env_or LEF_CELLS [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_lefs [env_or LEF_MACROS [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram_256x128.lef]]

# slow corner (SS, 0.63 V, 100 C); the SRAM views are typical only and load last
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]]
  }
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
set slow_libs [env_or LIB_SLOW $slow_libs]

# fast corner (FF, 0.77 V, 0 C) for hold, from the clock tree on
set fast_libs {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2*.lib*]]
  }
  lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
lappend fast_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
set fast_libs [env_or LIB_FAST $fast_libs]

# cells that layout may not add: the platform's weak sizes and flops without a scan twin
set dont_use [env_or DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQx4*}]

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# ---------------------------------------------------------------- floorplan

set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# Utilization counts standard cells and taps over the row area that the
# macros and their halos leave free. Scan flops are in it, so the floorplan
# adds the area that the scan swap will add before it sizes the core.
set util_target 0.56
set util_tolerance 0.0025

# core height over width, 4:3 wide
set aspect 0.75

# ring of die around the core, wide enough for the pin shapes
set core_margin 1.08

# The die of flow/outline.toml when it is frozen, as {width height} in um,
# or an empty list while the outline still follows the netlist.
proc read_outline {path} {
  set table [dict create]
  set in [open $path]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*(\w+)\s*=\s*([^#]*?)\s*(#.*)?$} $line -> key value]} {
      dict set table $key $value
    }
  }
  close $in
  foreach key {frozen die_width_um die_height_um} {
    if {![dict exists $table $key]} {
      error "$path has no $key"
    }
  }
  if {[dict get $table frozen] eq "false"} {
    return {}
  }
  if {[dict get $table frozen] ne "true"} {
    error "frozen in $path is neither true nor false"
  }
  return [list [dict get $table die_width_um] [dict get $table die_height_um]]
}

# The halo keeps rows off the macro edge, so pin access on M4 and the macro
# grid's vias have room. Back-to-back columns abut and share no rows.
set macro_halo 2.0

# The macros' M4 pins lie on the M4 tracks (0.048 um pitch) only where a
# macro's origin is a multiple of 0.048 um, and the rows ask a multiple of
# 0.27 um from the core edge at 1.08 um. Both hold on a 2.16 um grid, so
# macros start on it and stack at a multiple of it (42 um takes 43.2 um).
set macro_grid 2.16
set macro_pitch(fakeram_256x64) [expr {20 * $macro_grid}]
set macro_pitch(fakeram_256x128) [expr {40 * $macro_grid}]

# The column plan below is written for this lane count, and the floorplan
# stops if the package sets another.
set plan_lanes 2

# Macro groups, found by master and instance name, with the count that the
# floorplan expects. The lanes' count follows LANES.
set macro_group(context) {fakeram_256x64 {(^|[./])u_control[./].*ctx} 10}
set macro_group(key) {fakeram_256x64 {(^|[./])u_control[./].*key} 16}
set macro_group(lane) [list fakeram_256x128 {(^|[./])u_lane\\?\[([0-9]+)\\?\]} [expr {2 * $plan_lanes}]]

# Within a group, macros go in this order of name fragments. The context
# pipeline's own words come first, then the salts, which travel with the
# keys. Keys go by word: the four sets' copies of one key word feed one 4:1
# selection into the key field, so each column holds one word of every set.
set macro_order(context) {bitmap highest state transmit rx_salt tx_salt}
set macro_order(key) {_0. _1. _2. _3.}

# Columns from west to east, four macros high (168.5 um). At 56% the 4:3
# core is about 205 um high, so five 256x64 (210.6 um) with their halos do
# not fit. Each entry is the column name, the macros that it stacks from
# south to north, and the side its pins face. Facing pairs share a channel,
# and columns back to back abut. The window lies between the two lane
# columns, whose pins face it. The short context column faces the transport
# front end at the west edge.
set columns {
  ctx_check   {context 0 2}   west
  ctx_state   {context 2 4}   east
  ctx_salts   {context 6 4}   west
  lane0       {lane 0 2}      east
  lane1       {lane 1 2}      west
  key_word0   {key 0 4}       east
  key_word1   {key 4 4}       west
  key_word2   {key 8 4}       east
  key_word3   {key 12 4}      west
}

# the pass-through window, centred on the die between the lane columns
set window_width 64.0
set window_after_column lane0

# Logic strips and channels share the width that the columns and the window
# leave on each side of the window, weighted by the cells each is expected
# to hold. West of the window the transport front end, the context pipeline
# and lane 0; east of it lane 1, the key field and the management front end.
# The east side has five columns against four, so its strips are narrow, and
# the bands above and below the columns take what they leave.
set strip_weight {
  west_edge             10
  ctx_state:ctx_salts   5
  lane0:window          8
  window:lane1          8
  key_word0:key_word1   2
  key_word2:key_word3   2
  east_edge             10
}

# pass-through stage regions, 4 um inside the 20 um bound of the placement rule
set stage_depth 16.0
set stage_bound 20.0

# The stream ports' register slices, and the reset synchronizers that gate
# their handshakes, stand in regions along their own edge, found by instance
# name. Their ports' budgets leave about 470 ps (transport) and 515 ps
# (management) inside, and without the regions the placer drew the
# management slices toward the lanes, up to 280 um from their pins.
set port_slices {
  west {(^|[./])u_rx[./]u_slice[./] (^|[./])u_tx[./]u_out[./] (^|[./])u_west_reset[./]}
  east {(^|[./])u_mg[./]u_slice[./] (^|[./])u_mg_out[./]u_out[./] (^|[./])u_east_reset[./]}
}
set port_slice_depth 20.0

# ---------------------------------------------------------------- pins

set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Each pass-through bit takes one slot: n2s bits on M5, s2n bits on M7, so
# the input and output of a bit stand at one x on opposite edges.
set dp_width 312
set dp_pin_pitch 0.192

# keep pins away from the die corners
set pin_corner_keepout 6.0

# ---------------------------------------------------------------- power

set supply_net VDD
set ground_net VSS
set supply_volts_typical 0.70

# Bumps of each rail on a 50 um grid, VDD offset from VSS by 25 um in x and y.
# The pattern is centred on the die, so the outer bump columns and rows sit
# as far in from the west and east (south and north) edges.
set bump_pitch 50.0

# Each pad of about 16 um sits over a bundle of three 2 um straps of its rail
# on M9, and its row over three on M8 (2 um is the widest M8 allows). pdngen
# dropped every second strap of a bundle at 3 to 4 um pitch, so the bundle
# keeps three straps 6 um apart.
set bump_pad 16.0
set bundle_width 2.0
set bundle_pitch 6.0
set bundle_count 3

# Strap pitch of each rail below M8. On the design's netlist at four lanes,
# VSS dropped 3.17% with 5.4 um on M5 and 10.8 um on M7. M5 at 2.7 um halves
# the M1 and M2 rail run to the nearest via stack, where a clock gate or a
# cluster of busy flops draws its current, and M7 at 5.4 um carries the
# current from the bump rows out to the bands between them and the die edge.
set strap_pitch(M5) 2.7
set strap_pitch(M6) 10.8
set strap_pitch(M7) 5.4

# layer resistance for M8 and M9, which the platform leaves at zero
set top_layer_rc {M8 8.4e-3 M9 8.9e-3}

# macro powers for the drop estimate, in watts
set macro_power(fakeram_256x64) 3.0e-3
set macro_power(fakeram_256x128) 5.0e-3

# ---------------------------------------------------------------- scan

# ASAP7 scan flops have only QN, as the plain flops have, so the swap keeps
# each flop's output polarity and only the chain itself inverts per stage.
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Reset synchronizers and the test controller stay off the chains. The
# controller's flop opens the core scan enable, so a value shifted into it
# would stop the shift and fire the key clear again.
set scan_exclude {(^|[./])(u_(core|dp|west|east)_reset|u_test)[./]}

# Core flops shift only on the test controller's enable, which opens one
# cycle after the key registers are held clear on test entry. Synthesis may
# rename that net, so it is also found as the output of the one gate that
# takes scan_en together with the controller's scan_open flop. The
# pass-through flops hold no key material and shift on the port itself.
set scan_enable_port scan_en
set scan_enable_core_net scan_enable_core
set scan_enable_core_flop {(^|[./])u_test[./]scan_open}

# a register is a cell with a clock pin and a Q or QN output
proc is_sequential {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  return [expr {[lsearch $pins CLK] >= 0 && ([lsearch $pins QN] >= 0 || [lsearch $pins Q] >= 0)}]
}

set package_file [env_or PACKAGE $project_dir/rtl/smse_pkg.sv]

proc package_constant {name} {
  set file [open $::package_file]
  set text [read $file]
  close $file
  if {![regexp "localparam int $name = (\[0-9\]+);" $text -> value]} {
    error "smse_pkg.sv has no constant $name"
  }
  return $value
}
set scan_dp_chains [package_constant SCAN_DP_CHAINS]
set scan_core_chains [package_constant SCAN_CORE_CHAINS]

# ---------------------------------------------------------------- ports

# Both modes hold the test pins by case analysis (the values are the
# functional ones). Repair passes over constant nets, so the scan-enable
# nets, which reach every scan flop, kept slews of over 400 ps at SS. Design
# repair runs with the case analysis lifted and set again afterwards.
set case_ports {scan_en 0 test_mode 0}

proc repair_design_all_nets {args} {
  foreach {port value} $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  foreach {port value} $::case_ports {
    set_case_analysis $value [get_ports $port]
  }
}

# Sign-off reads the port budgets in a session for each corner, and its
# reference register at FF stood 9 to 12 ps ahead of the one that the flow's
# two-corner session picks, so an input padded to the common margin missed
# hold by 1 ps. Paths from the ports get a second hold repair to a wider
# margin, with the paths from registers and macros set aside for it.
set port_hold_margin 20.0

proc repair_port_hold {} {
  set registers [all_registers -clock_pins]
  set macros [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  set_false_path -hold -from $registers
  set_false_path -hold -from $macros
  repair_timing -hold -hold_margin $::port_hold_margin
  unset_path_exceptions -hold -from $registers
  unset_path_exceptions -hold -from $macros
}

# ---------------------------------------------------------------- placement

# placement group of an instance, empty for none
proc group_of {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

set route_layer_min M2
set route_layer_max M7
set clock_layer_min M4
set place_density 0.62
set place_setup_margin 10.0
set tap_distance 25

# spare islands for the two ECOs, next to the context commit and configuration logic
set spare_islands {
  commit {(^|[./])u_control[./].*commit}
  config {(^|[./])u_control[./].*cfg}
}
set spare_cells {
  NAND2x1 6 NOR2x1 6 INVx1 6 BUFx2 4 AOI22x1 4 OAI22x1 4 XOR2x1 2 AND2x2 2 OR2x2 2 MAJx2 2
}
set spare_flops 4

# ---------------------------------------------------------------- drop estimate

# typical corner, as sign-off takes it for power and drop
set typical_libs {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend typical_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*]]
  }
  lappend typical_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
lappend typical_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
set typical_libs [env_or LIB_TYPICAL $typical_libs]

# Logic power before the workload gives activity: every net toggles 0.15 times
# a cycle, a busy figure for a datapath of adders and XORs.
set logic_activity 0.15

# ---------------------------------------------------------------- clock tree

# Trees are built with wire values of M5, where the trunks run, in place of
# the platform's 51 ohm/um average.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25.0

# Each SRAM clock pin hangs on the register tree at a point that arrives this
# much ahead of the mean register arrival at SS, so its 50 ps of input hold
# needs fewer delay cells. Points farther than the reach are not taken.
set macro_clock_lead 40.0
set macro_clock_reach 80.0
set macro_clock_buffer BUFx6f_ASAP7_75t_SL
set macro_buffer_delay 40.0

# The platform bars every *xp* cell, and with it the hold buffers. Hold
# repair at the macro inputs needs their delay per area.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 8.0
set setup_margin 5.0

# setup slack that the threshold swaps on the routed layout aim for
set closure_setup_margin 15.0

# slow and fast corners in one session, for the stages from the clock tree on
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# ---------------------------------------------------------------- routing

# Share of each layer's tracks that global routing leaves to the detailed
# router, as placement took it.
set route_adjustment {M2-M7 0.25}
set filler_cells {}
foreach flavor {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# ---------------------------------------------------------------- thresholds by unit

# Units whose gates stay off SLVT, each a pattern on the names of its registers and clock
# gates. A gate is the unit's when everything that it drives, through other gates, ends on data
# pins of the unit's registers or on enables of its clock gates (scan inputs aside). The base sets
# none; a speed grade may.
set slvt_free_units {}

# gates behind the given nets, through gates alone, as a dict of dbInst
proc gates_behind {nets} {
  set cone [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_sequential $master] || [dict exists $cone $inst]} { continue }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  return $cone
}

# the unit's registers and gates as a list of dbInst
proc unit_cells {pattern} {
  set block [ord::get_db_block]
  set registers {}
  set unit_nets {}
  set other_nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set own [regexp $pattern [$inst getName]]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend other_nets [$iterm getNet] }
      }
      continue
    }
    if {[is_sequential $master]} {
      set iterm [$inst findITerm D]
      if {$own} { lappend registers $inst }
    } elseif {[string match ICG* [$master getName]]} {
      set iterm [$inst findITerm ENA]
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    if {$own} {
      lappend unit_nets [$iterm getNet]
    } else {
      lappend other_nets [$iterm getNet]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend other_nets [$bterm getNet] }
  }
  # a gate is the unit's if it feeds the unit's data and enable pins and nothing else that
  # has a function (scan inputs aside)
  set others [gates_behind $other_nets]
  set gates {}
  foreach inst [dict keys [gates_behind $unit_nets]] {
    if {![dict exists $others $inst]} { lappend gates $inst }
  }
  return [concat $registers $gates]
}

# The SLVT cells of those units go to their LVT twins, which have the same footprint and pins.
# Returns the number of cells swapped.
proc units_off_slvt {} {
  set db [ord::get_db]
  set swapped 0
  foreach pattern $::slvt_free_units {
    set cells [unit_cells $pattern]
    set count 0
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} { continue }
      set twin [$db findMaster ${stem}L]
      if {$twin eq "NULL"} { error "$master of [$inst getName] has no LVT twin" }
      $inst swapMaster $twin
      incr count
    }
    puts [format "units off SLVT: %d of %d cells of {%s} from SLVT to LVT" $count [llength $cells] $pattern]
    incr swapped $count
  }
  return $swapped
}

# Setup repair of a stage. Where units stay off SLVT, the first repair holds their cells as they
# are, so that it takes SLVT for the other paths alone; then the units' cells come off SLVT
# (buffers that the first repair put on their nets among them) and a second repair, with no SLVT
# cell to choose, closes their paths by sizing and buffering in LVT and RVT.
proc repair_setup {args} {
  if {![llength $::slvt_free_units]} {
    repair_timing -setup {*}$args
    return
  }
  set held {}
  foreach pattern $::slvt_free_units {
    foreach inst [unit_cells $pattern] {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  repair_timing -setup {*}$args
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  units_off_slvt
  set free {}
  foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    if {![get_property $cell dont_use]} { lappend free $cell }
  }
  set_dont_use $free
  repair_timing -setup {*}$args
  unset_dont_use $free
  units_off_slvt
}

# ---------------------------------------------------------------- speed grade

# A speed grade is the same flow with some of these settings changed: its own file, read last,
# sets them anew (the make variable GRADE_SETTINGS names it).
set grade_settings [env_or GRADE_SETTINGS ""]
if {$grade_settings ne ""} {
  source $grade_settings
}
