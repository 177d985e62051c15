// In-flight record table of one direction
//
// Sixteen entries, each a record between its check and its verdict. The
// records of one session form a chain in arrival order: every entry points to
// the next entry of its session, and an entry is ready for its verdict once
// its predecessor has left. An entry whose check failed stays in the chain
// until it reaches the front and is then freed in a read cycle.
module smse_inflight #(
  parameter bit HAS_SEQUENCE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write_cycle,

  // allocation at a check grant
  input  logic             alloc_valid,
  input  logic [7:0]       alloc_session,
  input  logic [63:0]      alloc_sequence,
  output logic             has_free,
  output logic [3:0]       alloc_entry,

  // verdict, in write cycles only
  input  logic             release_valid,
  input  logic [3:0]       release_entry,

  // failed check
  input  logic             fail_valid,
  input  logic [3:0]       fail_entry,

  // record dropped mid-way
  input  logic             abort_valid,
  input  logic [3:0]       abort_entry,

  // configuration write probe
  input  logic [7:0]       probe_session,
  output logic             probe_busy,

  // entry state
  output logic [15:0]      ready,
  output logic [15:0]      aborted,
  output logic [15:0][7:0] session,
  input  logic [3:0]       read_entry,
  output logic [63:0]      read_sequence
);

  logic [15:0]      valid;
  logic [15:0]      failed;
  logic [15:0]      has_pred;
  logic [15:0]      has_succ;
  logic [15:0][3:0] succ;

  logic [15:0] tail_match;
  logic [15:0] probe_match;
  logic [15:0] reap_candidates;
  logic        reap_valid;
  logic [3:0]  reap_entry;
  logic        free_valid;
  logic [3:0]  free_entry;
  logic [15:0] release_onehot;
  logic [3:0]  free_first;

  // Allocations come in write cycles only, so the lowest free entry is found in
  // the read cycle before and registered; a free in between only adds room.
  always_comb begin
    free_first = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (!valid[i]) begin
        free_first = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_entry <= 4'd0;
      has_free <= 1'b0;
    end else if (!write_cycle) begin
      alloc_entry <= free_first;
      has_free <= !(&valid);
    end
  end

  // failed entries at the front of their chain
  assign reap_candidates = valid & failed & ~has_pred;

  always_comb begin
    reap_entry = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (reap_candidates[i]) begin
        reap_entry = 4'(i);
      end
    end
  end

  assign reap_valid = !write_cycle && (|reap_candidates);

  // verdicts come in write cycles and reaping in read cycles, so never both,
  // and allocations meet only verdicts
  assign free_valid = release_valid || reap_valid;
  assign free_entry = release_valid ? release_entry : reap_entry;

  always_comb begin
    release_onehot = 16'd0;
    release_onehot[release_entry] = release_valid;
  end

  // youngest entry of the new record's session, unless it leaves now
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      tail_match[i] = valid[i] && !has_succ[i] && (session[i] == alloc_session) && !release_onehot[i];
      probe_match[i] = valid[i] && (session[i] == probe_session);
    end
  end

  assign probe_busy = |probe_match;
  assign ready = valid & ~has_pred & ~failed;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 16'd0;
      failed <= 16'd0;
      aborted <= 16'd0;
      has_pred <= 16'd0;
      has_succ <= 16'd0;
    end else begin
      // leave: the successor moves to the front
      if (free_valid) begin
        valid[free_entry] <= 1'b0;
        if (has_succ[free_entry]) begin
          has_pred[succ[free_entry]] <= 1'b0;
        end
      end

      if (fail_valid) begin
        failed[fail_entry] <= 1'b1;
      end

      if (abort_valid) begin
        aborted[abort_entry] <= 1'b1;
      end

      // join the back of the session's chain
      if (alloc_valid) begin
        valid[alloc_entry] <= 1'b1;
        failed[alloc_entry] <= 1'b0;
        aborted[alloc_entry] <= 1'b0;
        has_pred[alloc_entry] <= |tail_match;
        has_succ[alloc_entry] <= 1'b0;
        for (int i = 0; i < 16; i++) begin
          if (tail_match[i]) begin
            has_succ[i] <= 1'b1;
          end
        end
      end
    end
  end

  // An entry's session, successor and sequence number take no reset, since
  // they are written at allocation and read only under its valid bits.
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      session[alloc_entry] <= alloc_session;
      for (int i = 0; i < 16; i++) begin
        if (tail_match[i]) begin
          succ[i] <= alloc_entry;
        end
      end
    end
  end

  // sequence numbers of receive records
  if (HAS_SEQUENCE) begin : gen_sequence
    logic [15:0][63:0] sequence_store;

    always_ff @(posedge clk) begin
      if (alloc_valid) begin
        sequence_store[alloc_entry] <= alloc_sequence;
      end
    end

    assign read_sequence = sequence_store[read_entry];
  end else begin : gen_no_sequence
    assign read_sequence = 64'd0;
  end

endmodule
