// Reassembly ring: input words through a two-word skid buffer into the SRAM, read back in order.
// The lane's reads win the single port unless the skid buffer is full, so a record's words never
// wait behind a long input burst, and the input side loses at most a cycle of ready per read.
// A wrap's words arrive before its job: its header word is held until a patch word overwrites it
// in place, or a drop word takes the write pointer back to it. The job follows its patch word, so
// the header is always patched before the lane reads it.
module smse_lane_input
  import smse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // input words
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_kind,
  output logic         in_credit,

  // lane reads, data one cycle after the grant
  input  logic         read_request,
  output logic         read_grant,

  // SRAM port
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata
);

  logic         push;
  logic         write;
  logic [1:0]   skid_count;
  logic         skid_head;
  logic         skid_tail;
  logic [129:0] skid [2];
  logic [1:0]   skid_clk;
  logic [1:0]   head_kind;

  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic [8:0]   held_pointer;
  logic         stored;

  // arbitration
  assign stored = write_pointer != read_pointer;
  assign read_grant = read_request & stored & (skid_count != 2'd2);
  assign write = (skid_count != 2'd0) & !read_grant;
  assign head_kind = skid[skid_head][129:128];

  assign ram_ce = read_grant | (write & (head_kind != WORD_DROP));
  assign ram_we = write;
  assign ram_wdata = skid[skid_head][127:0];

  always_comb begin
    if (!write) begin
      ram_addr = read_pointer[7:0];
    end else if (head_kind == WORD_PATCH) begin
      ram_addr = held_pointer[7:0];
    end else begin
      ram_addr = write_pointer[7:0];
    end
  end

  // skid buffer
  assign in_ready = skid_count != 2'd2;
  assign push = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(push) - 2'(write);
      if (push) begin
        skid_tail <= !skid_tail;
      end
      if (write) begin
        skid_head <= !skid_head;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    smse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst | (push & (skid_tail == 1'(entry)))),
      .test_enable (test_enable),
      .gclk        (skid_clk[entry])
    );

    logic [129:0] word;

    always_ff @(posedge skid_clk[entry]) begin
      word <= {in_kind, in_data};
    end

    assign skid[entry] = word;
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      in_credit <= 1'b0;
    end else begin
      if (write) begin
        if (head_kind == WORD_DROP) begin
          write_pointer <= held_pointer;
        end else if (head_kind != WORD_PATCH) begin
          write_pointer <= write_pointer + 9'd1;
        end
      end
      if (read_grant) begin
        read_pointer <= read_pointer + 9'd1;
      end
      in_credit <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (write && (head_kind == WORD_HELD)) begin
      held_pointer <= write_pointer;
    end
  end

endmodule
