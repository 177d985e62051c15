// Management output: unwrapped messages, configuration responses and
// refusals on mg_out, one whole frame at a time. The three sources take turns.
// An unwrapped record is read from the lane that the control unit names, its
// record header is turned into a 0x81 descriptor, and its plaintext follows.
module smse_mg_out
  import smse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_rst,

  // refusals from the management input
  input  logic                    refuse_valid,
  output logic                    refuse_ready,
  input  logic [7:0]              refuse_session,
  input  logic [7:0]              refuse_flags,
  input  logic [15:0]             refuse_length,
  input  logic [1:0]              refuse_status,
  input  logic [15:0]             refuse_eids,

  // configuration responses
  input  logic                    cfg_rsp_valid,
  output logic                    cfg_rsp_ready,
  input  logic [2:0]              cfg_rsp_status,
  input  logic [127:0]            cfg_rsp_data,
  input  logic                    cfg_rsp_write,
  input  logic [7:0]              cfg_rsp_object,
  input  logic [7:0]              cfg_rsp_selector,
  input  logic [7:0]              cfg_rsp_session,

  // release order
  input  logic                    order_valid,
  output logic                    order_ready,
  input  logic [LANE_BITS-1:0]    order_lane,

  // lanes' unwrap rings
  input  logic [LANES-1:0]        unwrap_out_valid,
  output logic [LANES-1:0]        unwrap_out_ready,
  input  logic [LANES-1:0][127:0] unwrap_out_data,
  input  logic [LANES-1:0]        unwrap_out_last,
  input  logic [LANES-1:0][19:0]  unwrap_out_meta,

  // mg_out port
  output logic [127:0]            mg_out_tdata,
  output logic [15:0]             mg_out_tkeep,
  output logic                    mg_out_tlast,
  output logic                    mg_out_tvalid,
  input  logic                    mg_out_tready
);

  localparam logic [7:0] OP_MESSAGE = 8'h81;
  localparam logic [7:0] OP_WRITE_DONE = 8'h82;
  localparam logic [7:0] OP_READ_DATA = 8'h83;
  localparam logic [7:0] OP_REFUSED = 8'h84;

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_REFUSE,
    SOURCE_CONFIG,
    SOURCE_UNWRAP
  } source_t;

  source_t source;
  source_t last_source;
  logic    config_data_beat;

  // lane read
  logic                 reading;
  logic [LANE_BITS-1:0] lane;
  logic                 capture_ready;
  logic                 start_unwrap;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (start_unwrap) begin
      reading <= 1'b1;
    end else if (reading && unwrap_out_valid[lane] && capture_ready && unwrap_out_last[lane]) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_unwrap) begin
      lane <= order_lane;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      unwrap_out_ready[i] = reading && (lane == LANE_BITS'(i)) && capture_ready;
    end
  end

  logic         word_valid;
  logic         word_ready;
  logic [148:0] word;
  logic [127:0] word_data;
  logic         word_last;
  logic [19:0]  word_meta;

  smse_rx_slice #(
    .WIDTH (149)
  ) u_capture (
    .clk       (clk),
    .rst       (rst),
    .hold      (1'b0),
    .in_valid  (reading && unwrap_out_valid[lane]),
    .in_ready  (capture_ready),
    .in_data   ({unwrap_out_meta[lane], unwrap_out_last[lane], unwrap_out_data[lane]}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word)
  );

  assign word_data = word[127:0];
  assign word_last = word[128];
  assign word_meta = word[148:129];

  // frame choice, turn by turn
  logic    idle;
  source_t next_source;

  assign idle = (source == SOURCE_NONE);

  always_comb begin
    next_source = SOURCE_NONE;
    case (last_source)
      SOURCE_REFUSE: begin
        if (cfg_rsp_valid) next_source = SOURCE_CONFIG;
        else if (order_valid) next_source = SOURCE_UNWRAP;
        else if (refuse_valid) next_source = SOURCE_REFUSE;
      end
      SOURCE_CONFIG: begin
        if (order_valid) next_source = SOURCE_UNWRAP;
        else if (refuse_valid) next_source = SOURCE_REFUSE;
        else if (cfg_rsp_valid) next_source = SOURCE_CONFIG;
      end
      default: begin
        if (refuse_valid) next_source = SOURCE_REFUSE;
        else if (cfg_rsp_valid) next_source = SOURCE_CONFIG;
        else if (order_valid) next_source = SOURCE_UNWRAP;
      end
    endcase
  end

  assign start_unwrap = idle && (next_source == SOURCE_UNWRAP);
  assign order_ready = start_unwrap;

  // unwrapped message: plaintext length from the record header
  logic [3:0] tail_bytes;
  logic       word_is_header;

  // beat of the frame in progress
  logic         stage_free;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic         beat_push;

  always_comb begin
    beat_valid = 1'b0;
    beat_data = word_data;
    beat_keep = 16'hFFFF;
    beat_last = 1'b0;
    case (source)
      SOURCE_REFUSE: begin
        beat_valid = refuse_valid;
        beat_data = {64'd0, refuse_eids, refuse_length, 6'd0, refuse_status, refuse_flags, refuse_session, OP_REFUSED};
        beat_last = 1'b1;
      end
      SOURCE_CONFIG: begin
        beat_valid = cfg_rsp_valid;
        if (config_data_beat) begin
          beat_data = cfg_rsp_data;
          beat_last = 1'b1;
        end else begin
          beat_data = {64'd0, cfg_rsp_selector, cfg_rsp_object, (cfg_rsp_write ? 16'd0 : 16'd16), 5'd0, cfg_rsp_status, 8'd0,
                       cfg_rsp_session, (cfg_rsp_write ? OP_WRITE_DONE : OP_READ_DATA)};
          beat_last = cfg_rsp_write;
        end
      end
      SOURCE_UNWRAP: begin
        beat_valid = word_valid;
        beat_last = word_last;
        if (word_is_header) begin
          beat_data = {word_data[127:64], word_meta[11:4], word_meta[19:12], word_data[47:32], 8'd0,
                       word_meta[3], word_meta[2:0], 3'd0, word_data[16], word_data[15:8], OP_MESSAGE};
        end else begin
          for (int i = 0; i < 16; i++) begin
            beat_keep[i] = !word_last || (tail_bytes == 4'd0) || (4'(i) < tail_bytes);
          end
        end
      end
      default: begin
      end
    endcase
  end

  assign beat_push = beat_valid && stage_free;
  assign refuse_ready = (source == SOURCE_REFUSE) && beat_push;
  assign cfg_rsp_ready = (source == SOURCE_CONFIG) && beat_push && beat_last;
  assign word_ready = (source == SOURCE_UNWRAP) && stage_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      source <= SOURCE_NONE;
      last_source <= SOURCE_NONE;
      config_data_beat <= 1'b0;
      word_is_header <= 1'b1;
    end else begin
      if (idle) begin
        source <= next_source;
        if (next_source != SOURCE_NONE) begin
          last_source <= next_source;
        end
      end else if (beat_push) begin
        config_data_beat <= (source == SOURCE_CONFIG) && !beat_last;
        if (beat_last) begin
          source <= SOURCE_NONE;
        end
      end
      if ((source == SOURCE_UNWRAP) && beat_push) begin
        word_is_header <= word_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((source == SOURCE_UNWRAP) && beat_push && word_is_header) begin
      tail_bytes <= word_data[35:32];
    end
  end

  // The chosen beat is registered by the source select, so only flops drive
  // the wires to the slice at the east edge.
  logic         out_ready;
  logic         stage_valid;
  logic [144:0] stage_beat;

  assign stage_free = !stage_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= beat_push;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      stage_beat <= {beat_last, beat_keep, beat_data};
    end
  end

  // output slice
  logic         out_valid;
  logic [144:0] out_beat;

  smse_rx_slice #(
    .WIDTH           (145),
    .OUTPUT_REGISTER (1'b1)
  ) u_out (
    .clk       (clk),
    .rst       (rst),
    .hold      (1'b0),
    .in_valid  (stage_valid),
    .in_ready  (out_ready),
    .in_data   (stage_beat),
    .out_valid (out_valid),
    .out_ready (mg_out_tready),
    .out_data  (out_beat)
  );

  // no beat leaves on any edge while the reset is asserted
  assign mg_out_tvalid = out_valid && !port_rst;
  assign mg_out_tdata = out_beat[127:0];
  assign mg_out_tkeep = out_beat[143:128];
  assign mg_out_tlast = out_beat[144];

endmodule
