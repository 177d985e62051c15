// Global registers: interrupt flags and mask, timeout, counters, identity
module smse_config_regs
  import smse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // access by index
  input  logic [7:0]  index,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        known,
  output logic        writable,

  // flag sources
  input  logic        event_framing,
  input  logic        event_header,
  input  logic        event_session,
  input  logic        event_tag,
  input  logic        event_timeout,
  input  logic        event_length,
  input  logic        event_descriptor,
  input  logic        event_refused,

  // counter sources
  input  logic        count_wrapped,
  input  logic        count_unwrapped,
  input  logic        count_replay_reject,
  input  logic        count_dropped,

  output logic [15:0] timeout_cycles,
  output logic        mg_irq
);

  localparam logic [63:0] IDENTITY = {48'h534D_5345_0001, 8'h00, 8'(LANES)};

  logic [7:0]  flags;
  logic [7:0]  flag_set;
  logic [7:0]  flag_clear;
  logic [7:0]  mask;
  logic [31:0] records_wrapped;
  logic [31:0] records_unwrapped;
  logic [31:0] tag_failures;
  logic [31:0] replay_rejects;
  logic [31:0] dropped_messages;

  assign flag_set = {event_refused, event_descriptor, event_length, event_timeout,
                     event_tag, event_session, event_header, event_framing};
  assign flag_clear = (write && (index == 8'd0)) ? write_data[7:0] : 8'd0;

  // a flag raised in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= 8'd0;
      mask <= 8'd0;
      timeout_cycles <= 16'd4096;
      mg_irq <= 1'b0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
      if (write && (index == 8'd1)) begin
        mask <= write_data[7:0];
      end
      if (write && (index == 8'd2)) begin
        timeout_cycles <= write_data[15:0];
      end
      mg_irq <= |(flags & mask);
    end
  end

  // counters wrap
  always_ff @(posedge clk) begin
    if (rst) begin
      records_wrapped <= 32'd0;
      records_unwrapped <= 32'd0;
      tag_failures <= 32'd0;
      replay_rejects <= 32'd0;
      dropped_messages <= 32'd0;
    end else begin
      if (count_wrapped) begin
        records_wrapped <= records_wrapped + 32'd1;
      end
      if (count_unwrapped) begin
        records_unwrapped <= records_unwrapped + 32'd1;
      end
      if (event_tag) begin
        tag_failures <= tag_failures + 32'd1;
      end
      if (count_replay_reject) begin
        replay_rejects <= replay_rejects + 32'd1;
      end
      if (count_dropped) begin
        dropped_messages <= dropped_messages + 32'd1;
      end
    end
  end

  // read
  always_comb begin
    read_data = 64'd0;
    case (index)
      8'd0: read_data = {56'd0, flags};
      8'd1: read_data = {56'd0, mask};
      8'd2: read_data = {48'd0, timeout_cycles};
      8'd3: read_data = {32'd0, records_wrapped};
      8'd4: read_data = {32'd0, records_unwrapped};
      8'd5: read_data = {32'd0, tag_failures};
      8'd6: read_data = {32'd0, replay_rejects};
      8'd7: read_data = {32'd0, dropped_messages};
      8'd8: read_data = IDENTITY;
      default: read_data = 64'd0;
    endcase
  end

  assign known = (index <= 8'd8);
  assign writable = (index <= 8'd2);

endmodule
