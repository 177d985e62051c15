// Record assembly from the checked packets of one MCTP message.
// Packet descriptors are taken in order. The first word of a message is the
// record header: it is checked for type and length, sent to the control unit
// for the slot check, and once a lane is granted the header, the payload
// words (bytes past the length cleared) and the realigned tag word go to the
// dispatcher. A message that fails after dispatch is padded with zero words up
// to the length its lane expects, and its in-flight entry is aborted before
// the first zero word. The tag word goes to the lane only when it ends the
// message exactly, so a dropped record never carries its real tag.
module smse_rx_message
  import smse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // committed payload words
  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic         word_pop,

  // packet descriptors
  input  logic         desc_valid,
  output logic         desc_take,
  input  logic         desc_drop,
  input  logic         desc_start,
  input  logic         desc_accept,
  input  logic         desc_eom,
  input  logic [6:0]   desc_bytes,
  input  logic [2:0]   desc_words,
  input  logic [19:0]  desc_meta,

  // header check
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

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  // flag pulses
  output logic         event_header,
  output logic         event_length,
  output logic         event_dropped
);

  typedef enum logic [3:0] {
    PHASE_HEADER,
    PHASE_CHECK,
    PHASE_CHECK_WAIT,
    PHASE_LOAD,
    PHASE_STREAM,
    PHASE_COMPLETE,
    PHASE_FAILED,
    PHASE_DISCARD,
    PHASE_SHORT
  } phase_t;

  // current packet
  logic       cur_valid;
  logic       cur_drop;
  logic       cur_start;
  logic       cur_eom;
  logic [2:0] cur_left;
  logic [3:0] cur_tail;
  logic       cur_short;
  logic [19:0] cur_meta;

  // current message
  logic         active;
  phase_t       phase;
  logic         padding;
  logic [6:0]   word_index;
  logic [5:0]   payload_words;
  logic [3:0]   tail_bytes;
  logic [127:0] prev_word;

  logic out_free;
  logic cur_busy;
  logic word_step;

  assign out_free = !out_valid || out_ready;
  assign cur_busy = cur_valid && (padding || cur_drop || cur_start || (cur_left != 3'd0) || cur_eom);
  assign desc_take = desc_valid && !cur_busy;
  assign word_step = cur_valid && !padding && !cur_drop && !cur_start && (cur_left != 3'd0);

  // header word fields
  logic [15:0] header_length;
  logic        header_ok;
  logic [5:0]  header_words;

  assign header_length = word_data[47:32];
  assign header_ok = (word_data[7:0] == RECORD_TYPE) && (header_length <= 16'(MAX_PAYLOAD));
  assign header_words = 6'((header_length[9:0] + 10'd15) >> 4);

  // payload word with bytes past the length cleared
  logic         last_payload;
  logic [127:0] payload_mask;
  logic [127:0] payload_word;

  assign last_payload = (word_index[5:0] == payload_words) && (tail_bytes != 4'd0);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      payload_mask[i*8 +: 8] = {8{!last_payload || (4'(i) < tail_bytes)}};
    end
  end

  assign payload_word = word_data & payload_mask;

  // tag word, realigned by the payload length
  logic [127:0] tag_window;
  logic [127:0] tag_word;
  logic         tag_step;
  logic         message_complete;

  assign tag_window = 128'({word_data, prev_word} >> {tail_bytes, 3'd0});
  assign tag_word = (tail_bytes == 4'd0) ? word_data : tag_window;
  assign tag_step = (word_index == {1'b0, payload_words} + 7'd1);
  assign message_complete = cur_eom && (cur_left == 3'd1) && (cur_tail == tail_bytes);

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_drop <= 1'b0;
      cur_start <= 1'b0;
      cur_eom <= 1'b0;
      cur_left <= 3'd0;
      active <= 1'b0;
      phase <= PHASE_HEADER;
      padding <= 1'b0;
      check_valid <= 1'b0;
      job_valid <= 1'b0;
      out_valid <= 1'b0;
      abort_valid <= 1'b0;
      event_header <= 1'b0;
      event_length <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      abort_valid <= 1'b0;
      event_header <= 1'b0;
      event_length <= 1'b0;
      event_dropped <= 1'b0;

      if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (job_ready) begin
        job_valid <= 1'b0;
      end

      if (desc_take) begin
        cur_valid <= 1'b1;
        cur_drop <= desc_drop;
        cur_start <= desc_start;
        cur_eom <= desc_eom && desc_accept;
        cur_left <= desc_accept ? desc_words : 3'd0;
      end else if (padding) begin
        // zero words until the lane has its full job
        if (out_free) begin
          out_valid <= 1'b1;
          word_index <= word_index + 7'd1;
          if (tag_step) begin
            padding <= 1'b0;
            active <= (phase == PHASE_FAILED);
          end
        end
      end else if (cur_drop) begin
        cur_drop <= 1'b0;
        if (active) begin
          if (phase == PHASE_STREAM) begin
            abort_valid <= 1'b1;
            event_dropped <= 1'b1;
            padding <= 1'b1;
          end else begin
            event_dropped <= (phase == PHASE_FAILED);
            active <= 1'b0;
          end
        end
      end else if (cur_start) begin
        cur_start <= 1'b0;
        active <= 1'b1;
        phase <= cur_short ? PHASE_SHORT : PHASE_HEADER;
        word_index <= 7'd0;
      end else if (cur_left != 3'd0) begin
        case (phase)
          PHASE_HEADER: begin
            if (word_valid) begin
              if (header_ok) begin
                check_valid <= 1'b1;
                phase <= PHASE_CHECK;
              end else begin
                event_header <= 1'b1;
                phase <= PHASE_DISCARD;
                cur_left <= cur_left - 3'd1;
              end
            end
          end
          PHASE_CHECK: begin
            if (check_ready) begin
              check_valid <= 1'b0;
              phase <= PHASE_CHECK_WAIT;
            end
          end
          PHASE_CHECK_WAIT: begin
            if (check_done) begin
              if (check_ok) begin
                job_valid <= 1'b1;
                phase <= PHASE_LOAD;
              end else begin
                phase <= PHASE_DISCARD;
                cur_left <= cur_left - 3'd1;
              end
            end
          end
          PHASE_LOAD: begin
            if (out_free) begin
              out_valid <= 1'b1;
              word_index <= 7'd1;
              phase <= PHASE_STREAM;
              cur_left <= cur_left - 3'd1;
            end
          end
          PHASE_STREAM: begin
            if (out_free && word_valid) begin
              cur_left <= cur_left - 3'd1;
              if (tag_step && !message_complete) begin
                // too long: a zero word takes the tag's place after the abort, and the rest is skipped to EOM
                abort_valid <= 1'b1;
                padding <= 1'b1;
                phase <= PHASE_FAILED;
              end else begin
                out_valid <= 1'b1;
                word_index <= word_index + 7'd1;
                if (tag_step) begin
                  phase <= PHASE_COMPLETE;
                end
              end
            end
          end
          default: begin
            if (word_valid) begin
              cur_left <= cur_left - 3'd1;
            end
          end
        endcase
      end else if (cur_eom) begin
        // end of message: the length must match the header
        cur_eom <= 1'b0;
        case (phase)
          PHASE_STREAM: begin
            abort_valid <= 1'b1;
            event_length <= 1'b1;
            event_dropped <= 1'b1;
            padding <= 1'b1;
          end
          PHASE_FAILED, PHASE_SHORT: begin
            event_length <= 1'b1;
            event_dropped <= 1'b1;
            active <= 1'b0;
          end
          default: begin
            active <= 1'b0;
          end
        endcase
      end else begin
        cur_valid <= 1'b0;
      end
    end
  end

  // packet details kept with the descriptor
  always_ff @(posedge clk) begin
    if (desc_take) begin
      cur_tail <= desc_bytes[3:0];
      cur_short <= desc_eom && (desc_bytes < 7'd16);
      cur_meta <= desc_meta;
    end
  end

  // message details from the header word
  always_ff @(posedge clk) begin
    if (word_step) begin
      if ((phase == PHASE_HEADER) && word_valid) begin
        check_session <= word_data[15:8];
        check_gen <= word_data[16];
        payload_words <= header_words;
        tail_bytes <= header_length[3:0];
        job_length <= header_length[9:0];
        job_seq <= word_data[127:64];
        job_meta <= cur_meta;
      end
      if ((phase == PHASE_CHECK_WAIT) && check_done) begin
        job_id <= check_id;
      end
    end
  end

  assign check_seq = job_seq;
  assign job_session = check_session;
  assign job_gen = check_gen;
  assign abort_id = job_id;

  // word to the dispatcher
  always_ff @(posedge clk) begin
    if (padding) begin
      if (out_free) begin
        out_data <= 128'd0;
      end
    end else if (word_step && out_free) begin
      if (phase == PHASE_LOAD) begin
        out_data <= word_data;
      end else if ((phase == PHASE_STREAM) && word_valid) begin
        out_data <= tag_step ? tag_word : payload_word;
        prev_word <= word_data;
      end
    end
  end

  // word pops: skipped words, the header after its check, streamed words
  always_comb begin
    word_pop = 1'b0;
    if (word_step && word_valid) begin
      case (phase)
        PHASE_HEADER: word_pop = !header_ok;
        PHASE_CHECK, PHASE_CHECK_WAIT: word_pop = (phase == PHASE_CHECK_WAIT) && check_done && !check_ok;
        PHASE_LOAD, PHASE_STREAM: word_pop = out_free;
        default: word_pop = 1'b1;
      endcase
    end
  end

endmodule
