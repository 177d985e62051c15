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
    logic [WIDTH-1:0] output_data;

    assign head_take = head_valid & (!output_valid | out_ready);

    always_ff @(posedge clk) begin
      if (rst) begin
        output_valid <= 1'b0;
      end else if (!output_valid | out_ready) begin
        output_valid <= head_valid;
      end
    end

    // The port register is cleared too, so an output beat reads 0, not
    // unknown, until the first one is loaded.
    always_ff @(posedge clk) begin
      if (rst) begin
        output_data <= '0;
      end else if (head_take) begin
        output_data <= head_data;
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
