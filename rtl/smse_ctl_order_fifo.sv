// Queue of lane numbers in release order
module smse_ctl_order_fifo
  import smse_pkg::*;
  import smse_ctl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 push,
  input  logic [LANE_BITS-1:0] push_lane,

  output logic                 pop_valid,
  input  logic                 pop_ready,
  output logic [LANE_BITS-1:0] pop_lane,

  output logic [2:0]           count
);

  logic [ORDER_DEPTH-1:0][LANE_BITS-1:0] slots;
  logic [1:0]                            read_pointer;
  logic [1:0]                            write_pointer;
  logic                                  pop;

  assign pop_valid = (count != 3'd0);
  assign pop = pop_valid && pop_ready;
  assign pop_lane = slots[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer] <= push_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

endmodule
