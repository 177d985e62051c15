// Transport receive: tr_in slice, packet checks and record assembly
module smse_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         busy,

  // tr_in port
  input  logic [127:0] tr_in_tdata,
  input  logic [15:0]  tr_in_tkeep,
  input  logic         tr_in_tlast,
  input  logic         tr_in_tvalid,
  output logic         tr_in_tready,

  input  logic [15:0]  timeout_cycles,

  // header check and abort
  output logic         check_valid,
  input  logic         check_ready,
  output logic [7:0]   check_session,
  output logic         check_gen,
  output logic [63:0]  check_seq,
  input  logic         check_done,
  input  logic         check_ok,
  input  logic [4:0]   check_id,
  output logic         abort_valid,
  output logic [4:0]   abort_id,

  // job and words to the dispatcher
  output logic         job_valid,
  input  logic         job_ready,
  output logic [4:0]   job_id,
  output logic [7:0]   job_session,
  output logic         job_gen,
  output logic [63:0]  job_seq,
  output logic [9:0]   job_length,
  output logic [19:0]  job_meta,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [127:0] word_data,

  // flag pulses
  output logic         event_framing,
  output logic         event_header,
  output logic         event_timeout,
  output logic         event_length,
  output logic         event_dropped
);

  // Gap between packets at the port. It counts the cycles with tr_in_tready
  // high since the last beat of a packet was taken, up to one more than any
  // TIMEOUT, and a first beat takes with it whether the gap before it was
  // longer than TIMEOUT (0 acts as 1). A gap stays late once it has passed
  // TIMEOUT, so that raising TIMEOUT later does not save the message. The
  // count follows the slice's own ready, since the port's ready also carries
  // the asynchronous reset, whose cycles rst clears anyway.
  logic        slice_ready;
  logic        port_take;
  logic        between;
  logic [16:0] gap_cycles;
  logic        gap_passed;
  logic [15:0] timeout_limit;
  logic        gap_over;

  assign port_take = tr_in_tvalid && slice_ready;
  assign timeout_limit = (timeout_cycles == 16'd0) ? 16'd1 : timeout_cycles;
  assign gap_over = gap_passed || (between && (gap_cycles > {1'b0, timeout_limit}));

  always_ff @(posedge clk) begin
    if (rst) begin
      between <= 1'b1;
      gap_cycles <= 17'd0;
      gap_passed <= 1'b0;
    end else if (port_take) begin
      between <= tr_in_tlast;
      gap_cycles <= 17'd0;
      gap_passed <= 1'b0;
    end else begin
      if (between && slice_ready && !gap_cycles[16]) begin
        gap_cycles <= gap_cycles + 17'd1;
      end
      if (gap_over) begin
        gap_passed <= 1'b1;
      end
    end
  end

  // input slice
  logic         head_valid;
  logic         head_ready;
  logic [145:0] head;

  smse_rx_slice #(
    .WIDTH (146)
  ) u_slice (
    .clk       (clk),
    .rst       (rst),
    .hold      (busy),
    .in_valid  (tr_in_tvalid),
    .in_ready  (slice_ready),
    .in_data   ({gap_over, tr_in_tlast, tr_in_tkeep, tr_in_tdata}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  // The beat comes from a register of its own, since the packet checks
  // behind it are long and the slice's two entries stand at the west edge.
  // Its byte count is taken on the way in, so the checks start from it.
  logic         beat_valid;
  logic         beat_ready;
  logic [145:0] beat;
  logic [4:0]   beat_keep_count;
  logic [4:0]   head_keep_count;

  always_comb begin
    head_keep_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      head_keep_count = head_keep_count + {4'd0, head[128 + i]};
    end
  end

  assign head_ready = !beat_valid || beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (head_ready) begin
      beat_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && head_ready) begin
      beat <= head;
      beat_keep_count <= head_keep_count;
    end
  end

  // no beat is taken on any edge while the reset is asserted
  assign tr_in_tready = slice_ready && !port_rst;

  // packets
  logic         packet_word_valid;
  logic [127:0] packet_word_data;
  logic         packet_word_pop;
  logic         desc_valid;
  logic         desc_take;
  logic         desc_drop;
  logic         desc_start;
  logic         desc_accept;
  logic         desc_eom;
  logic [6:0]   desc_bytes;
  logic [2:0]   desc_words;
  logic [19:0]  desc_meta;

  smse_rx_packet u_packet (
    .clk            (clk),
    .rst            (rst),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat[127:0]),
    .beat_keep      (beat[143:128]),
    .beat_last      (beat[144]),
    .beat_keep_count (beat_keep_count),
    .beat_late      (beat[145]),
    .gap_late       (gap_over && !head_valid),
    .word_valid     (packet_word_valid),
    .word_data      (packet_word_data),
    .word_pop       (packet_word_pop),
    .desc_valid     (desc_valid),
    .desc_take      (desc_take),
    .desc_drop      (desc_drop),
    .desc_start     (desc_start),
    .desc_accept    (desc_accept),
    .desc_eom       (desc_eom),
    .desc_bytes     (desc_bytes),
    .desc_words     (desc_words),
    .desc_meta      (desc_meta),
    .event_framing  (event_framing),
    .event_timeout  (event_timeout)
  );

  // records
  smse_rx_message u_message (
    .clk           (clk),
    .rst           (rst),
    .word_valid    (packet_word_valid),
    .word_data     (packet_word_data),
    .word_pop      (packet_word_pop),
    .desc_valid    (desc_valid),
    .desc_take     (desc_take),
    .desc_drop     (desc_drop),
    .desc_start    (desc_start),
    .desc_accept   (desc_accept),
    .desc_eom      (desc_eom),
    .desc_bytes    (desc_bytes),
    .desc_words    (desc_words),
    .desc_meta     (desc_meta),
    .check_valid   (check_valid),
    .check_ready   (check_ready),
    .check_session (check_session),
    .check_gen     (check_gen),
    .check_seq     (check_seq),
    .check_done    (check_done),
    .check_ok      (check_ok),
    .check_id      (check_id),
    .abort_valid   (abort_valid),
    .abort_id      (abort_id),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_id        (job_id),
    .job_session   (job_session),
    .job_gen       (job_gen),
    .job_seq       (job_seq),
    .job_length    (job_length),
    .job_meta      (job_meta),
    .out_valid     (word_valid),
    .out_ready     (word_ready),
    .out_data      (word_data),
    .event_header  (event_header),
    .event_length  (event_length),
    .event_dropped (event_dropped)
  );

endmodule
