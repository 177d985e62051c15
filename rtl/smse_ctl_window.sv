// Replay window decision and update for one committed record
module smse_ctl_window (
  input  logic [63:0] highest,
  input  logic [63:0] bitmap,
  input  logic [63:0] sequence_number,
  input  logic [5:0]  shift,
  input  logic [5:0]  offset,
  output logic        accept,
  output logic [63:0] highest_next,
  output logic [63:0] bitmap_next
);

  logic [64:0] distance;
  logic        above;
  logic        near_below;
  logic        near_above;
  logic        seen;
  logic [63:0] shifted;
  logic [63:0] marked;

  // distance = H - s, with the borrow telling s > H
  assign distance = {1'b0, highest} - {1'b0, sequence_number};
  assign above = distance[64];
  assign near_below = !above && (distance[63:6] == 58'd0);
  assign near_above = above && (&distance[63:6]) && (distance[5:0] != 6'd0);

  // shift = (s - H) mod 64 and offset = (H - s) mod 64 come registered
  assign seen = bitmap[offset];
  assign shifted = (bitmap << shift) | 64'd1;
  assign marked = bitmap | (64'd1 << offset);

  assign accept = above || (near_below && !seen);
  assign highest_next = above ? sequence_number : highest;

  always_comb begin
    if (!above) begin
      bitmap_next = marked;
    end else if (near_above) begin
      bitmap_next = shifted;
    end else begin
      bitmap_next = 64'd1;
    end
  end

endmodule
