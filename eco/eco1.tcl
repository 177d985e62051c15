# ECO 1 on the routed base: a record of a retired key generation is rejected at commit

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set eco_dir [file dirname [file normalize [info script]]]
set eco_name eco1

set base_db [env_or ECO_BASE $project_dir/build/pnr/final.odb]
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

# The operation record's bits, from the LSB of smse_ctl_pkg's operation_t.
# The lane field is one bit wide at two lanes.
if {[package_constant LANES] != 2} {
  error "the operation record's bit positions below are those of two lanes"
}
set op_bit {
  discard 1 entry 2 dir 7 gen 8 session 9 field_key 17 field_state 19 write 23
  config_op 24 commit 25 transmit_check 27 receive_check 28 valid 29
}
proc op {stage field {offset 0}} {
  return "u_control.u_context.op_$stage\[[expr {[dict get $::op_bit $field] + $offset}]\]"
}

set context u_control.u_context
set not_reset [inverted rst_control]
set write_cycle [value $context.write_cycle]
set read_cycle [inverted $context.write_cycle]

# ---------------------------------------------------------------- generation of each receive entry

# The receive in-flight table keeps a record's key generation beside its
# sequence number. Entry e's generation is written exactly when bit 0 of its
# sequence number is, so its data input is that bit's cone with the header's
# sequence bit replaced by the header's generation bit.
set table u_control.u_rx_inflight.gen_sequence
set header_sequence [inverted u_rx.u_message.job_seq\[0\]]
set header_generation [inverted u_rx.u_message.check_gen]
set generation_inverted {}
for {set entry 0} {$entry < 16} {incr entry} {
  set sequence [register $table.sequence_store\[[expr {64 * $entry}]\]]
  set flop [add_flop "$table.generation_store\\\[$entry\\\]\$_DFFE_PP_" $sequence]
  set replace [dict create \
    [[pin_net $sequence QN] getName] [pin_net $flop QN] \
    [$header_sequence getName] $header_generation]
  connect [$flop findITerm D] [copy_function [pin_net $sequence D] $replace]
  lappend generation_inverted [pin_net $flop QN]
}

# generation of the entry that op_a names, from a tree of 2:1 selections
set level $generation_inverted
for {set bit 0} {$bit < 4} {incr bit} {
  set select [value [op a entry $bit]]
  set select_inverted [inverted [op a entry $bit]]
  set next {}
  foreach {low high} $level {
    lappend next [gate AO22x1 A1 $select_inverted A2 $low B1 $select B2 $high]
  }
  set level $next
}
set entry_generation [gate INVx1 A [lindex $level 0]]

# a commit carries it into op_b's generation field
set commit_moves [gate AND3x1 A $not_reset B $write_cycle C [value [op a commit]]]
insert_at [[register [op b gen]] findITerm D] AO22x1 B2 \
  A1 $commit_moves A2 $entry_generation B1 [gate INVx1 A $commit_moves]

# ---------------------------------------------------------------- state word reads and writes

# A state write now reads the word too, and a receive key write reads and
# writes it, so that both can keep or lift bits 4 and 5.
set reads_before_inverted [gate AND4x1 \
  A [inverted [op a receive_check]] B [inverted [op a transmit_check]] C [inverted [op a commit]] \
  D [gate OR3x1 A [inverted [op a config_op]] B [value [op a write]] C [inverted [op a field_state]]]]
set reads_before [gate INVx1 A $reads_before_inverted]
set reads_added [gate AND3x1 A [value [op a config_op]] B [value [op a write]] \
  C [gate AO21x1 A1 [value [op a field_key]] A2 [inverted [op a dir]] B [value [op a field_state]]]]
set reads_now [gate OR2x2 A $reads_before B $reads_added]

set writes_before [gate AO31x2 A1 [value [op b config_op]] A2 [value [op b write]] A3 [value [op b field_state]] \
  B [value [op b commit]]]
set writes_added [gate AND4x1 A [value [op b config_op]] B [value [op b write]] C [value [op b field_key]] \
  D [inverted [op b dir]]]
set writes_now [gate OR2x2 A $writes_before B $writes_added]

# state macro enable
set ctx_state [inst_named $context.u_ctx_state.u_macro]
set not_busy [value $context.sweep_count\[8\]]
insert_at [$ctx_state findITerm ce_in] OR3x1 A \
  B [gate AND4x1 A $not_busy B $write_cycle C [value [op b valid]] D $writes_added] \
  C [gate AND4x1 A $not_busy B $read_cycle C [value [op a valid]] D $reads_added]

# op_b's write forwarded into op_a's read, same session
set differ {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend differ [gate XOR2x1 A [inverted [op a session $bit]] B [inverted [op b session $bit]]]
}
set forward [gate NOR3x1 \
  A [gate OR4x1 A [lindex $differ 0] B [lindex $differ 1] C [lindex $differ 2] D [lindex $differ 3]] \
  B [gate OR4x1 A [lindex $differ 4] B [lindex $differ 5] C [lindex $differ 6] D [lindex $differ 7]] \
  C [inverted [op b valid]]]
set forward_write [gate AND2x2 A $forward B $writes_now]
set forward_write_inverted [gate INVx1 A $forward_write]

# ---------------------------------------------------------------- state register, bits other than 4 and 5

# Two cases load the state register where it loaded nothing or the macro's
# word before: a read that is new (a state write or receive key write in
# op_a), and a check or commit behind a receive key write of its session,
# which now forwards that write's word. Either takes the forwarded word or
# the macro's, and every other case keeps the old data input.
set load [gate AND3x1 A $not_reset B $write_cycle C [value [op a valid]]]
set new_read [gate AND3x1 A $load B $reads_before_inverted C $reads_added]
set new_forward [gate AND5x1 A $load B $reads_before C $forward D $writes_added \
  E [gate INVx1 A $writes_before]]
set take_written [gate BUFx12f A [gate AO21x1 A1 $new_read A2 $forward_write B $new_forward]]
set take_read [gate BUFx12f A [gate AND2x2 A $new_read B $forward_write_inverted]]
set keep_old [gate BUFx12f A [gate NOR2x1 A $new_read B $new_forward]]

for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit in {4 5}} { continue }
  insert_at [[register $context.state_q\[$bit\]] findITerm D] AO222x2_ASAP7_75t_L C2 \
    A1 $take_written A2 [pin_net $ctx_state "wd_in\[$bit\]"] \
    B1 $take_read B2 [pin_net $ctx_state "rd_out\[$bit\]"] \
    C1 $keep_old
}

# ---------------------------------------------------------------- generation bits 4 and 5

set current [value $context.state_q\[4\]]
set current_inverted [inverted $context.state_q\[4\]]
set retired [value $context.state_q\[5\]]
set other_generation [gate XNOR2x1 A [inverted [op b gen]] B $current]
set same_generation [gate XOR2x1 A [inverted [op b gen]] B $current]

# An accepted record of the other generation makes it current and retires
# the old one. A receive key write of the other generation, or a state write
# that turns its valid bit on, lifts the retire. A commit that passes takes
# its record's generation as current, which changes it only for the other
# generation.
set commit_passes [gate AND3x1 A [value [op b commit]] B [value $context.check_ok] C [inverted [op b config_op]]]
set commit_passes_inverted [gate OR3x1 A [inverted [op b commit]] B [inverted $context.check_ok] \
  C [value [op b config_op]]]
set current_next [gate AO22x2 A1 $commit_passes A2 [value [op b gen]] B1 $commit_passes_inverted B2 $current]

set retired_or_accepted [gate AO31x2 A1 [value [op b commit]] A2 [value $context.check_ok] A3 $other_generation \
  B $retired]
set valid_turns_on [gate AO33x2 \
  A1 $current A2 [value u_mg.cfg_data\[0\]] A3 [inverted $context.state_q\[0\]] \
  B1 $current_inverted B2 [value u_mg.cfg_data\[1\]] B3 [inverted $context.state_q\[1\]]]
set no_lift [gate AOI22x1 A1 [inverted [op b field_state]] A2 $other_generation \
  B1 [value [op b field_state]] B2 $valid_turns_on]
set retired_next [gate AO32x2 A1 [value [op b config_op]] A2 $retired A3 $no_lift \
  B1 [inverted [op b config_op]] B2 $retired_or_accepted]

set load_now [gate AND2x2 A $load B $reads_now]
set take_written_now [gate AND2x2 A $load_now B $forward_write]
set take_read_now [gate AND2x2 A $load_now B $forward_write_inverted]
set keep_now [gate AND2x2 A $not_reset B [gate INVx1 A $load_now]]
foreach {bit next} [list 4 $current_next 5 $retired_next] {
  set old_data [pin_net $ctx_state "wd_in\[$bit\]"]
  connect [$ctx_state findITerm "wd_in\[$bit\]"] [gate BUFx4 A $next]
  sweep $old_data
  set flop [register $context.state_q\[$bit\]]
  set old_data [pin_net $flop D]
  connect [$flop findITerm D] [gate AO222x2 A1 $take_written_now A2 $next \
    B1 $take_read_now B2 [pin_net $ctx_state "rd_out\[$bit\]"] C1 $keep_now C2 [value $context.state_q\[$bit\]]]
  sweep $old_data
}

# ---------------------------------------------------------------- commit check

# a record of the retired generation fails its commit
insert_at [[register $context.check_ok] findITerm D] AND2x2 A \
  B [gate OR5x1 A $write_cycle B [inverted [op b valid]] C [inverted [op b commit]] \
    D [inverted $context.state_q\[5\]] E $same_generation]

source $eco_dir/layout.tcl
