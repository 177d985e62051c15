// Management input: mg_in slice and descriptor decode.
// Frames are handled one at a time in arrival order. A wrap request of a
// valid length asks the dispatcher for a lane and streams a held header word
// and its plaintext there as the beats come. Only once tlast has come on the
// beat that the length gives is the request checked (slot and sequence number
// in the control unit): a patch word then completes the header and releases
// the job, and a refusal or a misplaced tlast sends a drop word instead, so no
// number is taken and no record leaves. Configuration frames are collected
// whole and passed to the control unit.
module smse_mg_in
  import smse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         busy,
  input  logic         key_clear,

  // mg_in port
  input  logic [127:0] mg_in_tdata,
  input  logic [15:0]  mg_in_tkeep,
  input  logic         mg_in_tlast,
  input  logic         mg_in_tvalid,
  output logic         mg_in_tready,

  // transmit check
  output logic         check_valid,
  input  logic         check_ready,
  output logic [7:0]   check_session,
  output logic         check_gen,
  input  logic         check_done,
  input  logic [1:0]   check_status,
  input  logic [63:0]  check_seq,
  input  logic [4:0]   check_id,

  // configuration request
  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic         cfg_write,
  output logic [7:0]   cfg_object,
  output logic [7:0]   cfg_selector,
  output logic [7:0]   cfg_session,
  output logic [255:0] cfg_data,
  output logic         cfg_length_ok,

  // refusal frame to the output
  output logic         refuse_valid,
  input  logic         refuse_ready,
  output logic [7:0]   refuse_session,
  output logic [7:0]   refuse_flags,
  output logic [15:0]  refuse_length,
  output logic [1:0]   refuse_status,
  output logic [15:0]  refuse_eids,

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
  output logic [1:0]   word_kind,

  // flag pulses
  output logic         event_descriptor,
  output logic         event_refused
);

  localparam logic [7:0] OP_WRAP = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OBJECT_KEY = 8'h01;

  // Input slice. Of tkeep only byte 15 is kept: the length field gives every
  // other byte, and a last beat without it ends a frame inside its descriptor.
  logic         slice_ready;
  logic         slice_valid;
  logic [129:0] slice_beat;
  logic         stage_free;

  smse_rx_slice #(
    .WIDTH (130)
  ) u_slice (
    .clk       (clk),
    .rst       (rst),
    .hold      (busy),
    .in_valid  (mg_in_tvalid),
    .in_ready  (slice_ready),
    .in_data   ({mg_in_tlast, mg_in_tkeep[15], mg_in_tdata}),
    .out_valid (slice_valid),
    .out_ready (stage_free),
    .out_data  (slice_beat)
  );

  // no beat is taken on any edge while the reset is asserted
  assign mg_in_tready = slice_ready && !port_rst;

  // The beat is registered once more beside the decode, since the slice
  // stands at the east edge.
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_take;
  logic [127:0] beat_data;
  logic         beat_full;
  logic         beat_last;

  assign beat_take = beat_valid && beat_ready;
  assign stage_free = !beat_valid || beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (stage_free) begin
      beat_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_free && slice_valid) begin
      {beat_last, beat_full, beat_data} <= slice_beat;
    end
  end

  typedef enum logic [3:0] {
    STATE_DESCRIPTOR,
    STATE_SKIP,
    STATE_CFG_DATA,
    STATE_CFG_REQUEST,
    STATE_COUNT,
    STATE_HEADER,
    STATE_PAYLOAD,
    STATE_CHECK,
    STATE_CHECK_WAIT,
    STATE_PATCH,
    STATE_REFUSE,
    STATE_DROP
  } state_t;

  state_t state;

  // descriptor fields
  logic [7:0]  opcode;
  logic [7:0]  flags;
  logic [15:0] length;
  logic [7:0]  byte6;
  logic [7:0]  byte7;
  logic [11:0] beats_expected;
  logic [11:0] beat_count;
  logic [1:0]  status;
  logic        skip_after_drop;

  logic [15:0] in_length;
  logic [11:0] in_beats;
  logic        in_length_zero;
  logic        last_mismatch;
  logic        descriptor_bad;

  assign in_length = beat_data[47:32];
  assign in_beats = 12'(({1'b0, in_length} + 17'd15) >> 4);
  assign in_length_zero = (in_length == 16'd0);
  assign last_mismatch = beat_last != in_length_zero;
  assign descriptor_bad = (beat_last && !beat_full) ||
                          ((beat_data[7:0] != OP_WRAP) && (beat_data[7:0] != OP_WRITE) && (beat_data[7:0] != OP_READ));

  // payload beats of a wrap, bytes past the length cleared
  logic         last_payload;
  logic         final_beat;
  logic         frame_error;
  logic [127:0] payload_mask;

  assign final_beat = (beat_count + 12'd1 == beats_expected);
  assign frame_error = beat_last != final_beat;
  assign last_payload = final_beat && (length[3:0] != 4'd0);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      payload_mask[i*8 +: 8] = {8{!last_payload || (4'(i) < length[3:0])}};
    end
  end

  logic out_free;

  assign out_free = !word_valid || word_ready;

  // Beat consumption. A descriptor also waits for the last word of the frame
  // before, since the dispatcher reads the job fields with the patch word.
  always_comb begin
    beat_ready = 1'b0;
    case (state)
      STATE_DESCRIPTOR: beat_ready = out_free;
      STATE_SKIP: beat_ready = 1'b1;
      STATE_CFG_DATA: beat_ready = 1'b1;
      STATE_COUNT: beat_ready = 1'b1;
      STATE_PAYLOAD: beat_ready = out_free;
      default: beat_ready = 1'b0;
    endcase
  end

  // frame sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_DESCRIPTOR;
      check_valid <= 1'b0;
      cfg_valid <= 1'b0;
      refuse_valid <= 1'b0;
      job_valid <= 1'b0;
      word_valid <= 1'b0;
      event_descriptor <= 1'b0;
      event_refused <= 1'b0;
    end else begin
      event_descriptor <= 1'b0;
      event_refused <= 1'b0;
      if (refuse_ready) begin
        refuse_valid <= 1'b0;
      end
      if (job_ready) begin
        job_valid <= 1'b0;
      end
      if (word_ready) begin
        word_valid <= 1'b0;
      end

      case (state)
        STATE_DESCRIPTOR: begin
          if (beat_take) begin
            if (descriptor_bad || last_mismatch) begin
              event_descriptor <= 1'b1;
              state <= beat_last ? STATE_DESCRIPTOR : STATE_SKIP;
            end else if (beat_data[7:0] != OP_WRAP) begin
              state <= beat_last ? STATE_CFG_REQUEST : STATE_CFG_DATA;
              cfg_valid <= beat_last;
            end else if (in_length > 16'(MAX_PAYLOAD)) begin
              state <= STATE_COUNT;
            end else begin
              job_valid <= 1'b1;
              state <= STATE_HEADER;
            end
          end
        end

        STATE_SKIP: begin
          if (beat_take && beat_last) begin
            state <= STATE_DESCRIPTOR;
          end
        end

        STATE_CFG_DATA: begin
          if (beat_take) begin
            if (frame_error) begin
              event_descriptor <= 1'b1;
              state <= beat_last ? STATE_DESCRIPTOR : STATE_SKIP;
            end else if (beat_last) begin
              cfg_valid <= 1'b1;
              state <= STATE_CFG_REQUEST;
            end
          end
        end

        STATE_CFG_REQUEST: begin
          if (cfg_ready) begin
            cfg_valid <= 1'b0;
            state <= STATE_DESCRIPTOR;
          end
        end

        // a request over the length limit is refused once its frame has ended where it should
        STATE_COUNT: begin
          if (beat_take) begin
            if (frame_error) begin
              event_descriptor <= 1'b1;
              state <= beat_last ? STATE_DESCRIPTOR : STATE_SKIP;
            end else if (beat_last) begin
              state <= STATE_REFUSE;
            end
          end
        end

        // the header is held in the lane until the check gives its number
        STATE_HEADER: begin
          if (out_free) begin
            word_valid <= 1'b1;
            if (length == 16'd0) begin
              check_valid <= 1'b1;
              state <= STATE_CHECK;
            end else begin
              state <= STATE_PAYLOAD;
            end
          end
        end

        STATE_PAYLOAD: begin
          if (beat_take) begin
            if (frame_error) begin
              event_descriptor <= 1'b1;
              state <= STATE_DROP;
            end else begin
              word_valid <= 1'b1;
              if (beat_last) begin
                check_valid <= 1'b1;
                state <= STATE_CHECK;
              end
            end
          end
        end

        STATE_CHECK: begin
          if (check_ready) begin
            check_valid <= 1'b0;
            state <= STATE_CHECK_WAIT;
          end
        end

        STATE_CHECK_WAIT: begin
          if (check_done) begin
            state <= (check_status == 2'd0) ? STATE_PATCH : STATE_REFUSE;
          end
        end

        STATE_PATCH: begin
          if (out_free) begin
            word_valid <= 1'b1;
            state <= STATE_DESCRIPTOR;
          end
        end

        // a refused request is answered; a request that streamed then drops its words
        STATE_REFUSE: begin
          if (!refuse_valid || refuse_ready) begin
            refuse_valid <= 1'b1;
            event_refused <= 1'b1;
            state <= (status == 2'd3) ? STATE_DESCRIPTOR : STATE_DROP;
          end
        end

        STATE_DROP: begin
          if (out_free) begin
            word_valid <= 1'b1;
            state <= skip_after_drop ? STATE_SKIP : STATE_DESCRIPTOR;
          end
        end

        default: begin
          state <= STATE_DESCRIPTOR;
        end
      endcase
    end
  end

  // descriptor capture
  always_ff @(posedge clk) begin
    if ((state == STATE_DESCRIPTOR) && beat_take) begin
      opcode <= beat_data[7:0];
      check_session <= beat_data[15:8];
      flags <= beat_data[23:16];
      length <= in_length;
      byte6 <= beat_data[55:48];
      byte7 <= beat_data[63:56];
      beats_expected <= in_beats;
      status <= 2'd3;
    end
    if ((state == STATE_CHECK_WAIT) && check_done) begin
      status <= check_status;
      job_id <= check_id;
      job_seq <= check_seq;
    end
    // a tlast on a payload beat marks the end of the frame; without one the rest is skipped
    if ((state == STATE_PAYLOAD) && beat_take) begin
      skip_after_drop <= !beat_last;
    end
    if ((state == STATE_CHECK_WAIT) && check_done) begin
      skip_after_drop <= 1'b0;
    end
  end

  // beat counter for data and payload beats
  always_ff @(posedge clk) begin
    if (state == STATE_DESCRIPTOR) begin
      beat_count <= 12'd0;
    end else if (beat_take) begin
      beat_count <= beat_count + 12'd1;
    end
  end

  // configuration data, first two beats
  // A key write leaves its upper half here until the next key write, so the
  // test-entry clear empties the register too.
  always_ff @(posedge clk) begin
    if (key_clear) begin
      cfg_data <= 256'd0;
    end else if ((state == STATE_CFG_DATA) && beat_take) begin
      if (beat_count == 12'd0) begin
        cfg_data[127:0] <= beat_data;
      end
      if (beat_count == 12'd1) begin
        cfg_data[255:128] <= beat_data;
      end
    end
  end

  assign check_gen = flags[0];
  assign cfg_write = (opcode == OP_WRITE);
  assign cfg_object = byte6;
  assign cfg_selector = byte7;
  assign cfg_session = check_session;
  assign cfg_length_ok = cfg_write ? (length == ((byte6 == OBJECT_KEY) ? 16'd32 : 16'd16)) : (length == 16'd0);

  // refusal fields, held while the next frame is decoded
  always_ff @(posedge clk) begin
    if ((state == STATE_REFUSE) && (!refuse_valid || refuse_ready)) begin
      refuse_session <= check_session;
      refuse_flags <= flags;
      refuse_length <= length;
      refuse_status <= status;
      refuse_eids <= {byte7, byte6};
    end
  end

  // job fields
  assign job_session = check_session;
  assign job_gen = flags[0];
  assign job_length = length[9:0];
  assign job_meta = {byte6, byte7, flags[7], flags[6:4]};

  // Words: the record header, held until the patch gives its number, the
  // plaintext, then the patch or the drop.
  always_ff @(posedge clk) begin
    case (state)
      STATE_HEADER, STATE_PATCH: begin
        if (out_free) begin
          word_data <= {job_seq, 16'd0, length, 8'd0, 7'd0, flags[0], check_session, RECORD_TYPE};
          word_kind <= (state == STATE_HEADER) ? WORD_HELD : WORD_PATCH;
        end
      end
      STATE_PAYLOAD: begin
        if (beat_take) begin
          word_data <= beat_data & payload_mask;
          word_kind <= WORD_DATA;
        end
      end
      STATE_DROP: begin
        if (out_free) begin
          word_kind <= WORD_DROP;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
