// Transport transmit: released wrap records to MCTP packets on tr_out.
// The lane of each released record comes from the control unit in release
// order, and that lane's words are read into a slice. The tag is first moved
// up against the last ciphertext byte, so the record becomes a plain byte
// stream, which is then cut into 64-byte packets behind a 4-byte transport
// header, shifting every word by 4 bytes.
module smse_tx_out
  import smse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_rst,

  // release order
  input  logic                    order_valid,
  output logic                    order_ready,
  input  logic [LANE_BITS-1:0]    order_lane,

  // lanes' wrap rings
  input  logic [LANES-1:0]        wrap_out_valid,
  output logic [LANES-1:0]        wrap_out_ready,
  input  logic [LANES-1:0][127:0] wrap_out_data,
  input  logic [LANES-1:0]        wrap_out_last,
  input  logic [LANES-1:0][19:0]  wrap_out_meta,
  input  logic [LANES-1:0][9:0]   wrap_out_length,

  // tr_out port
  output logic [127:0]            tr_out_tdata,
  output logic [15:0]             tr_out_tkeep,
  output logic                    tr_out_tlast,
  output logic                    tr_out_tvalid,
  input  logic                    tr_out_tready
);

  localparam int WORD_WIDTH = 128 + 20 + 10;

  // lane read
  logic                 reading;
  logic [LANE_BITS-1:0] lane;
  logic                 capture_ready;
  logic                 capture_take;

  assign order_ready = !reading;
  assign capture_take = reading && wrap_out_valid[lane] && capture_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (order_valid && !reading) begin
      reading <= 1'b1;
    end else if (capture_take && wrap_out_last[lane]) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (order_valid && !reading) begin
      lane <= order_lane;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      wrap_out_ready[i] = reading && (lane == LANE_BITS'(i)) && capture_ready;
    end
  end

  logic                  word_valid;
  logic                  word_ready;
  logic [WORD_WIDTH-1:0] word;
  logic [127:0]          word_data;
  logic [19:0]           word_meta;
  logic [9:0]            word_length;

  smse_rx_slice #(
    .WIDTH (WORD_WIDTH)
  ) u_capture (
    .clk       (clk),
    .rst       (rst),
    .hold      (1'b0),
    .in_valid  (reading && wrap_out_valid[lane]),
    .in_ready  (capture_ready),
    .in_data   ({wrap_out_length[lane], wrap_out_meta[lane], wrap_out_data[lane]}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word)
  );

  assign word_data = word[127:0];
  assign word_meta = word[147:128];
  assign word_length = word[157:148];

  // tag placement: message words W0 .. W(P+1), the last with tail bytes
  logic [6:0]   word_index;
  logic [5:0]   payload_words;
  logic [3:0]   tail_bytes;
  logic         tail_partial;
  logic [15:0]  tail_mask;
  logic [127:0] held_word;
  logic         tag_merged;
  logic         spill_pending;
  logic         tag_merge;

  logic         message_valid;
  logic         message_ready;
  logic [127:0] message_data;
  logic         message_first;
  logic [19:0]  message_meta;

  // packet plan of the message, worked out when its header word is captured
  logic [9:0]   length_end;
  logic [6:0]   last_bytes;
  logic [4:0]   message_packets;
  logic         message_single;
  logic [2:0]   message_last_index;
  logic         message_last_extra;
  logic [15:0]  message_last_keep;

  logic [5:0]   length_words;
  logic         is_header;
  logic         is_tail_payload;
  logic         is_tag;
  logic         tag_split;
  logic [255:0] tag_doubled;
  logic [127:0] tag_rotated;
  logic [127:0] tag_high;
  logic [127:0] tag_low;
  logic         message_free;
  logic         emit;

  assign length_words = 6'((word_length + 10'd15) >> 4);
  assign is_header = (word_index == 7'd0);
  assign is_tail_payload = !is_header && (word_index[5:0] == payload_words) && tail_partial;
  assign is_tag = !is_header && (word_index[5:0] == payload_words + 6'd1);
  assign tag_split = is_tag && tail_partial;

  // The tag is rotated up by the tail's bytes: those below the tail spill into
  // the next word, the rest complete the held one. The byte mask is kept from
  // the header, and the rotation only ever loads held_word, which then feeds
  // the message register.
  always_comb begin
    tag_doubled = {word_data, word_data} << {tail_bytes, 3'd0};
    tag_rotated = tag_doubled[255:128];
    for (int i = 0; i < 16; i++) begin
      tag_high[i*8 +: 8] = tag_rotated[i*8 +: 8] & {8{tail_mask[i]}};
      tag_low[i*8 +: 8] = tag_rotated[i*8 +: 8] & {8{!tail_mask[i]}};
    end
  end
  assign message_free = !message_valid || message_ready;

  // Packets carry 64 record bytes but the last, which carries the rest after
  // the 32 bytes of header and tag are counted in, 1 to 64 bytes.
  assign length_end = word_length + 10'd31;
  assign last_bytes = {1'b0, length_end[5:0]} + 7'd1;

  // The last ciphertext word waits in held_word for the tag. A tag that
  // straddles two message words first merges its low bytes into held_word,
  // which then leaves while its spill takes its place, and the tag stays in the
  // slice until the spill leaves too.
  assign tag_merge = word_valid && tag_split && !tag_merged && !spill_pending;
  assign word_ready = is_tail_payload || (message_free && (!tag_split || spill_pending));
  assign emit = word_valid && message_free && !is_tail_payload && (!tag_split || tag_merged || spill_pending);

  // message_first steers the packet plan and the beat handshake, so it takes the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= 7'd0;
      tag_merged <= 1'b0;
      spill_pending <= 1'b0;
      message_valid <= 1'b0;
      message_first <= 1'b0;
    end else begin
      if (message_ready) begin
        message_valid <= 1'b0;
      end
      if (emit) begin
        message_valid <= 1'b1;
        message_first <= is_header;
      end
      if (tag_merge) begin
        tag_merged <= 1'b1;
      end
      if (emit && tag_split) begin
        tag_merged <= 1'b0;
        spill_pending <= tag_merged;
      end
      if (word_valid && word_ready) begin
        word_index <= is_tag ? 7'd0 : (word_index + 7'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_ready && is_header) begin
      payload_words <= length_words;
      tail_bytes <= word_length[3:0];
      // a flag of its own keeps the word handshake off the rotation's select lines
      tail_partial <= (word_length[3:0] != 4'd0);
      for (int i = 0; i < 16; i++) begin
        tail_mask[i] <= (4'(i) < word_length[3:0]);
      end
      message_meta <= word_meta;
      message_packets <= {1'b0, length_end[9:6]} + 5'd1;
      message_single <= (length_end[9:6] == 4'd0);
      message_last_index <= 3'((last_bytes + 7'd3) >> 4);
      message_last_extra <= (((last_bytes + 7'd3) >> 4) == ((last_bytes - 7'd1) >> 4)) ? 1'b0 : 1'b1;
      for (int i = 0; i < 16; i++) begin
        message_last_keep[i] <= (4'(i) <= 4'(last_bytes + 7'd3));
      end
    end
    if (word_valid && is_tail_payload) begin
      held_word <= word_data;
    end
    if (tag_merge) begin
      held_word <= held_word | tag_low;
    end
    if (emit && tag_merged) begin
      held_word <= tag_high;
    end
    if (emit) begin
      message_data <= tag_split ? held_word : word_data;
    end
  end

  // packets: 64 record bytes each but the last, 4-byte header in front
  // A full packet is five beats, the fifth holding its last 4 bytes. The
  // last packet's shape comes from the registers above, so a beat needs no
  // length arithmetic.
  logic [4:0]  packets_left;
  logic [2:0]  last_index;
  logic        last_extra;
  logic [15:0] last_keep;
  logic [2:0]  beat_index;
  logic [31:0] prev_top;
  logic [1:0]  packet_seq;
  logic [19:0] meta;

  logic        message_start;
  logic        packet_eom;
  logic [2:0]  packet_last_index;
  logic [15:0] packet_last_keep;
  logic        beat_needs_word;
  logic        needs_word_after;
  logic        beat_last;
  logic [31:0] header;

  assign message_start = message_first && (beat_index == 3'd0);
  assign packet_eom = message_start ? message_single : (packets_left == 5'd1);
  assign packet_last_index = !packet_eom ? 3'd4 : (message_start ? message_last_index : last_index);
  assign packet_last_keep = !packet_eom ? 16'h000f : (message_start ? message_last_keep : last_keep);
  assign beat_last = (beat_index == packet_last_index);

  // Whether a beat takes a message word is registered with the beat's step:
  // beat 0 always does, and a later beat does unless it is the short fifth
  // beat of a full packet or the extra last beat of the last one. So the word
  // handshake starts from a flop.
  logic [4:0] packets_after;
  logic [2:0] last_index_after;
  logic       last_extra_after;

  assign packets_after = message_start ? message_packets : packets_left;
  assign last_index_after = message_start ? message_last_index : last_index;
  assign last_extra_after = message_start ? message_last_extra : last_extra;
  assign needs_word_after = beat_last ||
                            !(((beat_index + 3'd1) == ((packets_after == 5'd1) ? last_index_after : 3'd4)) &&
                              ((packets_after != 5'd1) || last_extra_after));
  assign header = {message_first, packet_eom, packet_seq, (message_first ? message_meta[3:0] : meta[3:0]),
                   (message_first ? message_meta[11:4] : meta[11:4]), (message_first ? message_meta[19:12] : meta[19:12]), 8'h01};

  logic         out_ready;
  logic         beat_push;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;

  assign beat_push = out_ready && (!beat_needs_word || message_valid);
  assign message_ready = beat_push && beat_needs_word;

  always_comb begin
    if (beat_index == 3'd0) begin
      beat_data = {message_data[95:0], header};
    end else if (beat_needs_word) begin
      beat_data = {message_data[95:0], prev_top};
    end else begin
      beat_data = {96'd0, prev_top};
    end
    beat_keep = beat_last ? packet_last_keep : 16'hffff;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 3'd0;
      packet_seq <= 2'd0;
      beat_needs_word <= 1'b1;
    end else if (beat_push) begin
      beat_needs_word <= needs_word_after;
      if (beat_last) begin
        beat_index <= 3'd0;
        packet_seq <= packet_eom ? 2'd0 : (packet_seq + 2'd1);
      end else begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packets_left <= 5'd0;
    end else if (beat_push) begin
      if (beat_last) begin
        packets_left <= (message_start ? message_packets : packets_left) - 5'd1;
      end else if (message_start) begin
        packets_left <= message_packets;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      if (beat_needs_word) begin
        prev_top <= message_data[127:96];
      end
      if (message_start) begin
        meta <= message_meta;
        last_index <= message_last_index;
        last_extra <= message_last_extra;
        last_keep <= message_last_keep;
      end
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
    .in_valid  (beat_push),
    .in_ready  (out_ready),
    .in_data   ({beat_last, beat_keep, beat_data}),
    .out_valid (out_valid),
    .out_ready (tr_out_tready),
    .out_data  (out_beat)
  );

  // no beat leaves on any edge while the reset is asserted
  assign tr_out_tvalid = out_valid && !port_rst;
  assign tr_out_tdata = out_beat[127:0];
  assign tr_out_tkeep = out_beat[143:128];
  assign tr_out_tlast = out_beat[144];

endmodule
