// Lane job intake and ChaCha20 block parameters.
// A job is taken into the shadow stage, which asks for its key and salt and forms the nonce,
// while the active stage presents the blocks of the running record to the core. The active stage
// takes the shadow in the cycle that the core loads the last block of the running record, so
// records follow each other without a gap. The job's other fields wait in a four-entry queue for
// the MAC feeder, which works on the oldest record.
module smse_lane_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         key_clear,
  input  logic         test_enable,

  // jobs
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_encrypt,
  input  logic [4:0]   job_id,
  input  logic [7:0]   job_session,
  input  logic         job_gen,
  input  logic [63:0]  job_seq,
  input  logic [9:0]   job_length,
  input  logic [19:0]  job_meta,

  // key and salt loads
  output logic         key_req_valid,
  input  logic         key_req_ready,
  output logic         key_req_encrypt,
  output logic [7:0]   key_req_session,
  output logic         key_req_gen,
  input  logic         key_rsp_valid,
  input  logic [255:0] key_rsp_key,
  input  logic [95:0]  key_rsp_salt,

  // ChaCha20 block parameters
  output logic         next_valid,
  input  logic         next_ready,
  output logic [255:0] next_key,
  output logic [31:0]  next_counter,
  output logic [95:0]  next_nonce,

  // oldest record, for the MAC feeder
  output logic         record_valid,
  output logic         record_encrypt,
  output logic [3:0]   record_entry,
  output logic [9:0]   record_length,
  output logic [19:0]  record_meta,
  input  logic         record_done
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    EMPTY,
    REQUEST,
    WAIT,
    KEYED
  } shadow_t;

  shadow_t shadow_state;

  logic        clear;
  logic        accept;
  logic        key_load;
  logic        load;
  logic        last_block;
  logic        take_shadow;

  logic        shadow_encrypt;
  logic [7:0]  shadow_session;
  logic        shadow_gen;
  logic [4:0]  shadow_blocks;
  logic [95:0] shadow_nonce;
  logic [255:0] shadow_key;

  logic        active_valid;
  logic [4:0]  active_counter;
  logic [4:0]  active_blocks;
  logic [95:0] active_nonce;
  logic [255:0] active_key;

  logic        shadow_clk;
  logic        shadow_nonce_clk;
  logic        active_clk;

  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic        queue_full;
  logic [34:0] queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_clk;

  assign clear = rst | key_clear;

  // job intake
  assign queue_full = (queue_write[1:0] == queue_read[1:0]) & (queue_write[2] != queue_read[2]);
  assign job_ready = (shadow_state == EMPTY) & !queue_full;
  assign accept = job_valid & job_ready;
  assign key_load = (shadow_state == WAIT) & key_rsp_valid;

  // shadow stage
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_state <= EMPTY;
    end else begin
      case (shadow_state)
        EMPTY: begin
          if (accept) begin
            shadow_state <= REQUEST;
          end
        end
        REQUEST: begin
          if (key_req_ready) begin
            shadow_state <= WAIT;
          end
        end
        WAIT: begin
          if (key_rsp_valid) begin
            shadow_state <= KEYED;
          end
        end
        default: begin
          if (take_shadow) begin
            shadow_state <= EMPTY;
          end
        end
      endcase
    end
  end

  assign key_req_valid = shadow_state == REQUEST;
  assign key_req_encrypt = shadow_encrypt;
  assign key_req_session = shadow_session;
  assign key_req_gen = shadow_gen;

  // Job fields, the key registers and the queue words take no reset, since
  // each is written before it is read; key_clear still empties the key and
  // nonce registers.
  always_ff @(posedge clk) begin
    if (accept) begin
      shadow_encrypt <= job_encrypt;
      shadow_session <= job_session;
      shadow_gen <= job_gen;
      shadow_blocks <= 5'((11'(job_length) + 11'd63) >> 6);
    end
  end

  smse_clock_gate u_shadow_nonce_gate (
    .clk         (clk),
    .enable      (clear | accept | key_load),
    .test_enable (test_enable),
    .gclk        (shadow_nonce_clk)
  );

  smse_clock_gate u_shadow_key_gate (
    .clk         (clk),
    .enable      (clear | key_load),
    .test_enable (test_enable),
    .gclk        (shadow_clk)
  );

  // The nonce register holds the sequence number until the salt arrives, then salt XOR sequence.
  always_ff @(posedge shadow_nonce_clk) begin
    if (key_clear) begin
      shadow_nonce <= '0;
    end else if (accept) begin
      shadow_nonce <= {job_seq, 32'd0};
    end else begin
      shadow_nonce <= {shadow_nonce[95:32] ^ key_rsp_salt[95:32], key_rsp_salt[31:0]};
    end
  end

  always_ff @(posedge shadow_clk) begin
    if (key_clear) begin
      shadow_key <= '0;
    end else begin
      shadow_key <= key_rsp_key;
    end
  end

  // active stage
  assign load = next_valid & next_ready;
  assign last_block = active_counter == active_blocks;
  assign take_shadow = (shadow_state == KEYED) & (!active_valid | (load & last_block));

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      active_counter <= '0;
      active_blocks <= '0;
    end else if (take_shadow) begin
      active_valid <= 1'b1;
      active_counter <= '0;
      active_blocks <= shadow_blocks;
    end else if (load) begin
      active_valid <= !last_block;
      active_counter <= active_counter + 5'd1;
    end
  end

  smse_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (clear | take_shadow),
    .test_enable (test_enable),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (key_clear) begin
      active_key <= '0;
      active_nonce <= '0;
    end else begin
      active_key <= shadow_key;
      active_nonce <= shadow_nonce;
    end
  end

  assign next_valid = active_valid;
  assign next_key = active_key;
  assign next_counter = 32'(active_counter);
  assign next_nonce = active_nonce;

  // record queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (accept) begin
        queue_write <= queue_write + 3'd1;
      end
      if (record_done) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    smse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst | (accept & (queue_write[1:0] == 2'(entry)))),
      .test_enable (test_enable),
      .gclk        (queue_clk[entry])
    );

    logic [34:0] fields;

    always_ff @(posedge queue_clk[entry]) begin
      fields <= {job_id, job_length, job_meta};
    end

    assign queue[entry] = fields;
  end

  // The head entry is kept in a register of its own, loaded as a job joins an
  // empty head place or as the record ahead leaves, so the MAC's length masks
  // start from flops and not from the queue's read select.
  logic [34:0] head;
  logic [1:0]  head_slot;

  assign head_slot = queue_read[1:0] + {1'b0, record_done};

  always_ff @(posedge clk) begin
    if (accept && (queue_write[1:0] == head_slot)) begin
      head <= {job_id, job_length, job_meta};
    end else if (record_done) begin
      head <= queue[head_slot];
    end
  end

  assign record_valid = queue_write != queue_read;
  assign {record_encrypt, record_entry, record_length, record_meta} = head;

endmodule
