// Pass-through buses, two clk_dp register stages each way
module smse_passthru
  import smse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [DP_WIDTH-1:0] n2s_in,
  output logic [DP_WIDTH-1:0] n2s_out,
  input  logic [DP_WIDTH-1:0] s2n_in,
  output logic [DP_WIDTH-1:0] s2n_out
);

  // stage 1 sits by the entry edge, stage 2 by the exit edge
  logic [DP_WIDTH-1:0] n2s_stage1;
  logic [DP_WIDTH-1:0] n2s_stage2;
  logic [DP_WIDTH-1:0] s2n_stage1;
  logic [DP_WIDTH-1:0] s2n_stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      n2s_stage1 <= '0;
      n2s_stage2 <= '0;
      s2n_stage1 <= '0;
      s2n_stage2 <= '0;
    end else begin
      n2s_stage1 <= n2s_in;
      n2s_stage2 <= n2s_stage1;
      s2n_stage1 <= s2n_in;
      s2n_stage2 <= s2n_stage1;
    end
  end

  assign n2s_out = n2s_stage2;
  assign s2n_out = s2n_stage2;

endmodule
