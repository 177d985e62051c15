// Control unit: context pipeline, key store, in-flight tables, commit order,
// configuration and global registers
module smse_control
  import smse_pkg::*;
  import smse_ctl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       key_clear,
  output logic                       busy,

  // receive header check
  input  logic                       rx_check_valid,
  output logic                       rx_check_ready,
  input  logic [7:0]                 rx_check_session,
  input  logic                       rx_check_gen,
  input  logic [63:0]                rx_check_seq,
  output logic                       rx_check_done,
  output logic                       rx_check_ok,
  output logic [4:0]                 rx_check_id,
  input  logic                       rx_abort_valid,
  input  logic [4:0]                 rx_abort_id,

  // wrap request check
  input  logic                       tx_check_valid,
  output logic                       tx_check_ready,
  input  logic [7:0]                 tx_check_session,
  input  logic                       tx_check_gen,
  output logic                       tx_check_done,
  output logic [1:0]                 tx_check_status,
  output logic [63:0]                tx_check_seq,
  output logic [4:0]                 tx_check_id,

  // configuration
  input  logic                       cfg_valid,
  output logic                       cfg_ready,
  input  logic                       cfg_write,
  input  logic [7:0]                 cfg_object,
  input  logic [7:0]                 cfg_selector,
  input  logic [7:0]                 cfg_session,
  input  logic [255:0]               cfg_data,
  input  logic                       cfg_length_ok,
  output logic                       cfg_rsp_valid,
  input  logic                       cfg_rsp_ready,
  output logic [2:0]                 cfg_rsp_status,
  output logic [127:0]               cfg_rsp_data,
  output logic                       cfg_rsp_write,
  output logic [7:0]                 cfg_rsp_object,
  output logic [7:0]                 cfg_rsp_selector,
  output logic [7:0]                 cfg_rsp_session,

  // key and salt loads
  input  logic [LANES-1:0]           key_req_valid,
  output logic [LANES-1:0]           key_req_ready,
  input  logic [LANES-1:0]           key_req_encrypt,
  input  logic [LANES-1:0][7:0]      key_req_session,
  input  logic [LANES-1:0]           key_req_gen,
  output logic [LANES-1:0]           key_rsp_valid,
  output logic [255:0]               key_rsp_key,
  output logic [95:0]                key_rsp_salt,

  // verdicts
  input  logic [LANES-1:0]           wrap_done_valid,
  input  logic [LANES-1:0][4:0]      wrap_done_id,
  output logic [LANES-1:0]           wrap_done_ready,
  input  logic [LANES-1:0]           unwrap_done_valid,
  input  logic [LANES-1:0][4:0]      unwrap_done_id,
  input  logic [LANES-1:0]           unwrap_done_tag_ok,
  output logic [LANES-1:0]           unwrap_done_ready,
  output logic [LANES-1:0]           unwrap_done_release,

  // release order
  output logic                       wrap_order_valid,
  input  logic                       wrap_order_ready,
  output logic [LANE_BITS-1:0]       wrap_order_lane,
  output logic                       unwrap_order_valid,
  input  logic                       unwrap_order_ready,
  output logic [LANE_BITS-1:0]       unwrap_order_lane,

  // events and registers
  input  logic                       event_framing,
  input  logic                       event_header,
  input  logic                       event_timeout,
  input  logic                       event_length,
  input  logic                       event_descriptor,
  input  logic                       event_refused,
  input  logic                       event_dropped,
  output logic [15:0]                timeout_cycles,
  output logic                       mg_irq
);

  logic                 write_cycle;

  // pipeline and commit
  logic                 commit_valid;
  logic [LANE_BITS-1:0] commit_lane;
  logic [3:0]           commit_entry;
  logic [7:0]           commit_session;
  logic                 commit_discard;
  logic                 commit_tag_failure;
  logic                 commit_grant;
  logic [3:0]           sequence_entry;
  logic [63:0]          sequence_value;
  logic                 verdict_valid;
  logic [LANE_BITS-1:0] verdict_lane;
  logic                 verdict_release;
  logic                 verdict_tag_failure;
  logic                 verdict_replay_reject;
  logic                 wrap_released;

  // in-flight tables
  logic                 rx_has_free;
  logic [3:0]           rx_alloc_entry;
  logic [3:0]           rx_check_entry;
  logic                 rx_busy;
  logic [15:0]          rx_ready;
  logic [15:0]          rx_aborted;
  logic [15:0][7:0]     rx_session;
  logic                 tx_has_free;
  logic [3:0]           tx_alloc_entry;
  logic [3:0]           tx_check_entry;
  logic                 tx_busy;
  logic [15:0]          tx_ready;
  logic                 tx_release_valid;
  logic [3:0]           tx_release_entry;
  logic                 rx_hold;
  logic                 tx_hold;

  // configuration
  logic                 cfg_op_valid;
  logic                 cfg_op_write;
  logic [FIELDS-1:0]    cfg_op_field;
  logic                 cfg_op_dir;
  logic                 cfg_op_gen;
  logic [7:0]           cfg_op_session;
  logic                 cfg_op_grant;
  logic                 cfg_op_done;
  logic [95:0]          cfg_op_read_data;
  logic                 register_write;
  logic [63:0]          register_read_data;
  logic                 register_known;
  logic                 register_writable;

  // key store port
  logic [3:0]           key_port_enable_next;
  logic                 key_port_write_next;
  logic [7:0]           key_port_address_next;
  logic                 key_port_data_next;
  logic                 key_bus_load;
  logic [LANE_BITS-1:0] key_bus_lane;
  logic [95:0]          key_bus_salt;

  assign rx_check_id = {1'b0, rx_check_entry};
  assign tx_check_id = {1'b1, tx_check_entry};

  smse_context_pipe u_context (
    .clk                   (clk),
    .rst                   (rst),
    .key_clear             (key_clear),
    .busy                  (busy),
    .write_cycle           (write_cycle),
    .commit_valid          (commit_valid),
    .commit_lane           (commit_lane),
    .commit_entry          (commit_entry),
    .commit_session        (commit_session),
    .commit_discard        (commit_discard),
    .commit_tag_failure    (commit_tag_failure),
    .commit_grant          (commit_grant),
    .sequence_entry        (sequence_entry),
    .sequence_value        (sequence_value),
    .key_req_valid         (key_req_valid),
    .key_req_ready         (key_req_ready),
    .key_req_encrypt       (key_req_encrypt),
    .key_req_session       (key_req_session),
    .key_req_gen           (key_req_gen),
    .cfg_op_valid          (cfg_op_valid),
    .cfg_op_write          (cfg_op_write),
    .cfg_op_field          (cfg_op_field),
    .cfg_op_dir            (cfg_op_dir),
    .cfg_op_gen            (cfg_op_gen),
    .cfg_op_session        (cfg_op_session),
    .cfg_data              (cfg_data),
    .cfg_op_grant          (cfg_op_grant),
    .cfg_op_done           (cfg_op_done),
    .cfg_op_read_data      (cfg_op_read_data),
    .rx_check_valid        (rx_check_valid),
    .rx_check_session      (rx_check_session),
    .rx_check_gen          (rx_check_gen),
    .rx_hold               (rx_hold),
    .rx_has_free           (rx_has_free),
    .rx_alloc_entry        (rx_alloc_entry),
    .rx_check_ready        (rx_check_ready),
    .rx_check_done         (rx_check_done),
    .rx_check_ok           (rx_check_ok),
    .rx_check_entry        (rx_check_entry),
    .tx_check_valid        (tx_check_valid),
    .tx_check_session      (tx_check_session),
    .tx_check_gen          (tx_check_gen),
    .tx_hold               (tx_hold),
    .tx_has_free           (tx_has_free),
    .tx_alloc_entry        (tx_alloc_entry),
    .tx_check_ready        (tx_check_ready),
    .tx_check_done         (tx_check_done),
    .tx_check_status       (tx_check_status),
    .tx_check_seq          (tx_check_seq),
    .tx_check_entry        (tx_check_entry),
    .verdict_valid         (verdict_valid),
    .verdict_lane          (verdict_lane),
    .verdict_release       (verdict_release),
    .verdict_tag_failure   (verdict_tag_failure),
    .verdict_replay_reject (verdict_replay_reject),
    .key_port_enable_next  (key_port_enable_next),
    .key_port_write_next   (key_port_write_next),
    .key_port_address_next (key_port_address_next),
    .key_port_data_next    (key_port_data_next),
    .key_bus_load          (key_bus_load),
    .key_bus_lane          (key_bus_lane),
    .key_bus_salt          (key_bus_salt)
  );

  smse_key_store u_keys (
    .clk               (clk),
    .rst               (rst),
    .key_clear         (key_clear),
    .port_enable_next  (key_port_enable_next),
    .port_write_next   (key_port_write_next),
    .port_address_next (key_port_address_next),
    .port_data_next    (key_port_data_next),
    .write_data        (cfg_data),
    .bus_load          (key_bus_load),
    .bus_lane          (key_bus_lane),
    .bus_salt          (key_bus_salt),
    .key_rsp_valid     (key_rsp_valid),
    .key_rsp_key       (key_rsp_key),
    .key_rsp_salt      (key_rsp_salt)
  );

  // receive records: freed at their commit grant
  smse_inflight #(
    .HAS_SEQUENCE (1'b1)
  ) u_rx_inflight (
    .clk            (clk),
    .rst            (rst),
    .write_cycle    (write_cycle),
    .alloc_valid    (rx_check_ready),
    .alloc_session  (rx_check_session),
    .alloc_sequence (rx_check_seq),
    .has_free       (rx_has_free),
    .alloc_entry    (rx_alloc_entry),
    .release_valid  (commit_grant),
    .release_entry  (commit_entry),
    .fail_valid     (rx_check_done && !rx_check_ok),
    .fail_entry     (rx_check_entry),
    .abort_valid    (rx_abort_valid),
    .abort_entry    (rx_abort_id[3:0]),
    .probe_session  (cfg_session),
    .probe_busy     (rx_busy),
    .ready          (rx_ready),
    .aborted        (rx_aborted),
    .session        (rx_session),
    .read_entry     (sequence_entry),
    .read_sequence  (sequence_value)
  );

  // wrapped records: freed at their release
  smse_inflight #(
    .HAS_SEQUENCE (1'b0)
  ) u_tx_inflight (
    .clk            (clk),
    .rst            (rst),
    .write_cycle    (write_cycle),
    .alloc_valid    (tx_check_ready),
    .alloc_session  (tx_check_session),
    .alloc_sequence (64'd0),
    .has_free       (tx_has_free),
    .alloc_entry    (tx_alloc_entry),
    .release_valid  (tx_release_valid),
    .release_entry  (tx_release_entry),
    .fail_valid     (tx_check_done && (tx_check_status != 2'd0)),
    .fail_entry     (tx_check_entry),
    .abort_valid    (1'b0),
    .abort_entry    (4'd0),
    .probe_session  (cfg_session),
    .probe_busy     (tx_busy),
    .ready          (tx_ready),
    .aborted        (),
    .session        (),
    .read_entry     (4'd0),
    .read_sequence  ()
  );

  smse_commit u_commit (
    .clk                 (clk),
    .rst                 (rst),
    .write_cycle         (write_cycle),
    .wrap_done_valid     (wrap_done_valid),
    .wrap_done_id        (wrap_done_id),
    .wrap_done_ready     (wrap_done_ready),
    .unwrap_done_valid   (unwrap_done_valid),
    .unwrap_done_id      (unwrap_done_id),
    .unwrap_done_tag_ok  (unwrap_done_tag_ok),
    .unwrap_done_ready   (unwrap_done_ready),
    .unwrap_done_release (unwrap_done_release),
    .rx_ready            (rx_ready),
    .rx_aborted          (rx_aborted),
    .rx_session          (rx_session),
    .tx_ready            (tx_ready),
    .tx_release_valid    (tx_release_valid),
    .tx_release_entry    (tx_release_entry),
    .commit_valid        (commit_valid),
    .commit_lane         (commit_lane),
    .commit_entry        (commit_entry),
    .commit_session      (commit_session),
    .commit_discard      (commit_discard),
    .commit_tag_failure  (commit_tag_failure),
    .commit_grant        (commit_grant),
    .verdict_valid       (verdict_valid),
    .verdict_lane        (verdict_lane),
    .verdict_release     (verdict_release),
    .wrap_order_valid    (wrap_order_valid),
    .wrap_order_ready    (wrap_order_ready),
    .wrap_order_lane     (wrap_order_lane),
    .unwrap_order_valid  (unwrap_order_valid),
    .unwrap_order_ready  (unwrap_order_ready),
    .unwrap_order_lane   (unwrap_order_lane),
    .wrap_released       (wrap_released)
  );

  smse_ctl_config u_config (
    .clk                (clk),
    .rst                (rst),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .cfg_write          (cfg_write),
    .cfg_object         (cfg_object),
    .cfg_selector       (cfg_selector),
    .cfg_session        (cfg_session),
    .cfg_length_ok      (cfg_length_ok),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_ready      (cfg_rsp_ready),
    .cfg_rsp_status     (cfg_rsp_status),
    .cfg_rsp_data       (cfg_rsp_data),
    .cfg_rsp_write      (cfg_rsp_write),
    .cfg_rsp_object     (cfg_rsp_object),
    .cfg_rsp_selector   (cfg_rsp_selector),
    .cfg_rsp_session    (cfg_rsp_session),
    .rx_busy            (rx_busy),
    .tx_busy            (tx_busy),
    .rx_check_session   (rx_check_session),
    .tx_check_session   (tx_check_session),
    .rx_hold            (rx_hold),
    .tx_hold            (tx_hold),
    .op_valid           (cfg_op_valid),
    .op_write           (cfg_op_write),
    .op_field           (cfg_op_field),
    .op_dir             (cfg_op_dir),
    .op_gen             (cfg_op_gen),
    .op_session         (cfg_op_session),
    .op_grant           (cfg_op_grant),
    .op_done            (cfg_op_done),
    .op_read_data       (cfg_op_read_data),
    .register_write     (register_write),
    .register_read_data (register_read_data),
    .register_known     (register_known),
    .register_writable  (register_writable)
  );

  smse_config_regs u_registers (
    .clk                 (clk),
    .rst                 (rst),
    .index               (cfg_session),
    .write               (register_write),
    .write_data          (cfg_data[63:0]),
    .read_data           (register_read_data),
    .known               (register_known),
    .writable            (register_writable),
    .event_framing       (event_framing),
    .event_header        (event_header),
    .event_session       (rx_check_done && !rx_check_ok),
    .event_tag           (verdict_valid && verdict_tag_failure),
    .event_timeout       (event_timeout),
    .event_length        (event_length),
    .event_descriptor    (event_descriptor),
    .event_refused       (event_refused),
    .count_wrapped       (wrap_released),
    .count_unwrapped     (verdict_valid && verdict_release),
    .count_replay_reject (verdict_valid && verdict_replay_reject),
    .count_dropped       (event_dropped),
    .timeout_cycles      (timeout_cycles),
    .mg_irq              (mg_irq)
  );

endmodule
