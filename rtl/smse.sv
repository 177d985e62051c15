// Secured-message session engine, top level
module smse
  import smse_pkg::*;
(
  // clocks and resets
  input  logic                   clk_core,
  input  logic                   clk_dp,
  input  logic                   rst_core_n,
  input  logic                   rst_dp_n,

  // transport, ciphertext in
  input  logic [127:0]           tr_in_tdata,
  input  logic [15:0]            tr_in_tkeep,
  input  logic                   tr_in_tlast,
  input  logic                   tr_in_tvalid,
  output logic                   tr_in_tready,

  // transport, ciphertext out
  output logic [127:0]           tr_out_tdata,
  output logic [15:0]            tr_out_tkeep,
  output logic                   tr_out_tlast,
  output logic                   tr_out_tvalid,
  input  logic                   tr_out_tready,

  // management, plaintext and configuration in
  input  logic [127:0]           mg_in_tdata,
  input  logic [15:0]            mg_in_tkeep,
  input  logic                   mg_in_tlast,
  input  logic                   mg_in_tvalid,
  output logic                   mg_in_tready,

  // management, plaintext and responses out
  output logic [127:0]           mg_out_tdata,
  output logic [15:0]            mg_out_tkeep,
  output logic                   mg_out_tlast,
  output logic                   mg_out_tvalid,
  input  logic                   mg_out_tready,
  output logic                   mg_irq,

  // pass-through, clk_dp
  input  logic [DP_WIDTH-1:0]    dp_n2s_in,
  output logic [DP_WIDTH-1:0]    dp_n2s_out,
  input  logic [DP_WIDTH-1:0]    dp_s2n_in,
  output logic [DP_WIDTH-1:0]    dp_s2n_out,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
