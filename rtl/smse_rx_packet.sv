// MCTP packet checks and payload realignment on tr_in.
// Beats are taken one at a time; the 4-byte transport header is stripped and
// the payload is shifted into 16-byte words, which are written to a small
// FIFO. A packet's words become visible only at its end, once the packet
// rules and the message rules (SOM, sequence, open message) have passed, and
// a descriptor then tells the message stage what the packet did.
module smse_rx_packet (
  input  logic         clk,
  input  logic         rst,

  // beats from the input slice
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic         beat_last,
  input  logic [4:0]   beat_keep_count,

  // The gap before a packet is timed at tr_in: a first beat carries whether
  // it came late, and gap_late says that the port has waited too long with
  // nothing on its way here.
  input  logic         beat_late,
  input  logic         gap_late,

  // committed payload words
  output logic         word_valid,
  output logic [127:0] word_data,
  input  logic         word_pop,

  // packet descriptor
  output logic         desc_valid,
  input  logic         desc_take,
  output logic         desc_drop,
  output logic         desc_start,
  output logic         desc_accept,
  output logic         desc_eom,
  output logic [6:0]   desc_bytes,
  output logic [2:0]   desc_words,
  output logic [19:0]  desc_meta,

  // flag pulses
  output logic         event_framing,
  output logic         event_timeout
);

  localparam logic [3:0] HEADER_VERSION = 4'd1;

  // beat decode
  logic [127:0] keep_mask;
  logic [127:0] data_masked;
  logic [4:0]   keep_count;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keep_mask[i*8 +: 8] = {8{beat_keep[i]}};
    end
  end

  assign keep_count = beat_keep_count;

  assign data_masked = beat_data & keep_mask;

  // packet state
  logic [2:0]  beat_index;
  logic [2:0]  words_written;
  logic [95:0] prev_high;
  logic        broken;
  logic        flushing;
  logic        version_ok_q;
  logic [7:0]  flags_q;
  logic [15:0] eids_q;
  logic [6:0]  last_bytes;

  // message state
  logic        open;
  logic [1:0]  expected_seq;

  // word FIFO, four entries, with a commit pointer
  logic [127:0] fifo_data [4];
  logic [2:0]   write_ptr;
  logic [2:0]   commit_ptr;
  logic [2:0]   read_ptr;
  logic         fifo_full;

  assign fifo_full = (write_ptr[2] != read_ptr[2]) && (write_ptr[1:0] == read_ptr[1:0]);

  // fields of the packet in progress
  logic       first_beat;
  logic       version_ok;
  logic [7:0] flags;
  logic [15:0] eids;
  logic       flag_som;
  logic       flag_eom;
  logic [1:0] flag_seq;

  assign first_beat = (beat_index == 3'd0);
  assign version_ok = first_beat ? (beat_data[3:0] == HEADER_VERSION) : version_ok_q;
  assign flags = first_beat ? beat_data[31:24] : flags_q;
  assign eids = first_beat ? beat_data[23:8] : eids_q;
  assign flag_som = flags[7];
  assign flag_eom = flags[6];
  assign flag_seq = flags[5:4];

  // beat checks
  logic       write_beat_word;
  logic       overflow;
  logic       not_full;
  logic [6:0] total_bytes;
  logic       length_bad;
  logic       packet_broken;
  logic       flush_needed;

  assign write_beat_word = !first_beat && (words_written != 3'd4);
  assign overflow = !first_beat && (words_written == 3'd4);
  assign not_full = !beat_last && (beat_keep != 16'hFFFF);
  assign total_bytes = {beat_index, 4'd0} + {2'd0, keep_count};
  assign length_bad = (total_bytes <= 7'd4) || (total_bytes > 7'd68) || (!flag_eom && (total_bytes != 7'd68));
  assign packet_broken = broken || overflow || !version_ok || length_bad;
  assign flush_needed = (keep_count > 5'd4) && !packet_broken;

  // beat acceptance
  logic beat_take;
  logic end_at_beat;
  logic packet_end;
  logic write_word;
  logic [127:0] write_data;

  // A late first beat waits while it drops the open message, so that it is
  // then judged with no message open.
  logic hold_late;

  assign hold_late = first_beat && beat_late && open;
  assign beat_ready = !flushing && !(write_beat_word && fifo_full) && !(beat_last && !flush_needed && desc_valid) &&
                      !hold_late;
  assign beat_take = beat_valid && beat_ready;
  assign end_at_beat = beat_take && beat_last && !flush_needed;
  assign packet_end = end_at_beat || (flushing && !fifo_full && !desc_valid);
  assign write_word = flushing ? packet_end : (beat_take && write_beat_word);
  assign write_data = flushing ? {32'd0, prev_high} : {data_masked[31:0], prev_high};

  // packet verdict and message rules
  logic [6:0] packet_bytes;
  logic [2:0] packet_words;
  logic       verdict_broken;
  logic       rule_drop;
  logic       rule_accept;
  logic       rule_framing;

  assign packet_bytes = flushing ? last_bytes : (total_bytes - 7'd4);
  assign packet_words = words_written + {2'd0, write_word};
  assign verdict_broken = flushing ? 1'b0 : packet_broken;

  always_comb begin
    rule_drop = 1'b0;
    rule_accept = 1'b0;
    rule_framing = 1'b0;
    if (verdict_broken) begin
      rule_drop = open;
      rule_framing = 1'b1;
    end else if (flag_som) begin
      rule_drop = open;
      rule_framing = open;
      rule_accept = 1'b1;
    end else if (!open) begin
      rule_framing = 1'b1;
    end else if (flag_seq != expected_seq) begin
      rule_drop = 1'b1;
      rule_framing = 1'b1;
    end else begin
      rule_accept = 1'b1;
    end
  end

  // timeout between packets: the open message is dropped once its last
  // packet is done here, in order, whatever delayed that packet behind the
  // port
  logic timeout_fire;

  assign timeout_fire = open && first_beat && !flushing && (beat_valid ? beat_late : gap_late) && !desc_valid;

  // packet progress
  always_ff @(posedge clk) begin
    if (rst || packet_end) begin
      beat_index <= 3'd0;
      words_written <= 3'd0;
      broken <= 1'b0;
      flushing <= 1'b0;
    end else if (beat_take) begin
      if (beat_index != 3'd5) begin
        beat_index <= beat_index + 3'd1;
      end
      if (write_word) begin
        words_written <= words_written + 3'd1;
      end
      if (not_full || overflow) begin
        broken <= 1'b1;
      end
      if (beat_last) begin
        flushing <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      prev_high <= data_masked[127:32];
      last_bytes <= total_bytes - 7'd4;
      if (first_beat) begin
        version_ok_q <= version_ok;
        flags_q <= flags;
        eids_q <= eids;
      end
    end
  end

  // open message
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      expected_seq <= 2'd0;
    end else if (timeout_fire) begin
      open <= 1'b0;
    end else if (packet_end) begin
      open <= rule_accept && !flag_eom;
      expected_seq <= flag_seq + 2'd1;
    end
  end

  // word FIFO
  always_ff @(posedge clk) begin
    if (write_word) begin
      fifo_data[write_ptr[1:0]] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      commit_ptr <= 3'd0;
      read_ptr <= 3'd0;
    end else begin
      if (packet_end) begin
        if (rule_accept) begin
          write_ptr <= write_ptr + {2'd0, write_word};
          commit_ptr <= write_ptr + {2'd0, write_word};
        end else begin
          write_ptr <= commit_ptr;
        end
      end else if (write_word) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (word_pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
    end
  end

  assign word_valid = (read_ptr != commit_ptr);
  assign word_data = fifo_data[read_ptr[1:0]];

  // descriptor to the message stage
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
    end else if (packet_end && (rule_drop || rule_accept)) begin
      desc_valid <= 1'b1;
    end else if (timeout_fire) begin
      desc_valid <= 1'b1;
    end else if (desc_take) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (timeout_fire) begin
      desc_drop <= 1'b1;
      desc_start <= 1'b0;
      desc_accept <= 1'b0;
      desc_eom <= 1'b0;
      desc_words <= 3'd0;
    end else if (packet_end) begin
      desc_drop <= rule_drop;
      desc_start <= rule_accept && flag_som;
      desc_accept <= rule_accept;
      desc_eom <= flag_eom;
      desc_bytes <= packet_bytes;
      desc_words <= packet_words;
      desc_meta <= {eids[7:0], eids[15:8], flags[3:0]};
    end
  end

  // flag pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      event_framing <= 1'b0;
      event_timeout <= 1'b0;
    end else begin
      event_framing <= packet_end && rule_framing;
      event_timeout <= timeout_fire;
    end
  end

endmodule
