// Secure test entry: key clear when test_mode rises, scan enable after it
module smse_test_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic scan_en,
  output logic key_clear,
  output logic scan_enable_core
);

  logic test_seen;

  // key_clear acts on the first edge with test_mode high, and the scan
  // enable opens only from the edge after, so no shift sees key material
  always_ff @(posedge clk) begin
    if (rst) begin
      test_seen <= 1'b0;
    end else begin
      test_seen <= test_mode;
    end
  end

  assign key_clear = test_mode && !test_seen;
  assign scan_enable_core = scan_en && test_seen;

endmodule
