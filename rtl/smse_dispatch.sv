// Lane choice, buffer space reservation and word steering.
// A record request from the receive side or the wrap side is taken into a
// register, then given to the least-loaded lane that is ready for a job, has
// room for it in its reassembly ring and in the hold ring of its direction,
// and has no record still arriving. The reservation is returned one word at a
// time by the lanes' credits. Each source's words then go to its granted lane.
// A receive record's job goes to the lane at the grant. A wrap's job goes with
// its patch word, after its words, and a drop word instead gives its
// reservation back. A request that no lane's hold ring can take gives way to
// the other source.
module smse_dispatch
  import smse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // receive side, unwrap jobs
  input  logic                     rx_job_valid,
  output logic                     rx_job_ready,
  input  logic [4:0]               rx_job_id,
  input  logic [7:0]               rx_job_session,
  input  logic                     rx_job_gen,
  input  logic [63:0]              rx_job_seq,
  input  logic [9:0]               rx_job_length,
  input  logic [19:0]              rx_job_meta,
  input  logic                     rx_word_valid,
  output logic                     rx_word_ready,
  input  logic [127:0]             rx_word_data,

  // wrap side, encrypt jobs
  input  logic                     mg_job_valid,
  output logic                     mg_job_ready,
  input  logic [4:0]               mg_job_id,
  input  logic [7:0]               mg_job_session,
  input  logic                     mg_job_gen,
  input  logic [63:0]              mg_job_seq,
  input  logic [9:0]               mg_job_length,
  input  logic [19:0]              mg_job_meta,
  input  logic                     mg_word_valid,
  output logic                     mg_word_ready,
  input  logic [127:0]             mg_word_data,
  input  logic [1:0]               mg_word_kind,

  // lanes
  output logic [LANES-1:0]         job_valid,
  input  logic [LANES-1:0]         job_ready,
  output logic                     job_encrypt,
  output logic [4:0]               job_id,
  output logic [7:0]               job_session,
  output logic                     job_gen,
  output logic [63:0]              job_seq,
  output logic [9:0]               job_length,
  output logic [19:0]              job_meta,
  output logic [LANES-1:0]         in_valid,
  input  logic [LANES-1:0]         in_ready,
  output logic [LANES-1:0][127:0]  in_data,
  output logic [LANES-1:0][1:0]    in_kind,
  input  logic [LANES-1:0]         in_credit,
  input  logic [LANES-1:0]         wrap_credit,
  input  logic [LANES-1:0]         unwrap_credit
);

  localparam logic [8:0] INPUT_WORDS = 9'd256;
  localparam logic [7:0] RING_WORDS = 8'd128;

  // request register: source and space of the record to place
  logic       request_valid;
  logic       request_from_mg;
  logic [6:0] need_input;
  logic [6:0] need_ring;
  logic       last_from_mg;

  // source state: granted lane and words still to come
  logic                 rx_active;
  logic [LANE_BITS-1:0] rx_lane;
  logic [6:0]           rx_remaining;
  logic                 mg_active;
  logic [LANE_BITS-1:0] mg_lane;
  logic [6:0]           mg_need_input;
  logic [6:0]           mg_need_ring;

  // a source may ask again once its last record's words have all passed
  logic rx_eligible;
  logic mg_eligible;
  logic take_request;
  logic pick_mg;

  assign rx_eligible = rx_job_valid && !rx_active;
  assign mg_eligible = mg_job_valid && !mg_active;
  assign take_request = !request_valid && (rx_eligible || mg_eligible);
  assign pick_mg = mg_eligible && (!rx_eligible || !last_from_mg);

  logic [9:0] pick_length;
  logic [6:0] pick_words;

  assign pick_length = pick_mg ? mg_job_length : rx_job_length;
  assign pick_words = 7'((pick_length + 10'd15) >> 4);

  always_ff @(posedge clk) begin
    if (take_request) begin
      request_from_mg <= pick_mg;
      // unwrap: header, payload and tag in, header and payload held
      // wrap: header and payload in, header, payload and tag held
      need_input <= pick_words + (pick_mg ? 7'd1 : 7'd2);
      need_ring <= pick_words + (pick_mg ? 7'd2 : 7'd1);
    end
  end

  // free space per lane
  logic [LANES-1:0][8:0] input_free;
  logic [LANES-1:0][7:0] wrap_free;
  logic [LANES-1:0][7:0] unwrap_free;
  logic [LANES-1:0]      arriving;
  logic [LANES-1:0]      ring_room;
  logic [LANES-1:0]      eligible;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      arriving[i] = (rx_active && (rx_lane == LANE_BITS'(i))) || (mg_active && (mg_lane == LANE_BITS'(i))) || job_valid[i];
      ring_room[i] = (request_from_mg ? wrap_free[i] : unwrap_free[i]) >= {1'd0, need_ring};
      eligible[i] = job_ready[i] && !arriving[i] && (input_free[i] >= {2'd0, need_input}) && ring_room[i];
    end
  end

  // least-loaded eligible lane, lowest index on a tie
  logic [LANES-1:0] choice;
  logic [LANE_BITS-1:0] choice_lane;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      choice[i] = eligible[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          if (eligible[j] && (input_free[j] >= input_free[i])) begin
            choice[i] = 1'b0;
          end
        end else if (j > i) begin
          if (eligible[j] && (input_free[j] > input_free[i])) begin
            choice[i] = 1'b0;
          end
        end
      end
    end
    choice_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      if (choice[i]) begin
        choice_lane = LANE_BITS'(i);
      end
    end
  end

  // The lane job register takes a granted receive record or a patched wrap,
  // one at a time; the patch word goes first when both are ready.
  logic             job_free;
  logic             mg_word_take;
  logic             patch_take;
  logic             drop_take;
  logic             grant;
  logic             rx_grant;
  logic             mg_grant;
  logic [LANES-1:0] reserved;
  logic             reserved_mg;
  logic [LANES-1:0] returned;

  assign job_free = (job_valid == '0);
  assign patch_take = mg_word_take && (mg_word_kind == WORD_PATCH);
  assign drop_take = mg_word_take && (mg_word_kind == WORD_DROP);
  assign grant = request_valid && (eligible != '0) && job_free && !patch_take;
  assign rx_grant = grant && !request_from_mg;
  assign mg_grant = grant && request_from_mg;

  assign rx_job_ready = rx_grant;
  assign mg_job_ready = mg_grant;

  // A request gives way to the other source only while no lane has room in
  // its own direction's hold ring, which the other source never takes, so
  // received records waiting for unwrap ring space never hold up wraps, and
  // the reverse. A request short of reassembly words or a free lane keeps the
  // register instead, because a wrap needs one reassembly word fewer than an
  // unwrap of the same length and would otherwise always fit first. The
  // source keeps its request, since it is answered only at the grant.
  logic give_way;

  assign give_way = request_valid && !grant && (ring_room == '0) && (request_from_mg ? rx_eligible : mg_eligible);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      job_valid <= '0;
      reserved <= '0;
      returned <= '0;
      last_from_mg <= 1'b0;
    end else begin
      reserved <= grant ? choice : '0;
      returned <= '0;
      if (take_request) begin
        request_valid <= 1'b1;
        last_from_mg <= pick_mg;
      end else if (grant || give_way) begin
        request_valid <= 1'b0;
      end
      if (rx_grant) begin
        job_valid <= choice;
      end else if (patch_take) begin
        for (int i = 0; i < LANES; i++) begin
          job_valid[i] <= (mg_lane == LANE_BITS'(i));
        end
      end else begin
        job_valid <= job_valid & ~job_ready;
      end
      if (drop_take) begin
        for (int i = 0; i < LANES; i++) begin
          returned[i] <= (mg_lane == LANE_BITS'(i));
        end
      end
    end
  end

  // lane job fields
  always_ff @(posedge clk) begin
    if (rx_grant) begin
      job_encrypt <= 1'b0;
      job_id <= rx_job_id;
      job_session <= rx_job_session;
      job_gen <= rx_job_gen;
      job_seq <= rx_job_seq;
      job_length <= rx_job_length;
      job_meta <= rx_job_meta;
    end else if (patch_take) begin
      job_encrypt <= 1'b1;
      job_id <= mg_job_id;
      job_session <= mg_job_session;
      job_gen <= mg_job_gen;
      job_seq <= mg_job_seq;
      job_length <= mg_job_length;
      job_meta <= mg_job_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      reserved_mg <= request_from_mg;
    end
  end

  // space counters: reserved the cycle after the grant, given back the cycle after a drop
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LANES; i++) begin
        input_free[i] <= INPUT_WORDS;
        wrap_free[i] <= RING_WORDS;
        unwrap_free[i] <= RING_WORDS;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        input_free[i] <= input_free[i] + {8'd0, in_credit[i]} - (reserved[i] ? {2'd0, need_input} : 9'd0) +
                         (returned[i] ? {2'd0, mg_need_input} : 9'd0);
        wrap_free[i] <= wrap_free[i] + {7'd0, wrap_credit[i]} - ((reserved[i] && reserved_mg) ? {1'd0, need_ring} : 8'd0) +
                        (returned[i] ? {1'd0, mg_need_ring} : 8'd0);
        unwrap_free[i] <= unwrap_free[i] + {7'd0, unwrap_credit[i]} - ((reserved[i] && !reserved_mg) ? {1'd0, need_ring} : 8'd0);
      end
    end
  end

  // Each source streams to its lane from the grant on. A wrap ends with its
  // patch or drop word, a receive record after its counted words.
  logic rx_word_take;
  logic mg_word_open;

  // a patch word waits for the lane job register, since it carries the job
  assign mg_word_open = mg_active && ((mg_word_kind != WORD_PATCH) || job_free);
  assign rx_word_ready = rx_active && in_ready[rx_lane];
  assign mg_word_ready = mg_word_open && in_ready[mg_lane];
  assign rx_word_take = rx_word_valid && rx_word_ready;
  assign mg_word_take = mg_word_valid && mg_word_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_active <= 1'b0;
      mg_active <= 1'b0;
    end else begin
      if (rx_grant) begin
        rx_active <= 1'b1;
      end else if (rx_word_take && (rx_remaining == 7'd1)) begin
        rx_active <= 1'b0;
      end
      if (mg_grant) begin
        mg_active <= 1'b1;
      end else if (patch_take || drop_take) begin
        mg_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_grant) begin
      rx_lane <= choice_lane;
      rx_remaining <= need_input;
    end else if (rx_word_take) begin
      rx_remaining <= rx_remaining - 7'd1;
    end
    if (mg_grant) begin
      mg_lane <= choice_lane;
      mg_need_input <= need_input;
      mg_need_ring <= need_ring;
    end
  end

  // word steering
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      in_valid[i] = (rx_active && (rx_lane == LANE_BITS'(i)) && rx_word_valid) || (mg_word_open && (mg_lane == LANE_BITS'(i)) && mg_word_valid);
      in_data[i] = (rx_active && (rx_lane == LANE_BITS'(i))) ? rx_word_data : mg_word_data;
      in_kind[i] = (rx_active && (rx_lane == LANE_BITS'(i))) ? WORD_DATA : mg_word_kind;
    end
  end

endmodule
