// Reset synchronizer: asserts at once, releases on the second clock edge
module smse_reset_sync #(
  parameter bit HELD = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic hold,
  output logic rst_pin,
  output logic rst_out
);

  logic [1:0] stages;
  logic       hold_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // The test controller's hold is registered here, next to the gates that the
  // reset drives. It is already high in test mode, so the reset is in force
  // from the moment test_mode falls.
  if (HELD) begin : u_hold
    always_ff @(posedge clk) begin
      hold_q <= hold;
    end
  end else begin : u_no_hold
    assign hold_q = 1'b0;
  end

  assign rst_pin = !stages[1];

  // scan drives the reset straight from the pin
  assign rst_out = test_mode ? !rst_in_n : (!stages[1] || hold_q);

endmodule
