// Secured-message session engine, top level
module smse
  import smse_pkg::*;
(
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   clk_dp,
  input  logic                   rst_core_n,
  input  logic                   rst_dp_n,

  // transport, ciphertext in
  input  logic [127:0]           tr_in_tdata,
  input  logic [15:0]            tr_in_tkeep,
  input  logic                   tr_in_tlast,
  input  logic                   tr_in_tvalid,
  output logic                   tr_in_tready,

  // transport, ciphertext out
  output logic [127:0]           tr_out_tdata,
  output logic [15:0]            tr_out_tkeep,
  output logic                   tr_out_tlast,
  output logic                   tr_out_tvalid,
  input  logic                   tr_out_tready,

  // management, plaintext and configuration in
  input  logic [127:0]           mg_in_tdata,
  input  logic [15:0]            mg_in_tkeep,
  input  logic                   mg_in_tlast,
  input  logic                   mg_in_tvalid,
  output logic                   mg_in_tready,

  // management, plaintext and responses out
  output logic [127:0]           mg_out_tdata,
  output logic [15:0]            mg_out_tkeep,
  output logic                   mg_out_tlast,
  output logic                   mg_out_tvalid,
  input  logic                   mg_out_tready,
  output logic                   mg_irq,

  // pass-through, clk_dp
  input  logic [DP_WIDTH-1:0]    dp_n2s_in,
  output logic [DP_WIDTH-1:0]    dp_n2s_out,
  input  logic [DP_WIDTH-1:0]    dp_s2n_in,
  output logic [DP_WIDTH-1:0]    dp_s2n_out,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic rst_core;
  logic rst_core_pin;
  logic core_hold;
  logic rst_west;
  logic rst_east;
  logic rst_dp;

  smse_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .hold      (core_hold),
    .rst_pin   (rst_core_pin),
    .rst_out   (rst_core)
  );

  // The stream handshake gates take the core reset from synchronizers of
  // their own by the west and east pins, so the gating net stays short.
  smse_reset_sync u_west_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .hold      (core_hold),
    .rst_pin   (),
    .rst_out   (rst_west)
  );

  smse_reset_sync u_east_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .hold      (core_hold),
    .rst_pin   (),
    .rst_out   (rst_east)
  );

  smse_reset_sync #(
    .HELD (1'b0)
  ) u_dp_reset (
    .clk       (clk_dp),
    .rst_in_n  (rst_dp_n),
    .test_mode (test_mode),
    .hold      (1'b0),
    .rst_pin   (),
    .rst_out   (rst_dp)
  );

  // Every unit takes the core reset from a flop of its own, so the
  // synchronizer drives about ten flops and each unit's reset net starts a
  // full cycle ahead. All units leave reset on the same edge.
  logic             rst_rx;
  logic             rst_mg;
  logic             rst_dispatch;
  logic [LANES-1:0] rst_lane;
  logic             rst_control;
  logic             rst_tx;
  logic             rst_mg_out;

  always_ff @(posedge clk_core) begin
    rst_rx <= rst_core;
    rst_mg <= rst_core;
    rst_dispatch <= rst_core;
    rst_lane <= {LANES{rst_core}};
    rst_control <= rst_core;
    rst_tx <= rst_core;
    rst_mg_out <= rst_core;
  end

  // Secure test entry and exit. The scan stitcher drives the core chains' SE
  // from scan_enable_core. The controller's flops are on no chain, and it
  // takes the reset from the synchronizer before the test bypass, so a reset
  // pulse in test mode neither closes the scan enable nor ends the hold.
  localparam int CLEAR_MG = 0;
  localparam int CLEAR_CONTROL = 1;
  localparam int CLEAR_LANE = 2;
  localparam int CLEARS = CLEAR_LANE + LANES;

  logic [CLEARS-1:0] key_clear;
  logic              scan_enable_core;

  smse_test_ctrl #(
    .CLEARS (CLEARS)
  ) u_test (
    .clk              (clk_core),
    .rst_pin          (rst_core_pin),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .key_clear        (key_clear),
    .core_hold        (core_hold),
    .scan_enable_core (scan_enable_core)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // pass-through
  smse_passthru u_passthru (
    .clk     (clk_dp),
    .rst     (rst_dp),
    .n2s_in  (dp_n2s_in),
    .n2s_out (dp_n2s_out),
    .s2n_in  (dp_s2n_in),
    .s2n_out (dp_s2n_out)
  );

  // control signals
  logic        busy;
  logic        irq;
  logic [15:0] timeout_cycles;

  logic        rx_check_valid;
  logic        rx_check_ready;
  logic [7:0]  rx_check_session;
  logic        rx_check_gen;
  logic [63:0] rx_check_seq;
  logic        rx_check_done;
  logic        rx_check_ok;
  logic [4:0]  rx_check_id;
  logic        rx_abort_valid;
  logic [4:0]  rx_abort_id;

  logic        tx_check_valid;
  logic        tx_check_ready;
  logic [7:0]  tx_check_session;
  logic        tx_check_gen;
  logic        tx_check_done;
  logic [1:0]  tx_check_status;
  logic [63:0] tx_check_seq;
  logic [4:0]  tx_check_id;

  logic         cfg_valid;
  logic         cfg_ready;
  logic         cfg_write;
  logic [7:0]   cfg_object;
  logic [7:0]   cfg_selector;
  logic [7:0]   cfg_session;
  logic [255:0] cfg_data;
  logic         cfg_length_ok;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_ready;
  logic [2:0]   cfg_rsp_status;
  logic [127:0] cfg_rsp_data;
  logic         cfg_rsp_write;
  logic [7:0]   cfg_rsp_object;
  logic [7:0]   cfg_rsp_selector;
  logic [7:0]   cfg_rsp_session;

  logic                 wrap_order_valid;
  logic                 wrap_order_ready;
  logic [LANE_BITS-1:0] wrap_order_lane;
  logic                 unwrap_order_valid;
  logic                 unwrap_order_ready;
  logic [LANE_BITS-1:0] unwrap_order_lane;

  logic event_framing;
  logic event_header;
  logic event_timeout;
  logic event_length;
  logic event_descriptor;
  logic event_refused;
  logic event_dropped;

  // record requests
  logic         rx_job_valid;
  logic         rx_job_ready;
  logic [4:0]   rx_job_id;
  logic [7:0]   rx_job_session;
  logic         rx_job_gen;
  logic [63:0]  rx_job_seq;
  logic [9:0]   rx_job_length;
  logic [19:0]  rx_job_meta;
  logic         rx_word_valid;
  logic         rx_word_ready;
  logic [127:0] rx_word_data;

  logic         mg_job_valid;
  logic         mg_job_ready;
  logic [4:0]   mg_job_id;
  logic [7:0]   mg_job_session;
  logic         mg_job_gen;
  logic [63:0]  mg_job_seq;
  logic [9:0]   mg_job_length;
  logic [19:0]  mg_job_meta;
  logic         mg_word_valid;
  logic         mg_word_ready;
  logic [127:0] mg_word_data;
  logic [1:0]   mg_word_kind;

  logic         refuse_valid;
  logic         refuse_ready;
  logic [7:0]   refuse_session;
  logic [7:0]   refuse_flags;
  logic [15:0]  refuse_length;
  logic [1:0]   refuse_status;
  logic [15:0]  refuse_eids;

  // transport receive
  smse_rx u_rx (
    .clk            (clk_core),
    .rst            (rst_rx),
    .port_rst       (rst_west),
    .busy           (busy),
    .tr_in_tdata    (tr_in_tdata),
    .tr_in_tkeep    (tr_in_tkeep),
    .tr_in_tlast    (tr_in_tlast),
    .tr_in_tvalid   (tr_in_tvalid),
    .tr_in_tready   (tr_in_tready),
    .timeout_cycles (timeout_cycles),
    .check_valid    (rx_check_valid),
    .check_ready    (rx_check_ready),
    .check_session  (rx_check_session),
    .check_gen      (rx_check_gen),
    .check_seq      (rx_check_seq),
    .check_done     (rx_check_done),
    .check_ok       (rx_check_ok),
    .check_id       (rx_check_id),
    .abort_valid    (rx_abort_valid),
    .abort_id       (rx_abort_id),
    .job_valid      (rx_job_valid),
    .job_ready      (rx_job_ready),
    .job_id         (rx_job_id),
    .job_session    (rx_job_session),
    .job_gen        (rx_job_gen),
    .job_seq        (rx_job_seq),
    .job_length     (rx_job_length),
    .job_meta       (rx_job_meta),
    .word_valid     (rx_word_valid),
    .word_ready     (rx_word_ready),
    .word_data      (rx_word_data),
    .event_framing  (event_framing),
    .event_header   (event_header),
    .event_timeout  (event_timeout),
    .event_length   (event_length),
    .event_dropped  (event_dropped)
  );

  // management input
  smse_mg_in u_mg (
    .clk               (clk_core),
    .rst               (rst_mg),
    .port_rst          (rst_east),
    .busy              (busy),
    .key_clear         (key_clear[CLEAR_MG]),
    .mg_in_tdata       (mg_in_tdata),
    .mg_in_tkeep       (mg_in_tkeep),
    .mg_in_tlast       (mg_in_tlast),
    .mg_in_tvalid      (mg_in_tvalid),
    .mg_in_tready      (mg_in_tready),
    .check_valid       (tx_check_valid),
    .check_ready       (tx_check_ready),
    .check_session     (tx_check_session),
    .check_gen         (tx_check_gen),
    .check_done        (tx_check_done),
    .check_status      (tx_check_status),
    .check_seq         (tx_check_seq),
    .check_id          (tx_check_id),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_write         (cfg_write),
    .cfg_object        (cfg_object),
    .cfg_selector      (cfg_selector),
    .cfg_session       (cfg_session),
    .cfg_data          (cfg_data),
    .cfg_length_ok     (cfg_length_ok),
    .refuse_valid      (refuse_valid),
    .refuse_ready      (refuse_ready),
    .refuse_session    (refuse_session),
    .refuse_flags      (refuse_flags),
    .refuse_length     (refuse_length),
    .refuse_status     (refuse_status),
    .refuse_eids       (refuse_eids),
    .job_valid         (mg_job_valid),
    .job_ready         (mg_job_ready),
    .job_id            (mg_job_id),
    .job_session       (mg_job_session),
    .job_gen           (mg_job_gen),
    .job_seq           (mg_job_seq),
    .job_length        (mg_job_length),
    .job_meta          (mg_job_meta),
    .word_valid        (mg_word_valid),
    .word_ready        (mg_word_ready),
    .word_data         (mg_word_data),
    .word_kind         (mg_word_kind),
    .event_descriptor  (event_descriptor),
    .event_refused     (event_refused)
  );

  // lane signals
  logic [LANES-1:0]        lane_job_valid;
  logic [LANES-1:0]        lane_job_ready;
  logic                    job_encrypt;
  logic [4:0]              job_id;
  logic [7:0]              job_session;
  logic                    job_gen;
  logic [63:0]             job_seq;
  logic [9:0]              job_length;
  logic [19:0]             job_meta;
  logic [LANES-1:0]        in_valid;
  logic [LANES-1:0]        in_ready;
  logic [LANES-1:0][127:0] in_data;
  logic [LANES-1:0][1:0]   in_kind;
  logic [LANES-1:0]        in_credit;
  logic [LANES-1:0]        wrap_credit;
  logic [LANES-1:0]        unwrap_credit;

  logic [LANES-1:0]        key_req_valid;
  logic [LANES-1:0]        key_req_ready;
  logic [LANES-1:0]        key_req_encrypt;
  logic [LANES-1:0][7:0]   key_req_session;
  logic [LANES-1:0]        key_req_gen;
  logic [LANES-1:0]        key_rsp_valid;
  logic [255:0]            key_rsp_key;
  logic [95:0]             key_rsp_salt;

  logic [LANES-1:0]        wrap_done_valid;
  logic [LANES-1:0][4:0]   wrap_done_id;
  logic [LANES-1:0]        wrap_done_ready;
  logic [LANES-1:0]        unwrap_done_valid;
  logic [LANES-1:0][4:0]   unwrap_done_id;
  logic [LANES-1:0]        unwrap_done_tag_ok;
  logic [LANES-1:0]        unwrap_done_ready;
  logic [LANES-1:0]        unwrap_done_release;

  logic [LANES-1:0]        wrap_out_valid;
  logic [LANES-1:0]        wrap_out_ready;
  logic [LANES-1:0][127:0] wrap_out_data;
  logic [LANES-1:0]        wrap_out_last;
  logic [LANES-1:0][19:0]  wrap_out_meta;
  logic [LANES-1:0][9:0]   wrap_out_length;
  logic [LANES-1:0]        unwrap_out_valid;
  logic [LANES-1:0]        unwrap_out_ready;
  logic [LANES-1:0][127:0] unwrap_out_data;
  logic [LANES-1:0]        unwrap_out_last;
  logic [LANES-1:0][19:0]  unwrap_out_meta;

  // dispatch
  smse_dispatch u_dispatch (
    .clk            (clk_core),
    .rst            (rst_dispatch),
    .rx_job_valid   (rx_job_valid),
    .rx_job_ready   (rx_job_ready),
    .rx_job_id      (rx_job_id),
    .rx_job_session (rx_job_session),
    .rx_job_gen     (rx_job_gen),
    .rx_job_seq     (rx_job_seq),
    .rx_job_length  (rx_job_length),
    .rx_job_meta    (rx_job_meta),
    .rx_word_valid  (rx_word_valid),
    .rx_word_ready  (rx_word_ready),
    .rx_word_data   (rx_word_data),
    .mg_job_valid   (mg_job_valid),
    .mg_job_ready   (mg_job_ready),
    .mg_job_id      (mg_job_id),
    .mg_job_session (mg_job_session),
    .mg_job_gen     (mg_job_gen),
    .mg_job_seq     (mg_job_seq),
    .mg_job_length  (mg_job_length),
    .mg_job_meta    (mg_job_meta),
    .mg_word_valid  (mg_word_valid),
    .mg_word_ready  (mg_word_ready),
    .mg_word_data   (mg_word_data),
    .mg_word_kind   (mg_word_kind),
    .job_valid      (lane_job_valid),
    .job_ready      (lane_job_ready),
    .job_encrypt    (job_encrypt),
    .job_id         (job_id),
    .job_session    (job_session),
    .job_gen        (job_gen),
    .job_seq        (job_seq),
    .job_length     (job_length),
    .job_meta       (job_meta),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_kind        (in_kind),
    .in_credit      (in_credit),
    .wrap_credit    (wrap_credit),
    .unwrap_credit  (unwrap_credit)
  );

  // AEAD lanes
  for (genvar i = 0; i < LANES; i++) begin : u_lane
    smse_lane u_lane (
      .clk                 (clk_core),
      .rst                 (rst_lane[i]),
      .key_clear           (key_clear[CLEAR_LANE + i]),
      .scan_enable_core    (scan_enable_core),
      .job_valid           (lane_job_valid[i]),
      .job_ready           (lane_job_ready[i]),
      .job_encrypt         (job_encrypt),
      .job_id              (job_id),
      .job_session         (job_session),
      .job_gen             (job_gen),
      .job_seq             (job_seq),
      .job_length          (job_length),
      .job_meta            (job_meta),
      .in_valid            (in_valid[i]),
      .in_ready            (in_ready[i]),
      .in_data             (in_data[i]),
      .in_kind             (in_kind[i]),
      .in_credit           (in_credit[i]),
      .wrap_credit         (wrap_credit[i]),
      .unwrap_credit       (unwrap_credit[i]),
      .key_req_valid       (key_req_valid[i]),
      .key_req_ready       (key_req_ready[i]),
      .key_req_encrypt     (key_req_encrypt[i]),
      .key_req_session     (key_req_session[i]),
      .key_req_gen         (key_req_gen[i]),
      .key_rsp_valid       (key_rsp_valid[i]),
      .key_rsp_key         (key_rsp_key),
      .key_rsp_salt        (key_rsp_salt),
      .wrap_done_valid     (wrap_done_valid[i]),
      .wrap_done_id        (wrap_done_id[i]),
      .wrap_done_ready     (wrap_done_ready[i]),
      .unwrap_done_valid   (unwrap_done_valid[i]),
      .unwrap_done_id      (unwrap_done_id[i]),
      .unwrap_done_tag_ok  (unwrap_done_tag_ok[i]),
      .unwrap_done_ready   (unwrap_done_ready[i]),
      .unwrap_done_release (unwrap_done_release[i]),
      .wrap_out_valid      (wrap_out_valid[i]),
      .wrap_out_ready      (wrap_out_ready[i]),
      .wrap_out_data       (wrap_out_data[i]),
      .wrap_out_last       (wrap_out_last[i]),
      .wrap_out_meta       (wrap_out_meta[i]),
      .wrap_out_length     (wrap_out_length[i]),
      .unwrap_out_valid    (unwrap_out_valid[i]),
      .unwrap_out_ready    (unwrap_out_ready[i]),
      .unwrap_out_data     (unwrap_out_data[i]),
      .unwrap_out_last     (unwrap_out_last[i]),
      .unwrap_out_meta     (unwrap_out_meta[i])
    );
  end

  // context, keys, in-flight records, registers
  smse_control u_control (
    .clk                 (clk_core),
    .rst                 (rst_control),
    .key_clear           (key_clear[CLEAR_CONTROL]),
    .busy                (busy),
    .rx_check_valid      (rx_check_valid),
    .rx_check_ready      (rx_check_ready),
    .rx_check_session    (rx_check_session),
    .rx_check_gen        (rx_check_gen),
    .rx_check_seq        (rx_check_seq),
    .rx_check_done       (rx_check_done),
    .rx_check_ok         (rx_check_ok),
    .rx_check_id         (rx_check_id),
    .rx_abort_valid      (rx_abort_valid),
    .rx_abort_id         (rx_abort_id),
    .tx_check_valid      (tx_check_valid),
    .tx_check_ready      (tx_check_ready),
    .tx_check_session    (tx_check_session),
    .tx_check_gen        (tx_check_gen),
    .tx_check_done       (tx_check_done),
    .tx_check_status     (tx_check_status),
    .tx_check_seq        (tx_check_seq),
    .tx_check_id         (tx_check_id),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_write           (cfg_write),
    .cfg_object          (cfg_object),
    .cfg_selector        (cfg_selector),
    .cfg_session         (cfg_session),
    .cfg_data            (cfg_data),
    .cfg_length_ok       (cfg_length_ok),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_ready       (cfg_rsp_ready),
    .cfg_rsp_status      (cfg_rsp_status),
    .cfg_rsp_data        (cfg_rsp_data),
    .cfg_rsp_write       (cfg_rsp_write),
    .cfg_rsp_object      (cfg_rsp_object),
    .cfg_rsp_selector    (cfg_rsp_selector),
    .cfg_rsp_session     (cfg_rsp_session),
    .key_req_valid       (key_req_valid),
    .key_req_ready       (key_req_ready),
    .key_req_encrypt     (key_req_encrypt),
    .key_req_session     (key_req_session),
    .key_req_gen         (key_req_gen),
    .key_rsp_valid       (key_rsp_valid),
    .key_rsp_key         (key_rsp_key),
    .key_rsp_salt        (key_rsp_salt),
    .wrap_done_valid     (wrap_done_valid),
    .wrap_done_id        (wrap_done_id),
    .wrap_done_ready     (wrap_done_ready),
    .unwrap_done_valid   (unwrap_done_valid),
    .unwrap_done_id      (unwrap_done_id),
    .unwrap_done_tag_ok  (unwrap_done_tag_ok),
    .unwrap_done_ready   (unwrap_done_ready),
    .unwrap_done_release (unwrap_done_release),
    .wrap_order_valid    (wrap_order_valid),
    .wrap_order_ready    (wrap_order_ready),
    .wrap_order_lane     (wrap_order_lane),
    .unwrap_order_valid  (unwrap_order_valid),
    .unwrap_order_ready  (unwrap_order_ready),
    .unwrap_order_lane   (unwrap_order_lane),
    .event_framing       (event_framing),
    .event_header        (event_header),
    .event_timeout       (event_timeout),
    .event_length        (event_length),
    .event_descriptor    (event_descriptor),
    .event_refused       (event_refused),
    .event_dropped       (event_dropped),
    .timeout_cycles      (timeout_cycles),
    .mg_irq              (irq)
  );

  // The control unit's reset comes an edge after rst_core_n falls, so the
  // interrupt is dropped at once by the east synchronizer, as the handshakes are.
  assign mg_irq = irq && !rst_east;

  // transport transmit
  smse_tx_out u_tx (
    .clk             (clk_core),
    .rst             (rst_tx),
    .port_rst        (rst_west),
    .order_valid     (wrap_order_valid),
    .order_ready     (wrap_order_ready),
    .order_lane      (wrap_order_lane),
    .wrap_out_valid  (wrap_out_valid),
    .wrap_out_ready  (wrap_out_ready),
    .wrap_out_data   (wrap_out_data),
    .wrap_out_last   (wrap_out_last),
    .wrap_out_meta   (wrap_out_meta),
    .wrap_out_length (wrap_out_length),
    .tr_out_tdata    (tr_out_tdata),
    .tr_out_tkeep    (tr_out_tkeep),
    .tr_out_tlast    (tr_out_tlast),
    .tr_out_tvalid   (tr_out_tvalid),
    .tr_out_tready   (tr_out_tready)
  );

  // management output
  smse_mg_out u_mg_out (
    .clk               (clk_core),
    .rst               (rst_mg_out),
    .port_rst          (rst_east),
    .refuse_valid      (refuse_valid),
    .refuse_ready      (refuse_ready),
    .refuse_session    (refuse_session),
    .refuse_flags      (refuse_flags),
    .refuse_length     (refuse_length),
    .refuse_status     (refuse_status),
    .refuse_eids       (refuse_eids),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_ready     (cfg_rsp_ready),
    .cfg_rsp_status    (cfg_rsp_status),
    .cfg_rsp_data      (cfg_rsp_data),
    .cfg_rsp_write     (cfg_rsp_write),
    .cfg_rsp_object    (cfg_rsp_object),
    .cfg_rsp_selector  (cfg_rsp_selector),
    .cfg_rsp_session   (cfg_rsp_session),
    .order_valid       (unwrap_order_valid),
    .order_ready       (unwrap_order_ready),
    .order_lane        (unwrap_order_lane),
    .unwrap_out_valid  (unwrap_out_valid),
    .unwrap_out_ready  (unwrap_out_ready),
    .unwrap_out_data   (unwrap_out_data),
    .unwrap_out_last   (unwrap_out_last),
    .unwrap_out_meta   (unwrap_out_meta),
    .mg_out_tdata      (mg_out_tdata),
    .mg_out_tkeep      (mg_out_tkeep),
    .mg_out_tlast      (mg_out_tlast),
    .mg_out_tvalid     (mg_out_tvalid),
    .mg_out_tready     (mg_out_tready)
  );

endmodule
