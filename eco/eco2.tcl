# ECO 2 on ECO 1's layout: a sticky replay-reject flag and its mask bit, read by configuration and raising mg_irq

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set eco_dir [file dirname [file normalize [info script]]]
set eco_name eco2

set base_db [env_or ECO_BASE $project_dir/build/eco1/pnr/final.odb]
read_db $base_db
read_corner_libraries
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
foreach {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

source $eco_dir/edit.tcl

remove_fillers
global_route -start_incremental

# The operation record's bits, as in ECO 1.
if {[package_constant LANES] != 2} {
  error "the operation record's bit positions below are those of two lanes"
}
set op_b u_control.u_context.op_b
set op_b_valid $op_b\[29\]
set op_b_commit $op_b\[25\]
set op_b_config $op_b\[24\]
set op_b_discard $op_b\[1\]

set context u_control.u_context
set registers u_control.u_registers
set not_reset [inverted rst_control]

# ---------------------------------------------------------------- replay rejects

# The commit verdict that REPLAY_REJECTS counts: a record that passed its tag
# and failed the window or the generation check. It is made with the
# polarity of a register's QN, so that it can stand in for one.
set reject_inverted [gate OR5x1 A [inverted $context.write_cycle] B [inverted $op_b_valid] \
  C [inverted $op_b_commit] D [value $op_b_discard] E [value $context.check_ok]]

# ---------------------------------------------------------------- flag and mask bit 8

# Bit 8 of IRQ_STATUS and IRQ_MASK behaves as bit 0 does, with its own set
# event and bit 8 of the written data, so each new register's data input is
# bit 0's cone with those inputs replaced.
set flag_zero [register $registers.flags\[0\]]
set mask_zero [register $registers.mask\[0\]]
set flag [add_flop "$registers.flags\\\[8\\\]\$_SDFF_PP0_" $flag_zero]
set mask [add_flop "$registers.mask\\\[8\\\]\$_SDFFE_PP0P_" $mask_zero]
set data_zero [[inverted u_mg.cfg_data\[0\]] getName]
set data_eight [inverted u_mg.cfg_data\[8\]]

connect [$flag findITerm D] [copy_function [pin_net $flag_zero D] [dict create \
  [[pin_net $flag_zero QN] getName] [pin_net $flag QN] \
  [[inverted u_rx.u_packet.event_framing] getName] $reject_inverted \
  $data_zero $data_eight]]
connect [$mask findITerm D] [copy_function [pin_net $mask_zero D] [dict create \
  [[pin_net $mask_zero QN] getName] [pin_net $mask QN] \
  $data_zero $data_eight]]

# ---------------------------------------------------------------- interrupt

insert_at [[register $registers.mg_irq] findITerm D] AO21x1 B \
  A1 $not_reset A2 [gate NOR2x1 A [pin_net $flag QN] B [pin_net $mask QN]]

# ---------------------------------------------------------------- configuration read

# Registers 0 and 1 read as zero in bit 8 before, so the response register
# takes the new bit as an added term: a register read (object 0x10, opcode
# not a write) of index 0 or 1, answered at once or when the pipeline is done.
proc byte_is {register value} {
  set terms {}
  for {set bit 0} {$bit < 8} {incr bit} {
    if {($value >> $bit) & 1} {
      lappend terms [value $register\[$bit\]]
    } else {
      lappend terms [inverted $register\[$bit\]]
    }
  }
  return [gate AND2x2 \
    A [gate AND4x1 A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2] D [lindex $terms 3]] \
    B [gate AND4x1 A [lindex $terms 4] B [lindex $terms 5] C [lindex $terms 6] D [lindex $terms 7]]]
}

set object_register [byte_is u_mg.byte6 0x10]
set read_request [gate INVx1 A [byte_is u_mg.opcode 0x02]]
set session u_mg.check_session
set index_below_two [gate AND4x1 A [inverted $session\[1\]] B [inverted $session\[2\]] C [inverted $session\[3\]] \
  D [gate AND4x1 A [inverted $session\[4\]] B [inverted $session\[5\]] C [inverted $session\[6\]] \
    D [inverted $session\[7\]]]]
set bit_eight [gate AO22x1 A1 [inverted $session\[0\]] A2 [value $registers.flags\[8\]] \
  B1 [value $session\[0\]] B2 [value $registers.mask\[8\]]]

set phase u_control.u_config.phase
set answered [gate OR2x2 \
  A [gate AND4x1 A [value u_mg.cfg_valid] B [inverted $phase\[0\]] C [inverted $phase\[1\]] \
    D [inverted u_control.u_config.cfg_rsp_valid]] \
  B [gate AND5x1 A [value $phase\[0\]] B [inverted $phase\[1\]] C [value $context.write_cycle] \
    D [value $op_b_valid] E [value $op_b_config]]]
insert_at [[register u_control.u_config.rsp_data\[8\]] findITerm D] OR2x2 A \
  B [gate AND4x1 A $object_register B $read_request C $answered \
    D [gate AND2x2 A $index_below_two B $bit_eight]]

source $eco_dir/layout.tcl
