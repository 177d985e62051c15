// ChaCha20 block function with four quarter-round units working on the 16-word state at once.
// Each unit does half a quarter round a cycle, so a double round takes four cycles, the twenty
// rounds take 40 and the final addition of the input words one more: a block every 41 cycles.
// We keep the quarter-round inputs on fixed wires and do the column/diagonal switch at the state
// register inputs, by writing the state back rotated row by row at the end of each round.
// The next block is loaded in the same cycle as the final addition, so blocks follow without a gap.
module smse_chacha_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         key_clear,
  input  logic         test_en,

  // next block parameters
  input  logic         next_valid,
  output logic         next_ready,
  input  logic [255:0] next_key,
  input  logic [31:0]  next_counter,
  input  logic [95:0]  next_nonce,

  // keystream
  output logic         ks_valid,
  input  logic         ks_ready,
  output logic [511:0] ks_data
);

  localparam int LAST_STEP = 40;

  localparam logic [31:0] SIGMA [4] = '{32'h61707865, 32'h3320646e, 32'h79622d32, 32'h6b206574};

  logic        busy;
  logic [5:0]  step;
  logic        clear;
  logic        final_add;
  logic        finish;
  logic        load;
  logic        advance;

  logic [31:0] state [16];
  logic [31:0] state_next [16];
  logic [31:0] init_words [16];
  logic [31:0] round_words [16];
  logic [31:0] quarter_out [4][4];

  logic [255:0] held_key;
  logic [31:0]  held_counter;
  logic [95:0]  held_nonce;
  logic [31:0]  input_words [16];
  logic [31:0]  keystream [16];

  logic state_clk;
  logic held_clk;
  logic keystream_clk;

  // block sequencing
  assign clear = rst | key_clear;
  assign final_add = busy & (step == 6'(LAST_STEP));
  assign finish = final_add & (!ks_valid | ks_ready);
  assign next_ready = !clear & (!busy | finish);
  assign load = next_valid & next_ready;
  assign advance = busy & (step != 6'(LAST_STEP));

  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
      step <= '0;
    end else if (load) begin
      busy <= 1'b1;
      step <= '0;
    end else if (finish) begin
      busy <= 1'b0;
    end else if (advance) begin
      step <= step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      ks_valid <= 1'b0;
    end else if (finish) begin
      ks_valid <= 1'b1;
    end else if (ks_ready) begin
      ks_valid <= 1'b0;
    end
  end

  // clock gates
  smse_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (clear | load | advance),
    .test_enable (test_en),
    .gclk        (state_clk)
  );

  smse_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (clear | load),
    .test_enable (test_en),
    .gclk        (held_clk)
  );

  smse_clock_gate u_keystream_gate (
    .clk         (clk),
    .enable      (clear | finish),
    .test_enable (test_en),
    .gclk        (keystream_clk)
  );

  // initial state of the next block
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      init_words[word] = SIGMA[word];
    end
    for (int word = 0; word < 8; word++) begin
      init_words[4 + word] = next_key[32 * word +: 32];
    end
    init_words[12] = next_counter;
    for (int word = 0; word < 3; word++) begin
      init_words[13 + word] = next_nonce[32 * word +: 32];
    end
  end

  // quarter-round units, unit i on column i of the stored state
  for (genvar unit = 0; unit < 4; unit++) begin : g_quarter
    smse_chacha_quarter u_quarter (
      .second_half (step[0]),
      .a_in        (state[unit]),
      .b_in        (state[4 + unit]),
      .c_in        (state[8 + unit]),
      .d_in        (state[12 + unit]),
      .a_out       (quarter_out[unit][0]),
      .b_out       (quarter_out[unit][1]),
      .c_out       (quarter_out[unit][2]),
      .d_out       (quarter_out[unit][3])
    );
  end

  // Write-back: in place after a first half; after a column round row r moves left by r so that
  // the units see diagonals, and after a diagonal round it moves back.
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        if (!step[0]) begin
          round_words[4 * row + column] = quarter_out[column][row];
        end else if (!step[1]) begin
          round_words[4 * row + column] = quarter_out[(column + row) % 4][row];
        end else begin
          round_words[4 * row + column] = quarter_out[(column + 4 - row) % 4][row];
        end
      end
    end
  end

  // Data registers take no reset, since a block is loaded before they are
  // read; key_clear still empties every one that holds key material.
  always_comb begin
    for (int word = 0; word < 16; word++) begin
      if (key_clear) begin
        state_next[word] = '0;
      end else if (load) begin
        state_next[word] = init_words[word];
      end else begin
        state_next[word] = round_words[word];
      end
    end
  end

  always_ff @(posedge state_clk) begin
    state <= state_next;
  end

  // input words held for the final addition
  always_ff @(posedge held_clk) begin
    if (key_clear) begin
      held_key <= '0;
    end else begin
      held_key <= next_key;
    end
  end

  always_ff @(posedge held_clk) begin
    held_counter <= next_counter;
  end

  // The nonce words carry the salt, so the clear empties them like the key.
  always_ff @(posedge held_clk) begin
    if (key_clear) begin
      held_nonce <= '0;
    end else begin
      held_nonce <= next_nonce;
    end
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      input_words[word] = SIGMA[word];
    end
    for (int word = 0; word < 8; word++) begin
      input_words[4 + word] = held_key[32 * word +: 32];
    end
    input_words[12] = held_counter;
    for (int word = 0; word < 3; word++) begin
      input_words[13 + word] = held_nonce[32 * word +: 32];
    end
  end

  // final addition into the keystream register
  always_ff @(posedge keystream_clk) begin
    for (int word = 0; word < 16; word++) begin
      if (key_clear) begin
        keystream[word] <= '0;
      end else begin
        keystream[word] <= state[word] + input_words[word];
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      ks_data[32 * word +: 32] = keystream[word];
    end
  end

endmodule
