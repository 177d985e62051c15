// ChaCha20 quarter-round unit, one half of the quarter round a cycle
module smse_chacha_quarter (
  input  logic        second_half,
  input  logic [31:0] a_in,
  input  logic [31:0] b_in,
  input  logic [31:0] c_in,
  input  logic [31:0] d_in,
  output logic [31:0] a_out,
  output logic [31:0] b_out,
  output logic [31:0] c_out,
  output logic [31:0] d_out
);

  logic [31:0] d_mixed;
  logic [31:0] b_mixed;

  // a += b; d ^= a; d <<<= 16 or 8
  assign a_out = a_in + b_in;
  assign d_mixed = d_in ^ a_out;
  assign d_out = second_half ? {d_mixed[23:0], d_mixed[31:24]} : {d_mixed[15:0], d_mixed[31:16]};

  // c += d; b ^= c; b <<<= 12 or 7
  assign c_out = c_in + d_out;
  assign b_mixed = b_in ^ c_out;
  assign b_out = second_half ? {b_mixed[24:0], b_mixed[31:25]} : {b_mixed[19:0], b_mixed[31:20]};

endmodule
