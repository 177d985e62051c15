// Stream register slice: two entries, ready and data both from flops
module smse_rx_slice #(
  parameter int WIDTH = 145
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

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             take_in;
  logic             main_free;
  logic             skid_next;

  assign take_in = in_valid && ready_q;
  assign main_free = !main_valid || out_ready;
  assign skid_next = main_free ? 1'b0 : (skid_valid || take_in);

  // main entry, refilled from the skid entry first
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || take_in;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_data <= skid_data;
      end else if (take_in) begin
        main_data <= in_data;
      end
    end
  end

  // skid entry catches the beat taken while main stalls
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      ready_q <= !skid_next && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && !skid_valid && take_in) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
