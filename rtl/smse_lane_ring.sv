// One hold ring: finished records in job order, their verdicts, and the stream out.
// A finished record is reported while no record of this ring is being sent or dropped, so a
// verdict is only taken once the previous record has left. A released record is read word by word
// into a two-word output buffer; a discarded one has its header read for the length, and its
// other words are dropped one a cycle. Each word that leaves or is dropped returns a credit.
module smse_lane_ring #(
  parameter bit UNWRAP = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // records finished by the MAC feeder, and their words
  input  logic         push,
  input  logic [3:0]   push_entry,
  input  logic [19:0]  push_meta,
  input  logic         push_tag_ok,
  input  logic         write,
  output logic [6:0]   write_pointer,

  // verdicts
  output logic         done_valid,
  output logic [4:0]   done_id,
  output logic         done_tag_ok,
  input  logic         done_ready,
  input  logic         done_release,

  // SRAM reads, data one cycle after the grant
  output logic         read_request,
  input  logic         read_grant,
  output logic [6:0]   read_pointer,
  input  logic [127:0] read_data,

  // records out
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [19:0]  out_meta,
  output logic [9:0]   out_length,
  output logic         credit
);

  localparam int DEPTH = 16;
  localparam int ENTRY_WIDTH = UNWRAP ? 25 : 24;

  logic [4:0]   fifo_write;
  logic [4:0]   fifo_read;
  logic [ENTRY_WIDTH-1:0] fifo [DEPTH];
  logic [ENTRY_WIDTH-1:0] head;
  logic [DEPTH-1:0] fifo_clk;

  logic         verdict;
  logic         active;
  logic         release_words;
  logic         header_wanted;
  logic         header_landing;
  logic         pending;
  logic         pending_last;
  logic [6:0]   words_left;
  logic         drop;
  logic         pop;
  logic         space;
  logic         landing;
  logic         landing_last;
  logic [5:0]   header_words;

  logic [1:0]   buffer_count;
  logic         buffer_head;
  logic         buffer_tail;
  logic [128:0] buffer [2];
  logic [1:0]   buffer_clk;
  logic         meta_clk;

  // finished records
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 5'd1;
      end
      if (verdict) begin
        fifo_read <= fifo_read + 5'd1;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fifo
    smse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst | (push & (fifo_write[3:0] == 4'(entry)))),
      .test_enable (test_enable),
      .gclk        (fifo_clk[entry])
    );

    logic [ENTRY_WIDTH-1:0] fields;

    always_ff @(posedge fifo_clk[entry]) begin
      if (UNWRAP) begin
        fields <= ENTRY_WIDTH'({push_tag_ok, push_entry, push_meta});
      end else begin
        fields <= ENTRY_WIDTH'({push_entry, push_meta});
      end
    end

    assign fifo[entry] = fields;
  end

  assign head = fifo[fifo_read[3:0]];
  assign done_valid = (fifo_write != fifo_read) & !active;
  assign done_id = {!UNWRAP, head[23:20]};
  assign done_tag_ok = UNWRAP ? head[ENTRY_WIDTH-1] : 1'b1;
  assign verdict = done_valid & done_ready;

  // Only an unwrap can be discarded.
  if (UNWRAP) begin : g_release
    always_ff @(posedge clk) begin
      if (rst) begin
        release_words <= 1'b0;
      end else if (verdict) begin
        release_words <= done_release;
      end
    end
  end else begin : g_no_release
    assign release_words = 1'b1;
  end

  // stream state
  assign header_words = 6'((11'(read_data[41:32]) + 11'd15) >> 4);
  assign header_landing = pending & header_wanted;
  assign landing = pending & release_words;
  assign pop = out_valid & out_ready;
  assign space = (2'(buffer_count) + 2'(pending) - 2'(pop)) < 2'd2;
  assign read_request = active & !(header_wanted & pending) & (words_left != 7'd0) & space &
                        (release_words | header_wanted);
  assign drop = active & !release_words & !header_wanted & (words_left != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      header_wanted <= 1'b0;
      words_left <= '0;
      pending <= 1'b0;
      pending_last <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      credit <= 1'b0;
    end else begin
      pending <= read_grant;
      pending_last <= read_grant & (words_left == 7'd1) & !header_wanted;
      credit <= pop | drop | (header_landing & !release_words);
      if (write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_grant | drop) begin
        read_pointer <= read_pointer + 7'd1;
      end

      // The word count is 1 until the header tells the rest of the record.
      if (verdict) begin
        active <= 1'b1;
        header_wanted <= 1'b1;
        words_left <= 7'd1;
      end else if (header_landing) begin
        header_wanted <= 1'b0;
        words_left <= 7'(header_words) + 7'(!UNWRAP);
        if (!release_words & (header_words == 6'd0)) begin
          active <= 1'b0;
        end
      end else begin
        if (read_grant | drop) begin
          words_left <= words_left - 7'd1;
        end
        if ((drop & (words_left == 7'd1)) | (pop & out_last)) begin
          active <= 1'b0;
        end
      end
    end
  end

  // The header is the last word only of an empty unwrap.
  assign landing_last = header_landing ? (UNWRAP & (header_words == 6'd0)) : pending_last;

  // output buffer: data and last
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(landing) - 2'(pop);
      if (landing) begin
        buffer_tail <= !buffer_tail;
      end
      if (pop) begin
        buffer_head <= !buffer_head;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    smse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst | (landing & (buffer_tail == 1'(entry)))),
      .test_enable (test_enable),
      .gclk        (buffer_clk[entry])
    );

    logic [128:0] beat;

    always_ff @(posedge buffer_clk[entry]) begin
      beat <= {landing_last, read_data};
    end

    assign buffer[entry] = beat;
  end

  assign out_valid = buffer_count != 2'd0;
  assign {out_last, out_data} = buffer[buffer_head];

  // record fields, taken at the verdict and from the header word
  smse_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (rst | verdict),
    .test_enable (test_enable),
    .gclk        (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    out_meta <= head[19:0];
  end

  // The length goes out with a wrap only; mg_out reads an unwrap's from its header word.
  if (UNWRAP) begin : g_no_length
    assign out_length = '0;
  end else begin : g_length
    logic header_clk;

    smse_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (rst | header_landing),
      .test_enable (test_enable),
      .gclk        (header_clk)
    );

    always_ff @(posedge header_clk) begin
      out_length <= read_data[41:32];
    end
  end

endmodule
