// Context read-check-write pipeline
//
// Every operation on the context and key macros is granted in a write cycle,
// reads its macros in the next cycle (a read cycle), has its read data
// registered in the write cycle after, is checked in the following read cycle
// and writes in the write cycle three cycles after its read. Reads and writes
// thus never meet on a port, and at most two operations are in flight: op_a
// (read and data) and op_b (check and write). The write stage forwards into
// the read-data registers, so an operation two cycles behind on the same
// session sees the result of the one ahead.
module smse_context_pipe
  import smse_pkg::*;
  import smse_ctl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       key_clear,

  output logic                       busy,
  output logic                       write_cycle,

  // commit candidate
  input  logic                       commit_valid,
  input  logic [LANE_BITS-1:0]       commit_lane,
  input  logic [3:0]                 commit_entry,
  input  logic [7:0]                 commit_session,
  input  logic                       commit_discard,
  input  logic                       commit_tag_failure,
  output logic                       commit_grant,
  output logic [3:0]                 sequence_entry,
  input  logic [63:0]                sequence_value,

  // key and salt loads
  input  logic [LANES-1:0]           key_req_valid,
  output logic [LANES-1:0]           key_req_ready,
  input  logic [LANES-1:0]           key_req_encrypt,
  input  logic [LANES-1:0][7:0]      key_req_session,
  input  logic [LANES-1:0]           key_req_gen,

  // configuration operation
  input  logic                       cfg_op_valid,
  input  logic                       cfg_op_write,
  input  logic [FIELDS-1:0]          cfg_op_field,
  input  logic                       cfg_op_dir,
  input  logic                       cfg_op_gen,
  input  logic [7:0]                 cfg_op_session,
  input  logic [255:0]               cfg_data,
  output logic                       cfg_op_grant,
  output logic                       cfg_op_done,
  output logic [95:0]                cfg_op_read_data,

  // receive header check
  input  logic                       rx_check_valid,
  input  logic [7:0]                 rx_check_session,
  input  logic                       rx_check_gen,
  input  logic                       rx_hold,
  input  logic                       rx_has_free,
  input  logic [3:0]                 rx_alloc_entry,
  output logic                       rx_check_ready,
  output logic                       rx_check_done,
  output logic                       rx_check_ok,
  output logic [3:0]                 rx_check_entry,

  // wrap request check
  input  logic                       tx_check_valid,
  input  logic [7:0]                 tx_check_session,
  input  logic                       tx_check_gen,
  input  logic                       tx_hold,
  input  logic                       tx_has_free,
  input  logic [3:0]                 tx_alloc_entry,
  output logic                       tx_check_ready,
  output logic                       tx_check_done,
  output logic [1:0]                 tx_check_status,
  output logic [63:0]                tx_check_seq,
  output logic [3:0]                 tx_check_entry,

  // receive verdict
  output logic                       verdict_valid,
  output logic [LANE_BITS-1:0]       verdict_lane,
  output logic                       verdict_release,
  output logic                       verdict_tag_failure,
  output logic                       verdict_replay_reject,

  // key store port and bus
  output logic [3:0]                 key_port_enable_next,
  output logic                       key_port_write_next,
  output logic [7:0]                 key_port_address_next,
  output logic                       key_port_data_next,
  output logic                       key_bus_load,
  output logic [LANE_BITS-1:0]       key_bus_lane,
  output logic [95:0]                key_bus_salt
);

  localparam int GROUP_RX_SALT = 0;
  localparam int GROUP_TX_SALT = 1;
  localparam int GROUP_BITMAP = 2;
  localparam int GROUP_HIGHEST = 3;
  localparam int GROUP_TRANSMIT = 4;
  localparam int GROUP_STATE = 5;
  localparam int GROUPS = 6;

  logic [8:0]           sweep_count;
  operation_t           op_next;
  operation_t           op_a;
  operation_t           op_b;
  logic [63:0]          op_b_sequence;

  logic                 slot;
  logic                 key_any;
  logic [LANE_BITS-1:0] key_lane;
  logic                 config_grant;
  logic                 rx_eligible;
  logic                 tx_eligible;
  logic                 rx_grant;
  logic                 tx_grant;
  logic                 key_grant;

  logic [GROUPS-1:0]    reads;
  logic [GROUPS-1:0]    writes;
  logic                 writes_key;
  logic                 forward;
  logic [GROUPS-1:0]    ctx_enable;
  logic                 ctx_write;
  logic [7:0]           ctx_address;

  logic [2:0][63:0]     rx_salt_rdata;
  logic [2:0][63:0]     tx_salt_rdata;
  logic [63:0]          bitmap_rdata;
  logic [63:0]          highest_rdata;
  logic [63:0]          transmit_rdata;
  logic [63:0]          state_rdata;

  logic [191:0]         salt_q;
  logic [63:0]          bitmap_q;
  logic [63:0]          highest_q;
  logic [63:0]          transmit_q;
  logic [63:0]          state_q;
  logic [5:0]           highest_low;
  logic [5:0]           shift_q;
  logic [5:0]           offset_q;

  logic [2:0][63:0]     salt_wdata;
  logic [63:0]          bitmap_wdata;
  logic [63:0]          highest_wdata;
  logic [63:0]          transmit_wdata;
  logic [63:0]          state_wdata;
  logic [95:0]          salt_selected;

  logic [3:0]           slot_bits;
  logic                 slot_valid;
  logic                 exhausted;
  logic                 window_accept;
  logic [63:0]          window_highest;
  logic [63:0]          window_bitmap;
  logic                 check_ok;
  logic [1:0]           check_status;

  // read and write phases alternate from reset
  always_ff @(posedge clk) begin
    if (rst) begin
      write_cycle <= 1'b0;
    end else begin
      write_cycle <= !write_cycle;
    end
  end

  // reset sweep, one address a cycle on every macro
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= 9'd0;
    end else if (busy) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  assign busy = !sweep_count[8];

  // arbitration: commits, key loads, configuration, then checks
  assign slot = write_cycle && !busy;
  assign key_any = |key_req_valid;

  always_comb begin
    key_lane = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (key_req_valid[i]) begin
        key_lane = LANE_BITS'(i);
      end
    end
  end

  assign rx_eligible = rx_check_valid && rx_has_free && !rx_hold;
  assign tx_eligible = tx_check_valid && tx_has_free && !tx_hold;

  assign commit_grant = slot && commit_valid;
  assign key_grant = slot && !commit_valid && key_any;
  assign config_grant = slot && !commit_valid && !key_any && cfg_op_valid;
  assign rx_grant = slot && !commit_valid && !key_any && !cfg_op_valid && rx_eligible;
  assign tx_grant = slot && !commit_valid && !key_any && !cfg_op_valid && !rx_eligible && tx_eligible;

  always_comb begin
    key_req_ready = '0;
    key_req_ready[key_lane] = key_grant;
  end

  assign cfg_op_grant = config_grant;
  assign rx_check_ready = rx_grant;
  assign tx_check_ready = tx_grant;

  // the granted operation
  always_comb begin
    op_next = '0;
    op_next.valid = commit_grant || key_grant || config_grant || rx_grant || tx_grant;
    op_next.commit = commit_grant;
    op_next.key_load = key_grant;
    op_next.config_op = config_grant;
    op_next.receive_check = rx_grant;
    op_next.transmit_check = tx_grant;
    if (commit_valid) begin
      op_next.session = commit_session;
      op_next.lane = commit_lane;
      op_next.entry = commit_entry;
      op_next.discard = commit_discard;
      op_next.tag_failure = commit_tag_failure;
    end else if (key_any) begin
      op_next.session = key_req_session[key_lane];
      op_next.lane = key_lane;
      op_next.gen = key_req_gen[key_lane];
      op_next.dir = key_req_encrypt[key_lane];
    end else if (cfg_op_valid) begin
      op_next.session = cfg_op_session;
      op_next.write = cfg_op_write;
      op_next.field = cfg_op_field;
      op_next.gen = cfg_op_gen;
      op_next.dir = cfg_op_dir;
    end else if (rx_eligible) begin
      op_next.session = rx_check_session;
      op_next.gen = rx_check_gen;
      op_next.entry = rx_alloc_entry;
    end else begin
      op_next.session = tx_check_session;
      op_next.gen = tx_check_gen;
      op_next.entry = tx_alloc_entry;
    end
  end

  // both stages move at the end of each write cycle
  assign sequence_entry = op_a.entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_a <= '0;
      op_b <= '0;
    end else if (write_cycle) begin
      op_a <= op_next;
      op_b <= op_a;
    end
  end

  // The sequence number takes no reset, since it is used only under op_b's
  // valid bit.
  always_ff @(posedge clk) begin
    if (write_cycle) begin
      op_b_sequence <= sequence_value;
    end
  end

  // macros read by op_a
  always_comb begin
    reads = '0;
    reads[GROUP_STATE] = op_a.receive_check || op_a.transmit_check || op_a.commit
                         || (op_a.config_op && !op_a.write && op_a.field[FIELD_STATE]);
    reads[GROUP_HIGHEST] = op_a.commit || (op_a.config_op && !op_a.write && op_a.field[FIELD_HIGHEST]);
    reads[GROUP_BITMAP] = op_a.commit || (op_a.config_op && !op_a.write && op_a.field[FIELD_BITMAP]);
    reads[GROUP_TRANSMIT] = op_a.transmit_check || (op_a.config_op && !op_a.write && op_a.field[FIELD_TRANSMIT]);
    reads[GROUP_RX_SALT] = (op_a.key_load || (op_a.config_op && op_a.field[FIELD_SALT])) && !op_a.dir;
    reads[GROUP_TX_SALT] = (op_a.key_load || (op_a.config_op && op_a.field[FIELD_SALT])) && op_a.dir;
  end

  // macros written by op_b
  always_comb begin
    writes = '0;
    writes[GROUP_STATE] = op_b.commit || (op_b.config_op && op_b.write && op_b.field[FIELD_STATE]);
    writes[GROUP_HIGHEST] = (op_b.commit && check_ok) || (op_b.config_op && op_b.write && op_b.field[FIELD_HIGHEST]);
    writes[GROUP_BITMAP] = (op_b.commit && check_ok) || (op_b.config_op && op_b.write && op_b.field[FIELD_BITMAP]);
    writes[GROUP_TRANSMIT] = (op_b.transmit_check && check_ok)
                             || (op_b.config_op && op_b.write && op_b.field[FIELD_TRANSMIT]);
    writes[GROUP_RX_SALT] = op_b.config_op && op_b.write && op_b.field[FIELD_SALT] && !op_b.dir;
    writes[GROUP_TX_SALT] = op_b.config_op && op_b.write && op_b.field[FIELD_SALT] && op_b.dir;
  end

  assign writes_key = op_b.config_op && op_b.write && op_b.field[FIELD_KEY];

  // context macro port
  always_comb begin
    if (busy) begin
      ctx_enable = '1;
    end else if (write_cycle) begin
      ctx_enable = writes & {GROUPS{op_b.valid}};
    end else begin
      ctx_enable = reads & {GROUPS{op_a.valid}};
    end
  end

  // The address is registered a cycle ahead (the sweep's next count, op_a's
  // session after a write cycle, op_b's after a read cycle), so the address
  // of the ten macros and of the key port starts at a flop, not behind the
  // phase select.
  logic busy_next;

  assign busy_next = busy && !(&sweep_count[7:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_address <= 8'd0;
    end else if (busy_next) begin
      ctx_address <= sweep_count[7:0] + 8'd1;
    end else if (write_cycle) begin
      ctx_address <= op_next.session;
    end else begin
      ctx_address <= op_b.session;
    end
  end

  assign ctx_write = busy || write_cycle;

  // write data: salts merge the new half into the pair read three cycles earlier
  assign salt_wdata = {
    (writes[GROUP_RX_SALT] || writes[GROUP_TX_SALT]) && op_b.gen ? cfg_data[95:0] : salt_q[191:96],
    (writes[GROUP_RX_SALT] || writes[GROUP_TX_SALT]) && !op_b.gen ? cfg_data[95:0] : salt_q[95:0]
  };
  assign state_wdata = (op_b.config_op && op_b.field[FIELD_STATE]) ? cfg_data[63:0] : state_q;

  // macros
  smse_sram_256x64 u_ctx_rx_salt0 (
    .clk   (clk),
    .ce    (ctx_enable[GROUP_RX_SALT]),
    .we    (ctx_write),
    .addr  (ctx_address),
    .wdata (salt_wdata[0]),
    .rdata (rx_salt_rdata[0])
  );

  smse_sram_256x64 u_ctx_rx_salt1 (
    .clk   (clk),
    .ce    (ctx_enable[GROUP_RX_SALT]),
    .we    (ctx_write),
    .addr  (ctx_address),
    .wdata (salt_wdata[1]),
    .rdata (rx_salt_rdata[1])
  );

  smse_sram_256x64 u_ctx_rx_salt2 (
    .clk   (clk),
    .ce    (ctx_enable[GROUP_RX_SALT]),
    .we    (ctx_write),
    .addr  (ctx_address),
    .wdata (salt_wdata[2]),
    .rdata (rx_salt_rdata[2])
  );

  smse_sram_256x64 u_ctx_tx_salt0 (
    .clk   (clk),
    .ce    (ctx_enable[GROUP_TX_SALT]),
    .we    (ctx_write),
    .addr  (ctx_address),
    .wdata (salt_wdata[0]),
    .rdata (tx_salt_rdata[0])
  );

  smse_sram_256x64 u_ctx_tx_salt1 (
    .clk   (clk),
    .ce    (ctx_enable[GROUP_TX_SALT]),
    .we    (ctx_write),
    .addr  (ctx_address),
    .wdata (salt_wdata[1]),
    .rdata (tx_salt_rdata[1])
  );

  smse_sram_256x64 u_ctx_tx_salt2 (
    .clk   (clk),
    .ce    (ctx_enable[GROUP_TX_SALT]),
    .we    (ctx_write),
    .addr  (ctx_address),
    .wdata (salt_wdata[2]),
    .rdata (tx_salt_rdata[2])
  );

  smse_sram_256x64 u_ctx_bitmap (
    .clk   (clk),
    .ce    (ctx_enable[GROUP_BITMAP]),
    .we    (ctx_write),
    .addr  (ctx_address),
    .wdata (bitmap_wdata),
    .rdata (bitmap_rdata)
  );

  smse_sram_256x64 u_ctx_highest (
    .clk   (clk),
    .ce    (ctx_enable[GROUP_HIGHEST]),
    .we    (ctx_write),
    .addr  (ctx_address),
    .wdata (highest_wdata),
    .rdata (highest_rdata)
  );

  smse_sram_256x64 u_ctx_transmit (
    .clk   (clk),
    .ce    (ctx_enable[GROUP_TRANSMIT]),
    .we    (ctx_write),
    .addr  (ctx_address),
    .wdata (transmit_wdata),
    .rdata (transmit_rdata)
  );

  smse_sram_256x64 u_ctx_state (
    .clk   (clk),
    .ce    (ctx_enable[GROUP_STATE]),
    .we    (ctx_write),
    .addr  (ctx_address),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  // read-data registers, with the write stage forwarded for the same session
  assign forward = op_b.valid && (op_b.session == op_a.session);

  // The window's six-bit distances are taken here, a cycle ahead, to keep the
  // bitmap shift off the long subtract in the check stage.
  assign highest_low = (forward && writes[GROUP_HIGHEST]) ? highest_wdata[5:0] : highest_rdata[5:0];

  always_ff @(posedge clk) begin
    if (write_cycle && op_a.commit) begin
      shift_q <= sequence_value[5:0] - highest_low;
      offset_q <= highest_low - sequence_value[5:0];
    end
  end

  // The sweep writes the salt and state registers and the write data
  // registers to the macros, so those keep their reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= 64'd0;
    end else if (write_cycle && op_a.valid) begin
      if (reads[GROUP_STATE]) begin
        state_q <= (forward && writes[GROUP_STATE]) ? state_wdata : state_rdata;
      end
    end
  end

  // The salts are secret like the keys, so the test-entry clear empties this
  // register as well.
  always_ff @(posedge clk) begin
    if (rst || key_clear) begin
      salt_q <= 192'd0;
    end else if (write_cycle && op_a.valid) begin
      if (reads[GROUP_RX_SALT]) begin
        salt_q <= rx_salt_rdata;
      end
      if (reads[GROUP_TX_SALT]) begin
        salt_q <= tx_salt_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_cycle && op_a.valid) begin
      if (reads[GROUP_BITMAP]) begin
        bitmap_q <= (forward && writes[GROUP_BITMAP]) ? bitmap_wdata : bitmap_rdata;
      end
      if (reads[GROUP_HIGHEST]) begin
        highest_q <= (forward && writes[GROUP_HIGHEST]) ? highest_wdata : highest_rdata;
      end
      if (reads[GROUP_TRANSMIT]) begin
        transmit_q <= (forward && writes[GROUP_TRANSMIT]) ? transmit_wdata : transmit_rdata;
      end
    end
  end

  // check stage
  assign slot_bits = state_q[3:0];
  assign slot_valid = slot_bits[{op_b.transmit_check, op_b.gen}];
  assign exhausted = &transmit_q;

  smse_ctl_window u_window (
    .highest         (highest_q),
    .bitmap          (bitmap_q),
    .sequence_number (op_b_sequence),
    .shift           (shift_q),
    .offset          (offset_q),
    .accept          (window_accept),
    .highest_next    (window_highest),
    .bitmap_next     (window_bitmap)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      check_ok <= 1'b0;
      check_status <= 2'd0;
      bitmap_wdata <= 64'd0;
      highest_wdata <= 64'd0;
      transmit_wdata <= 64'd0;
    end else if (!write_cycle && op_b.valid) begin
      if (op_b.commit) begin
        check_ok <= !op_b.discard && window_accept;
      end else if (op_b.transmit_check) begin
        check_ok <= slot_valid && !exhausted;
      end else begin
        check_ok <= slot_valid;
      end
      if (!slot_valid) begin
        check_status <= 2'd1;
      end else if (exhausted) begin
        check_status <= 2'd2;
      end else begin
        check_status <= 2'd0;
      end
      bitmap_wdata <= op_b.config_op ? cfg_data[63:0] : window_bitmap;
      highest_wdata <= op_b.config_op ? cfg_data[63:0] : window_highest;
      transmit_wdata <= op_b.config_op ? cfg_data[63:0] : transmit_q + 64'd1;
    end
  end

  // results, in op_b's write cycle
  assign salt_selected = op_b.gen ? salt_q[191:96] : salt_q[95:0];

  assign rx_check_done = write_cycle && op_b.valid && op_b.receive_check;
  assign rx_check_ok = check_ok;
  assign rx_check_entry = op_b.entry;

  assign tx_check_done = write_cycle && op_b.valid && op_b.transmit_check;
  assign tx_check_status = check_status;
  assign tx_check_seq = transmit_q;
  assign tx_check_entry = op_b.entry;

  assign verdict_valid = write_cycle && op_b.valid && op_b.commit;
  assign verdict_lane = op_b.lane;
  assign verdict_release = check_ok;
  assign verdict_tag_failure = op_b.tag_failure;
  assign verdict_replay_reject = !op_b.discard && !check_ok;

  assign cfg_op_done = write_cycle && op_b.valid && op_b.config_op;

  always_comb begin
    cfg_op_read_data = {32'd0, state_q};
    if (op_b.field[FIELD_SALT]) begin
      cfg_op_read_data = salt_selected;
    end else if (op_b.field[FIELD_HIGHEST]) begin
      cfg_op_read_data = {32'd0, highest_q};
    end else if (op_b.field[FIELD_BITMAP]) begin
      cfg_op_read_data = {32'd0, bitmap_q};
    end else if (op_b.field[FIELD_TRANSMIT]) begin
      cfg_op_read_data = {32'd0, transmit_q};
    end
  end

  assign key_bus_load = write_cycle && op_b.valid && op_b.key_load;
  assign key_bus_lane = op_b.lane;
  assign key_bus_salt = salt_selected;

  assign key_port_address_next = ctx_address;

  // key store port for the next cycle: op_a's read after a read cycle, op_b's
  // write after a write cycle
  always_comb begin
    key_port_enable_next = 4'd0;
    key_port_write_next = 1'b0;
    key_port_data_next = 1'b0;
    if (busy) begin
      key_port_enable_next = 4'hf;
      key_port_write_next = 1'b1;
    end else if (write_cycle) begin
      key_port_enable_next[{op_b.dir, op_b.gen}] = op_b.valid && writes_key;
      key_port_write_next = op_b.valid && writes_key;
      key_port_data_next = op_b.valid && writes_key;
    end else begin
      key_port_enable_next[{op_a.dir, op_a.gen}] = op_a.valid && op_a.key_load;
    end
  end

endmodule
