// Hold buffer port: the wrap ring in rows 0 to 127 and the unwrap ring in rows 128 to 255 of one
// SRAM. The MAC feeder's writes always win the port, and the two rings' reads alternate in the
// cycles left over.
module smse_lane_hold (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // MAC feeder
  input  logic         hold_write,
  input  logic         hold_wrap,
  input  logic [127:0] hold_data,
  input  logic         wrap_push,
  input  logic         unwrap_push,
  input  logic [3:0]   push_entry,
  input  logic [19:0]  push_meta,
  input  logic         push_tag_ok,

  // verdicts
  output logic         wrap_done_valid,
  output logic [4:0]   wrap_done_id,
  input  logic         wrap_done_ready,
  output logic         unwrap_done_valid,
  output logic [4:0]   unwrap_done_id,
  output logic         unwrap_done_tag_ok,
  input  logic         unwrap_done_ready,
  input  logic         unwrap_done_release,

  // wrapped records out
  output logic         wrap_out_valid,
  input  logic         wrap_out_ready,
  output logic [127:0] wrap_out_data,
  output logic         wrap_out_last,
  output logic [19:0]  wrap_out_meta,
  output logic [9:0]   wrap_out_length,
  output logic         wrap_credit,

  // unwrapped records out
  output logic         unwrap_out_valid,
  input  logic         unwrap_out_ready,
  output logic [127:0] unwrap_out_data,
  output logic         unwrap_out_last,
  output logic [19:0]  unwrap_out_meta,
  output logic         unwrap_credit,

  // SRAM port
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata
);

  logic       wrap_request;
  logic       unwrap_request;
  logic       wrap_grant;
  logic       unwrap_grant;
  logic       prefer_unwrap;
  logic [6:0] wrap_write_pointer;
  logic [6:0] unwrap_write_pointer;
  logic [6:0] wrap_read_pointer;
  logic [6:0] unwrap_read_pointer;

  // port arbitration
  assign unwrap_grant = !hold_write & unwrap_request & (!wrap_request | prefer_unwrap);
  assign wrap_grant = !hold_write & wrap_request & !unwrap_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_unwrap <= 1'b0;
    end else if (wrap_grant) begin
      prefer_unwrap <= 1'b1;
    end else if (unwrap_grant) begin
      prefer_unwrap <= 1'b0;
    end
  end

  assign ram_ce = hold_write | wrap_grant | unwrap_grant;
  assign ram_we = hold_write;
  assign ram_wdata = hold_data;

  always_comb begin
    if (hold_write) begin
      ram_addr = hold_wrap ? {1'b0, wrap_write_pointer} : {1'b1, unwrap_write_pointer};
    end else if (unwrap_grant) begin
      ram_addr = {1'b1, unwrap_read_pointer};
    end else begin
      ram_addr = {1'b0, wrap_read_pointer};
    end
  end

  // rings
  smse_lane_ring #(
    .UNWRAP (1'b0)
  ) u_wrap_ring (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .push          (wrap_push),
    .push_entry    (push_entry),
    .push_meta     (push_meta),
    .push_tag_ok   (push_tag_ok),
    .write         (hold_write & hold_wrap),
    .write_pointer (wrap_write_pointer),
    .done_valid    (wrap_done_valid),
    .done_id       (wrap_done_id),
    .done_tag_ok   (),
    .done_ready    (wrap_done_ready),
    .done_release  (1'b1),
    .read_request  (wrap_request),
    .read_grant    (wrap_grant),
    .read_pointer  (wrap_read_pointer),
    .read_data     (ram_rdata),
    .out_valid     (wrap_out_valid),
    .out_ready     (wrap_out_ready),
    .out_data      (wrap_out_data),
    .out_last      (wrap_out_last),
    .out_meta      (wrap_out_meta),
    .out_length    (wrap_out_length),
    .credit        (wrap_credit)
  );

  smse_lane_ring #(
    .UNWRAP (1'b1)
  ) u_unwrap_ring (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .push          (unwrap_push),
    .push_entry    (push_entry),
    .push_meta     (push_meta),
    .push_tag_ok   (push_tag_ok),
    .write         (hold_write & !hold_wrap),
    .write_pointer (unwrap_write_pointer),
    .done_valid    (unwrap_done_valid),
    .done_id       (unwrap_done_id),
    .done_tag_ok   (unwrap_done_tag_ok),
    .done_ready    (unwrap_done_ready),
    .done_release  (unwrap_done_release),
    .read_request  (unwrap_request),
    .read_grant    (unwrap_grant),
    .read_pointer  (unwrap_read_pointer),
    .read_data     (ram_rdata),
    .out_valid     (unwrap_out_valid),
    .out_ready     (unwrap_out_ready),
    .out_data      (unwrap_out_data),
    .out_last      (unwrap_out_last),
    .out_meta      (unwrap_out_meta),
    .out_length    (),
    .credit        (unwrap_credit)
  );

endmodule
