// Carry-save adder tree: reduces ROWS operands to a sum row and a carry row with full adders.
// The caller must keep the total of the operands below 2^WIDTH; then no carry out of the top
// bit is ever set and the two rows add up to the total exactly.
module smse_poly1305_csa #(
  parameter int WIDTH = 32,
  parameter int ROWS = 3
) (
  input  logic [WIDTH-1:0] operands [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] stage [LEVELS + 1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign stage[0][row] = operands[row];
  end

  // one full-adder row for every three operands, the rest pass to the next level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = stage[level][3 * group];
      assign second = stage[level][3 * group + 1];
      assign third = stage[level][3 * group + 2];
      assign majority = (first & second) | (first & third) | (second & third);
      assign stage[level + 1][2 * group] = first ^ second ^ third;
      assign stage[level + 1][2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign stage[level + 1][2 * GROUPS + rest] = stage[level][3 * GROUPS + rest];
    end
  end

  assign sum = stage[LEVELS][0];
  assign carry = stage[LEVELS][1];

endmodule
