// Secure test entry and exit.
// test_mode is synchronized into clk_core, and while the synchronized level is
// high every register that holds key material is held clear by one flop per
// unit. The internal scan enable opens only after that clear has been in force
// for a full cycle. Once test mode has been seen, the core is held in reset
// until rst_core_n is asserted with test_mode low, so no state shifted in can
// run under a key that stays in the key macros.
module smse_test_ctrl #(
  parameter int CLEARS = 4
) (
  input  logic              clk,
  input  logic              rst_pin,
  input  logic              test_mode,
  input  logic              scan_en,
  output logic [CLEARS-1:0] key_clear,
  output logic              core_hold,
  output logic              scan_enable_core
);

  logic test_sync;
  logic clear_in_force;
  logic scan_open;

  smse_sync u_test_sync (
    .clk      (clk),
    .async_in (test_mode),
    .sync_out (test_sync)
  );

  // key clear, held for as long as test mode lasts
  always_ff @(posedge clk) begin
    key_clear <= {CLEARS{test_sync}};
    clear_in_force <= test_sync;
    scan_open <= clear_in_force;
  end

  assign scan_enable_core = scan_en && scan_open;

  // The hold is set by test mode and cleared only by a core reset that is
  // asserted once the synchronized test_mode is low. It takes no reset of its
  // own: during power-up the reset pin clears it before the synchronizers
  // release.
  always_ff @(posedge clk) begin
    if (test_sync) begin
      core_hold <= 1'b1;
    end else if (rst_pin) begin
      core_hold <= 1'b0;
    end
  end

endmodule
