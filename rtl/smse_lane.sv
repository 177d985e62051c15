// AEAD lane: ChaCha20 core, Poly1305 unit, reassembly buffer and hold buffer.
// Jobs run in order, one ChaCha20 block per 41 cycles. The next record's key and salt are loaded
// while the current record runs, and the MAC feeder works through each record's words as its key
// stream blocks come out. Finished records wait in the hold rings for their verdicts.
module smse_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         key_clear,
  input  logic         scan_enable_core,

  // jobs
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_encrypt,
  input  logic [4:0]   job_id,
  input  logic [7:0]   job_session,
  input  logic         job_gen,
  input  logic [63:0]  job_seq,
  input  logic [9:0]   job_length,
  input  logic [19:0]  job_meta,

  // input words
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_kind,

  // credits
  output logic         in_credit,
  output logic         wrap_credit,
  output logic         unwrap_credit,

  // key and salt loads
  output logic         key_req_valid,
  input  logic         key_req_ready,
  output logic         key_req_encrypt,
  output logic [7:0]   key_req_session,
  output logic         key_req_gen,
  input  logic         key_rsp_valid,
  input  logic [255:0] key_rsp_key,
  input  logic [95:0]  key_rsp_salt,

  // verdicts
  output logic         wrap_done_valid,
  output logic [4:0]   wrap_done_id,
  input  logic         wrap_done_ready,
  output logic         unwrap_done_valid,
  output logic [4:0]   unwrap_done_id,
  output logic         unwrap_done_tag_ok,
  input  logic         unwrap_done_ready,
  input  logic         unwrap_done_release,

  // wrapped records
  output logic         wrap_out_valid,
  input  logic         wrap_out_ready,
  output logic [127:0] wrap_out_data,
  output logic         wrap_out_last,
  output logic [19:0]  wrap_out_meta,
  output logic [9:0]   wrap_out_length,

  // unwrapped records
  output logic         unwrap_out_valid,
  input  logic         unwrap_out_ready,
  output logic [127:0] unwrap_out_data,
  output logic         unwrap_out_last,
  output logic [19:0]  unwrap_out_meta
);

  // block parameters
  logic         next_valid;
  logic         next_ready;
  logic [255:0] next_key;
  logic [31:0]  next_counter;
  logic [95:0]  next_nonce;

  // key stream
  logic         ks_valid;
  logic         ks_ready;
  logic [511:0] ks_data;

  // Poly1305
  logic         poly_key_valid;
  logic         poly_key_ready;
  logic [255:0] poly_key;
  logic         blk_valid;
  logic         blk_ready;
  logic [127:0] blk_data;
  logic         fin_valid;
  logic         fin_ready;
  logic         tag_valid;
  logic         tag_ready;
  logic [127:0] tag;

  // oldest record
  logic         record_valid;
  logic         record_encrypt;
  logic [3:0]   record_entry;
  logic [9:0]   record_length;
  logic [19:0]  record_meta;
  logic         record_done;

  // reassembly buffer
  logic         read_request;
  logic         read_grant;
  logic         input_ce;
  logic         input_we;
  logic [7:0]   input_addr;
  logic [127:0] input_wdata;
  logic [127:0] input_rdata;

  // hold buffer
  logic         hold_write;
  logic         hold_wrap;
  logic [127:0] hold_data;
  logic         wrap_push;
  logic         unwrap_push;
  logic [3:0]   push_entry;
  logic [19:0]  push_meta;
  logic         push_tag_ok;
  logic         hold_ce;
  logic         hold_we;
  logic [7:0]   hold_addr;
  logic [127:0] hold_wdata;
  logic [127:0] hold_rdata;

  smse_lane_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .key_clear       (key_clear),
    .test_enable     (scan_enable_core),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_encrypt     (job_encrypt),
    .job_id          (job_id),
    .job_session     (job_session),
    .job_gen         (job_gen),
    .job_seq         (job_seq),
    .job_length      (job_length),
    .job_meta        (job_meta),
    .key_req_valid   (key_req_valid),
    .key_req_ready   (key_req_ready),
    .key_req_encrypt (key_req_encrypt),
    .key_req_session (key_req_session),
    .key_req_gen     (key_req_gen),
    .key_rsp_valid   (key_rsp_valid),
    .key_rsp_key     (key_rsp_key),
    .key_rsp_salt    (key_rsp_salt),
    .next_valid      (next_valid),
    .next_ready      (next_ready),
    .next_key        (next_key),
    .next_counter    (next_counter),
    .next_nonce      (next_nonce),
    .record_valid    (record_valid),
    .record_encrypt  (record_encrypt),
    .record_entry    (record_entry),
    .record_length   (record_length),
    .record_meta     (record_meta),
    .record_done     (record_done)
  );

  smse_chacha_core u_chacha (
    .clk          (clk),
    .rst          (rst),
    .key_clear    (key_clear),
    .test_en      (scan_enable_core),
    .next_valid   (next_valid),
    .next_ready   (next_ready),
    .next_key     (next_key),
    .next_counter (next_counter),
    .next_nonce   (next_nonce),
    .ks_valid     (ks_valid),
    .ks_ready     (ks_ready),
    .ks_data      (ks_data)
  );

  smse_poly1305 u_poly1305 (
    .clk       (clk),
    .rst       (rst),
    .key_clear (key_clear),
    .test_en   (scan_enable_core),
    .key_valid (poly_key_valid),
    .key_ready (poly_key_ready),
    .key       (poly_key),
    .blk_valid (blk_valid),
    .blk_ready (blk_ready),
    .blk_data  (blk_data),
    .fin_valid (fin_valid),
    .fin_ready (fin_ready),
    .tag_valid (tag_valid),
    .tag_ready (tag_ready),
    .tag       (tag)
  );

  smse_lane_mac u_mac (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_enable_core),
    .record_valid   (record_valid),
    .record_encrypt (record_encrypt),
    .record_entry   (record_entry),
    .record_length  (record_length),
    .record_meta    (record_meta),
    .record_done    (record_done),
    .ks_valid       (ks_valid),
    .ks_ready       (ks_ready),
    .ks_data        (ks_data),
    .key_valid      (poly_key_valid),
    .key_ready      (poly_key_ready),
    .key            (poly_key),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_data       (blk_data),
    .fin_valid      (fin_valid),
    .fin_ready      (fin_ready),
    .tag_valid      (tag_valid),
    .tag_ready      (tag_ready),
    .tag            (tag),
    .read_request   (read_request),
    .read_grant     (read_grant),
    .read_data      (input_rdata),
    .hold_write     (hold_write),
    .hold_wrap      (hold_wrap),
    .hold_data      (hold_data),
    .wrap_push      (wrap_push),
    .unwrap_push    (unwrap_push),
    .push_entry     (push_entry),
    .push_meta      (push_meta),
    .push_tag_ok    (push_tag_ok)
  );

  // reassembly buffer
  smse_lane_input u_input (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_enable_core),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_kind      (in_kind),
    .in_credit    (in_credit),
    .read_request (read_request),
    .read_grant   (read_grant),
    .ram_ce       (input_ce),
    .ram_we       (input_we),
    .ram_addr     (input_addr),
    .ram_wdata    (input_wdata)
  );

  smse_sram_256x128 u_input_buffer (
    .clk   (clk),
    .ce    (input_ce),
    .we    (input_we),
    .addr  (input_addr),
    .wdata (input_wdata),
    .rdata (input_rdata)
  );

  // hold buffer
  smse_lane_hold u_hold (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (scan_enable_core),
    .hold_write          (hold_write),
    .hold_wrap           (hold_wrap),
    .hold_data           (hold_data),
    .wrap_push           (wrap_push),
    .unwrap_push         (unwrap_push),
    .push_entry          (push_entry),
    .push_meta           (push_meta),
    .push_tag_ok         (push_tag_ok),
    .wrap_done_valid     (wrap_done_valid),
    .wrap_done_id        (wrap_done_id),
    .wrap_done_ready     (wrap_done_ready),
    .unwrap_done_valid   (unwrap_done_valid),
    .unwrap_done_id      (unwrap_done_id),
    .unwrap_done_tag_ok  (unwrap_done_tag_ok),
    .unwrap_done_ready   (unwrap_done_ready),
    .unwrap_done_release (unwrap_done_release),
    .wrap_out_valid      (wrap_out_valid),
    .wrap_out_ready      (wrap_out_ready),
    .wrap_out_data       (wrap_out_data),
    .wrap_out_last       (wrap_out_last),
    .wrap_out_meta       (wrap_out_meta),
    .wrap_out_length     (wrap_out_length),
    .wrap_credit         (wrap_credit),
    .unwrap_out_valid    (unwrap_out_valid),
    .unwrap_out_ready    (unwrap_out_ready),
    .unwrap_out_data     (unwrap_out_data),
    .unwrap_out_last     (unwrap_out_last),
    .unwrap_out_meta     (unwrap_out_meta),
    .unwrap_credit       (unwrap_credit),
    .ram_ce              (hold_ce),
    .ram_we              (hold_we),
    .ram_addr            (hold_addr),
    .ram_wdata           (hold_wdata),
    .ram_rdata           (hold_rdata)
  );

  smse_sram_256x128 u_hold_buffer (
    .clk   (clk),
    .ce    (hold_ce),
    .we    (hold_we),
    .addr  (hold_addr),
    .wdata (hold_wdata),
    .rdata (hold_rdata)
  );

endmodule
