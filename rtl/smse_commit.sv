// Commit order: verdicts for the lanes' finished records
//
// In each read cycle we look at every lane's oldest finished wrap and unwrap
// and keep those whose in-flight entry has no older entry of its session. A
// wrap is released in the next cycle and its lane queued for the packetizer.
// An unwrap becomes the commit candidate, runs through the context pipeline,
// and gets its verdict when the window has decided; its lane is queued for
// the management output if it is released.
module smse_commit
  import smse_pkg::*;
  import smse_ctl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       write_cycle,

  // lanes
  input  logic [LANES-1:0]           wrap_done_valid,
  input  logic [LANES-1:0][4:0]      wrap_done_id,
  output logic [LANES-1:0]           wrap_done_ready,
  input  logic [LANES-1:0]           unwrap_done_valid,
  input  logic [LANES-1:0][4:0]      unwrap_done_id,
  input  logic [LANES-1:0]           unwrap_done_tag_ok,
  output logic [LANES-1:0]           unwrap_done_ready,
  output logic [LANES-1:0]           unwrap_done_release,

  // in-flight tables
  input  logic [15:0]                rx_ready,
  input  logic [15:0]                rx_aborted,
  input  logic [15:0][7:0]           rx_session,
  input  logic [15:0]                tx_ready,
  output logic                       tx_release_valid,
  output logic [3:0]                 tx_release_entry,

  // commit candidate
  output logic                       commit_valid,
  output logic [LANE_BITS-1:0]       commit_lane,
  output logic [3:0]                 commit_entry,
  output logic [7:0]                 commit_session,
  output logic                       commit_discard,
  output logic                       commit_tag_failure,
  input  logic                       commit_grant,

  // verdict from the pipeline
  input  logic                       verdict_valid,
  input  logic [LANE_BITS-1:0]       verdict_lane,
  input  logic                       verdict_release,

  // release order
  output logic                       wrap_order_valid,
  input  logic                       wrap_order_ready,
  output logic [LANE_BITS-1:0]       wrap_order_lane,
  output logic                       unwrap_order_valid,
  input  logic                       unwrap_order_ready,
  output logic [LANE_BITS-1:0]       unwrap_order_lane,

  output logic                       wrap_released
);

  logic [LANES-1:0]      pending;
  logic [LANES-1:0]      unwrap_eligible;
  logic [LANES-1:0]      wrap_eligible;
  logic [LANES-1:0]      unwrap_first;
  logic [LANE_BITS-1:0]  unwrap_pick;
  logic [LANE_BITS-1:0]  wrap_pick;
  logic [LANES-1:0][7:0] head_session;
  logic [LANES-1:0]      head_discard;
  logic [LANES-1:0]      head_tag_failure;
  logic [7:0]            pick_session;
  logic [3:0]            pick_entry;
  logic                  pick_discard;
  logic                  pick_tag_failure;
  logic [2:0]           reserved;
  logic [2:0]           wrap_count;
  logic                 unwrap_pop;
  logic                 reserve_drop;
  logic [LANES-1:0]     wrap_release;
  logic [LANE_BITS-1:0] wrap_release_lane;

  // oldest finished records whose session has nothing older in flight
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      unwrap_eligible[i] = unwrap_done_valid[i] && !pending[i] && rx_ready[unwrap_done_id[i][3:0]];
      wrap_eligible[i] = wrap_done_valid[i] && tx_ready[wrap_done_id[i][3:0]];
    end
  end

  // each head's entry is looked up beside the choice, which then only selects
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_session[i] = rx_session[unwrap_done_id[i][3:0]];
      head_discard[i] = rx_aborted[unwrap_done_id[i][3:0]] || !unwrap_done_tag_ok[i];
      head_tag_failure[i] = !rx_aborted[unwrap_done_id[i][3:0]] && !unwrap_done_tag_ok[i];
    end
  end

  // lowest eligible lane
  always_comb begin
    unwrap_first = '0;
    unwrap_pick = '0;
    wrap_pick = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (unwrap_eligible[i]) begin
        unwrap_first = '0;
        unwrap_first[i] = 1'b1;
        unwrap_pick = LANE_BITS'(i);
      end
      if (wrap_eligible[i]) begin
        wrap_pick = LANE_BITS'(i);
      end
    end
  end

  always_comb begin
    pick_session = 8'd0;
    pick_entry = 4'd0;
    pick_discard = 1'b0;
    pick_tag_failure = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      pick_session = pick_session | (head_session[i] & {8{unwrap_first[i]}});
      pick_entry = pick_entry | (unwrap_done_id[i][3:0] & {4{unwrap_first[i]}});
      pick_discard = pick_discard | (head_discard[i] && unwrap_first[i]);
      pick_tag_failure = pick_tag_failure | (head_tag_failure[i] && unwrap_first[i]);
    end
  end

  // commit candidate, offered in the write cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
    end else if (!write_cycle) begin
      commit_valid <= (|unwrap_eligible) && (reserved < 3'(ORDER_DEPTH));
    end
  end

  // candidate fields, used only with commit_valid
  always_ff @(posedge clk) begin
    if (!write_cycle) begin
      commit_lane <= unwrap_pick;
      commit_entry <= pick_entry;
      commit_session <= pick_session;
      commit_discard <= pick_discard;
      commit_tag_failure <= pick_tag_failure;
    end
  end

  // a lane waits from its commit grant to its verdict
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (commit_grant && (commit_lane == LANE_BITS'(i))) begin
          pending[i] <= 1'b1;
        end else if (verdict_valid && (verdict_lane == LANE_BITS'(i))) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    unwrap_done_ready = '0;
    unwrap_done_ready[verdict_lane] = verdict_valid;
  end

  assign unwrap_done_release = {LANES{verdict_release}};

  // order queue places held from the grant, so a release always finds room
  assign unwrap_pop = unwrap_order_valid && unwrap_order_ready;
  assign reserve_drop = verdict_valid && !verdict_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + {2'd0, commit_grant} - {2'd0, reserve_drop} - {2'd0, unwrap_pop};
    end
  end

  smse_ctl_order_fifo u_unwrap_order (
    .clk       (clk),
    .rst       (rst),
    .push      (verdict_valid && verdict_release),
    .push_lane (verdict_lane),
    .pop_valid (unwrap_order_valid),
    .pop_ready (unwrap_order_ready),
    .pop_lane  (unwrap_order_lane),
    .count     ()
  );

  // wrap release, chosen in a read cycle and done in the write cycle after
  always_ff @(posedge clk) begin
    if (rst) begin
      wrap_release <= '0;
    end else if (write_cycle) begin
      wrap_release <= '0;
    end else begin
      wrap_release <= '0;
      wrap_release[wrap_pick] <= (|wrap_eligible) && (wrap_count < 3'(ORDER_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!write_cycle) begin
      wrap_release_lane <= wrap_pick;
      tx_release_entry <= wrap_done_id[wrap_pick][3:0];
    end
  end

  assign wrap_done_ready = wrap_release;
  assign tx_release_valid = |wrap_release;
  assign wrap_released = |wrap_release;

  smse_ctl_order_fifo u_wrap_order (
    .clk       (clk),
    .rst       (rst),
    .push      (|wrap_release),
    .push_lane (wrap_release_lane),
    .pop_valid (wrap_order_valid),
    .pop_ready (wrap_order_ready),
    .pop_lane  (wrap_order_lane),
    .count     (wrap_count)
  );

endmodule
