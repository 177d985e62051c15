// MAC feeder: runs the oldest record through the Poly1305 unit and into its hold ring.
// Block 0 of the record's key stream becomes the one-time key, then the header word is MACed as
// the additional data and each payload word is XORed with its key stream word, one word a Poly1305
// block, followed by the length block and the tag. A wrap writes header, ciphertext and tag into
// the wrap ring; an unwrap writes header and plaintext and compares the tag word it reads last.
module smse_lane_mac (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // oldest record
  input  logic         record_valid,
  input  logic         record_encrypt,
  input  logic [3:0]   record_entry,
  input  logic [9:0]   record_length,
  input  logic [19:0]  record_meta,
  output logic         record_done,

  // key stream
  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [511:0] ks_data,

  // Poly1305
  output logic         key_valid,
  input  logic         key_ready,
  output logic [255:0] key,
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [127:0] blk_data,
  output logic         fin_valid,
  input  logic         fin_ready,
  input  logic         tag_valid,
  output logic         tag_ready,
  input  logic [127:0] tag,

  // reassembly ring reads
  output logic         read_request,
  input  logic         read_grant,
  input  logic [127:0] read_data,

  // hold ring writes
  output logic         hold_write,
  output logic         hold_wrap,
  output logic [127:0] hold_data,

  // finished records
  output logic         wrap_push,
  output logic         unwrap_push,
  output logic [3:0]   push_entry,
  output logic [19:0]  push_meta,
  output logic         push_tag_ok
);

  typedef enum logic [2:0] {
    KEY,
    STREAM,
    LENGTH,
    FINISH,
    TAG
  } phase_t;

  phase_t phase;

  logic [5:0]   words;
  logic [5:0]   item;
  logic [5:0]   reads_left;
  logic         pending;
  logic         full;
  logic         ks_take;
  logic         ks_usable;
  logic [127:0] word;
  logic         word_clk;

  logic         payload;
  logic         last_item;
  logic [1:0]   ks_index;
  logic [127:0] ks_word;
  logic [127:0] mask;
  logic [127:0] masked;
  logic [127:0] crossed;
  logic         emit_ready;
  logic         emit;
  logic         key_offer;
  logic         tag_match;
  logic         finish;

  assign words = 6'((11'(record_length) + 11'd15) >> 4);
  assign ks_usable = ks_valid & !ks_take;

  // current item: 0 is the header word, 1 to words the payload words
  assign payload = item != 6'd0;
  assign last_item = item == words;
  assign ks_index = 2'(item - 6'd1);
  assign ks_word = ks_data[128 * ks_index +: 128];

  // bytes past the length are zero in the last payload word
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      mask[8 * index +: 8] = {8{!payload | !last_item | (record_length[3:0] == 4'd0) |
                                (4'(index) < record_length[3:0])}};
    end
  end

  assign masked = word & mask;
  assign crossed = (word ^ ks_word) & mask;

  // Poly1305 handshakes
  assign key_offer = (phase == KEY) & record_valid & ks_usable;
  assign key_valid = key_offer;
  assign key = ks_data[255:0];

  assign emit_ready = full & (!payload | ks_usable);
  assign blk_valid = ((phase == STREAM) & emit_ready) | (phase == LENGTH);
  assign emit = (phase == STREAM) & emit_ready & blk_ready;

  always_comb begin
    if (phase == LENGTH) begin
      blk_data = {54'd0, record_length, 64'd16};
    end else if (payload & record_encrypt) begin
      blk_data = crossed;
    end else begin
      blk_data = masked;
    end
  end

  assign fin_valid = phase == FINISH;

  // The tag word of an unwrap is registered before the compare, to keep the SRAM read short.
  assign tag_match = word == tag;
  assign finish = (phase == TAG) & tag_valid & (record_encrypt | full);
  assign tag_ready = finish;

  // reassembly reads, one ahead of the Poly1305 unit
  always_comb begin
    if (phase == STREAM) begin
      read_request = (reads_left != 6'd0) & !pending & (!full | emit);
    end else if (phase == TAG) begin
      read_request = !record_encrypt & tag_valid & !pending & !full;
    end else begin
      read_request = 1'b0;
    end
  end

  // hold ring writes
  assign hold_write = emit | (finish & record_encrypt);
  assign hold_wrap = record_encrypt;

  always_comb begin
    if (phase == TAG) begin
      hold_data = tag;
    end else if (payload) begin
      hold_data = crossed;
    end else begin
      hold_data = word;
    end
  end

  // finished records
  assign record_done = finish;
  assign wrap_push = finish & record_encrypt;
  assign unwrap_push = finish & !record_encrypt;
  assign push_entry = record_entry;
  assign push_meta = record_meta;
  assign push_tag_ok = tag_match;

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= KEY;
      item <= '0;
      reads_left <= '0;
    end else begin
      case (phase)
        KEY: begin
          if (key_offer & key_ready) begin
            phase <= STREAM;
            item <= '0;
            reads_left <= words + 6'd1;
          end
        end
        STREAM: begin
          if (read_grant) begin
            reads_left <= reads_left - 6'd1;
          end
          if (emit) begin
            item <= item + 6'd1;
            if (last_item) begin
              phase <= LENGTH;
            end
          end
        end
        LENGTH: begin
          if (blk_ready) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          if (fin_ready) begin
            phase <= TAG;
          end
        end
        default: begin
          if (finish) begin
            phase <= KEY;
          end
        end
      endcase
    end
  end

  // A key stream block is given back once its last word is out, and block 0 once it is the key.
  always_ff @(posedge clk) begin
    if (rst) begin
      ks_take <= 1'b0;
      pending <= 1'b0;
      full <= 1'b0;
    end else begin
      ks_take <= (key_offer & key_ready) | (emit & payload & ((ks_index == 2'd3) | last_item));
      pending <= read_grant;
      full <= (full & !emit & !finish) | pending;
    end
  end

  assign ks_ready = ks_take;

  // word register
  smse_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst | pending),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_data;
  end

endmodule
