// Stream register slice: a two-entry FIFO with its ready from a flop.
// The entry under the write pointer is loaded every cycle from a registered
// enable, so in_valid only sets a valid bit and moves the pointer, and
// out_ready only moves the read pointer. With OUTPUT_REGISTER the head is
// moved into one more register, so out_data comes straight from a flop for a
// port, and out_ready then also enables that register.
module smse_rx_slice #(
  parameter int WIDTH = 145,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       entry_valid;
  logic [1:0]       entry_load;
  logic [WIDTH-1:0] entry_data [2];
  logic             write_pointer;
  logic             read_pointer;
  logic             ready_q;

  logic             take_in;
  logic             head_valid;
  logic             head_take;
  logic [WIDTH-1:0] head_data;
  logic [1:0]       valid_next;
  logic             write_next;

  assign take_in = in_valid & ready_q;
  assign head_valid = entry_valid[read_pointer];
  assign head_data = entry_data[read_pointer];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      valid_next[i] = (entry_valid[i] & !(head_take & (read_pointer == 1'(i)))) | (take_in & (write_pointer == 1'(i)));
    end
  end

  assign write_next = write_pointer ^ take_in;

  // pointers, valid bits and the registered ready and load enables
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_load <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      write_pointer <= write_next;
      read_pointer <= read_pointer ^ head_take;
      ready_q <= !hold & !(&valid_next);
      entry_load <= (!hold & !(&valid_next)) ? (write_next ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  // The free entry takes in_data whether or not a beat comes; only a taken beat sets its valid bit.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_load[i]) begin
        entry_data[i] <= in_data;
      end
    end
  end

  assign in_ready = ready_q;

  if (OUTPUT_REGISTER) begin : g_output
    logic             output_valid;
    logic             output_full;
    logic [WIDTH-1:0] output_data;

    assign head_take = head_valid & (!output_valid | out_ready);

    // output_full is a copy of output_valid for the data enable alone, so the
    // ready input reaches the pointers without the enable's fan-out of WIDTH
    always_ff @(posedge clk) begin
      if (rst) begin
        output_valid <= 1'b0;
        output_full <= 1'b0;
      end else if (!output_valid | out_ready) begin
        output_valid <= head_valid;
        output_full <= head_valid;
      end
    end

    // The register loads whenever it is free, and 0 when no beat waits, so the
    // port never shows an unknown beat.
    always_ff @(posedge clk) begin
      if (!output_full | out_ready) begin
        output_data <= head_data & {WIDTH{head_valid}};
      end
    end

    assign out_valid = output_valid;
    assign out_data = output_data;
  end else begin : g_direct
    assign head_take = head_valid & out_ready;
    assign out_valid = head_valid;
    assign out_data = head_data;
  end

endmodule
