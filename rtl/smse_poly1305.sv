// Poly1305 one-time authenticator for full 16-byte blocks, one block every 7 cycles.
// A block is taken in the cycle that folds the previous product modulo 2^130-5 together with the
// new block, so the next cycle's carry-propagate add gives h + m directly. Five cycles then
// multiply h + m by r, 32 bits of h + m a cycle, into a carry-save product.
// After the last block a fin request folds without a block, reduces h below 2^130-5 in two more
// adds and adds s into the tag register.
//
// Key shadow: key_ready is high while the shadow register is empty. A key taken there becomes the
// running key when the unit is idle, or in the cycle that writes the previous message's tag, and
// the new message then starts with a zero accumulator. So the caller can pass the next record's
// key as soon as the current one is running, and its first block is taken right after the tag.
module smse_poly1305 (
  input  logic         clk,
  input  logic         rst,
  input  logic         key_clear,
  input  logic         test_en,

  // one-time key, r in [127:0] before clamping, s in [255:128]
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [255:0] key,

  // message blocks, byte 0 in [7:0]
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,

  // end of message
  input  logic         fin_valid,
  output logic         fin_ready,

  // tag, byte 0 in [7:0]
  output logic         tag_valid,
  input  logic         tag_ready,
  output logic [127:0] tag
);

  localparam logic [127:0] CLAMP = 128'h0ffffffc_0ffffffc_0ffffffc_0fffffff;
  localparam int R_WIDTH = 124;
  localparam int VALUE_WIDTH = 132;
  localparam int WINDOW_WIDTH = 157;
  localparam int SLICE_WIDTH = 32;
  localparam int PRODUCT_ROWS = SLICE_WIDTH + 2;
  localparam int COPIES = 4;
  localparam int R_PART = R_WIDTH / COPIES;

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    SUM,
    MULTIPLY,
    FINAL_SUM,
    REDUCE,
    SELECT,
    OUTPUT
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic [2:0] slice;

  // one-hot steps, registered from the next phase
  logic step_sum;
  logic step_multiply;
  logic step_reduce;
  logic step_select;
  logic step_output;
  logic step_fold;

  logic clear;
  logic key_take;
  logic blk_take;
  logic fin_take;
  logic fold_step;
  logic tag_done;
  logic promote;

  logic         shadow_valid;
  logic [255:0] shadow_key;
  logic [R_WIDTH-1:0] r;
  logic [127:0] s;

  logic [WINDOW_WIDTH-1:0] window_sum;
  logic [WINDOW_WIDTH-1:0] window_carry;
  logic [127:0] low_sum;
  logic [127:0] low_carry;
  logic [WINDOW_WIDTH-1:0] product_rows [PRODUCT_ROWS];
  logic [WINDOW_WIDTH-1:0] product_sum;
  logic [WINDOW_WIDTH-1:0] product_carry;

  logic [255:0] full_sum;
  logic [255:0] full_carry;
  logic [VALUE_WIDTH-1:0] fold_rows [7];
  logic [VALUE_WIDTH-1:0] folded_sum;
  logic [VALUE_WIDTH-1:0] folded_carry;
  logic [VALUE_WIDTH-1:0] fold_sum;
  logic [VALUE_WIDTH-1:0] fold_carry;

  logic [VALUE_WIDTH-1:0] value;
  logic [VALUE_WIDTH-1:0] value_next;
  logic [SLICE_WIDTH-1:0] multiplier [COPIES];
  logic                   over;
  logic [VALUE_WIDTH-1:0] addend_a;
  logic [VALUE_WIDTH-1:0] addend_b;
  logic [VALUE_WIDTH-1:0] total;

  logic key_clk;
  logic shadow_clk;
  logic window_clk;
  logic fold_clk;
  logic value_clk;
  logic tag_clk;

  // handshakes
  assign clear = rst | key_clear;
  assign key_ready = !clear & !shadow_valid;
  assign key_take = key_valid & key_ready;
  assign blk_ready = !clear & (phase == OPEN);
  assign blk_take = blk_valid & blk_ready;
  assign fin_ready = !clear & (phase == OPEN) & !blk_valid;
  assign fin_take = fin_valid & fin_ready;
  assign fold_step = blk_take | fin_take;
  assign tag_done = (phase == OUTPUT) & (!tag_valid | tag_ready);
  assign promote = !clear & shadow_valid & ((phase == IDLE) | tag_done);

  // sequencing
  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (promote) begin
          phase_next = OPEN;
        end
      end
      OPEN: begin
        if (blk_take) begin
          phase_next = SUM;
        end else if (fin_take) begin
          phase_next = FINAL_SUM;
        end
      end
      SUM: begin
        phase_next = MULTIPLY;
      end
      MULTIPLY: begin
        if (slice == 3'd4) begin
          phase_next = OPEN;
        end
      end
      FINAL_SUM: begin
        phase_next = REDUCE;
      end
      REDUCE: begin
        phase_next = SELECT;
      end
      SELECT: begin
        phase_next = OUTPUT;
      end
      OUTPUT: begin
        if (tag_done) begin
          phase_next = promote ? OPEN : IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // The steps select the operands of the 132-bit add and the value register,
  // so they come from flops and no phase decode sits in front of the add.
  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= IDLE;
      slice <= '0;
      step_sum <= 1'b0;
      step_multiply <= 1'b0;
      step_reduce <= 1'b0;
      step_select <= 1'b0;
      step_output <= 1'b0;
      step_fold <= 1'b1;
    end else begin
      phase <= phase_next;
      if (phase == SUM) begin
        slice <= '0;
      end else if (phase == MULTIPLY) begin
        slice <= slice + 3'd1;
      end
      step_sum <= (phase_next == SUM) | (phase_next == FINAL_SUM);
      step_multiply <= phase_next == MULTIPLY;
      step_reduce <= phase_next == REDUCE;
      step_select <= phase_next == SELECT;
      step_output <= phase_next == OUTPUT;
      step_fold <= (phase_next != REDUCE) & (phase_next != SELECT) & (phase_next != OUTPUT);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      shadow_valid <= 1'b0;
    end else if (key_take) begin
      shadow_valid <= 1'b1;
    end else if (promote) begin
      shadow_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tag_valid <= 1'b0;
    end else if (tag_done) begin
      tag_valid <= 1'b1;
    end else if (tag_ready) begin
      tag_valid <= 1'b0;
    end
  end

  // clock gates
  smse_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (clear | promote),
    .test_enable (test_en),
    .gclk        (key_clk)
  );

  smse_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (clear | key_take),
    .test_enable (test_en),
    .gclk        (shadow_clk)
  );

  smse_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (clear | promote | step_sum | step_multiply),
    .test_enable (test_en),
    .gclk        (window_clk)
  );

  smse_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (clear | fold_step),
    .test_enable (test_en),
    .gclk        (fold_clk)
  );

  smse_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (clear | step_sum | step_multiply | step_reduce | step_select),
    .test_enable (test_en),
    .gclk        (value_clk)
  );

  smse_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (clear | tag_done),
    .test_enable (test_en),
    .gclk        (tag_clk)
  );

  // key shadow and running key
  // Data registers take no reset, since each is written before it is read;
  // key_clear still empties every one that holds key material.
  always_ff @(posedge shadow_clk) begin
    if (key_clear) begin
      shadow_key <= '0;
    end else begin
      shadow_key <= key;
    end
  end

  always_ff @(posedge key_clk) begin
    if (key_clear) begin
      r <= '0;
      s <= '0;
    end else begin
      r <= shadow_key[R_WIDTH-1:0] & CLAMP[R_WIDTH-1:0];
      s <= shadow_key[255:128];
    end
  end

  // Partial products: the window holds the running product from bit 32 * slice up, and each
  // slice shifts its low 32 bits out into the low rows, where no later slice adds anything.
  // Each copy of the multiplier slice gates a quarter of r, to keep its fan-out short.
  always_comb begin
    product_rows[0] = {{SLICE_WIDTH{1'b0}}, window_sum[WINDOW_WIDTH-1:SLICE_WIDTH]};
    product_rows[1] = {{SLICE_WIDTH{1'b0}}, window_carry[WINDOW_WIDTH-1:SLICE_WIDTH]};
    for (int bit_index = 0; bit_index < SLICE_WIDTH; bit_index++) begin
      logic [R_WIDTH-1:0] gated;
      for (int copy = 0; copy < COPIES; copy++) begin
        gated[copy * R_PART +: R_PART] = r[copy * R_PART +: R_PART] & {R_PART{multiplier[copy][bit_index]}};
      end
      product_rows[2 + bit_index] = WINDOW_WIDTH'(gated) << bit_index;
    end
  end

  smse_poly1305_csa #(
    .WIDTH (WINDOW_WIDTH),
    .ROWS  (PRODUCT_ROWS)
  ) u_product_array (
    .operands (product_rows),
    .sum      (product_sum),
    .carry    (product_carry)
  );

  always_ff @(posedge window_clk) begin
    if (key_clear | promote | step_sum) begin
      window_sum <= '0;
      window_carry <= '0;
      low_sum <= '0;
      low_carry <= '0;
    end else begin
      window_sum <= product_sum;
      window_carry <= product_carry;
      low_sum <= {window_sum[SLICE_WIDTH-1:0], low_sum[127:SLICE_WIDTH]};
      low_carry <= {window_carry[SLICE_WIDTH-1:0], low_carry[127:SLICE_WIDTH]};
    end
  end

  // Fold modulo 2^130-5: bits from 2^130 up come back times 5, with the new block (2^128 set)
  // added in the same array. The product is below 2^256, so the window's bits above 127 are zero.
  assign full_sum = {window_sum[127:0], low_sum};
  assign full_carry = {window_carry[127:0], low_carry};

  always_comb begin
    fold_rows[0] = VALUE_WIDTH'(full_sum[129:0]);
    fold_rows[1] = VALUE_WIDTH'(full_carry[129:0]);
    fold_rows[2] = VALUE_WIDTH'(full_sum[255:130]);
    fold_rows[3] = VALUE_WIDTH'({full_sum[255:130], 2'b00});
    fold_rows[4] = VALUE_WIDTH'(full_carry[255:130]);
    fold_rows[5] = VALUE_WIDTH'({full_carry[255:130], 2'b00});
    fold_rows[6] = blk_valid ? VALUE_WIDTH'({1'b1, blk_data}) : '0;
  end

  smse_poly1305_csa #(
    .WIDTH (VALUE_WIDTH),
    .ROWS  (7)
  ) u_fold_array (
    .operands (fold_rows),
    .sum      (folded_sum),
    .carry    (folded_carry)
  );

  always_ff @(posedge fold_clk) begin
    if (key_clear) begin
      fold_sum <= '0;
      fold_carry <= '0;
    end else begin
      fold_sum <= folded_sum;
      fold_carry <= folded_carry;
    end
  end

  // carry-propagate adder, shared by the block sum and the final steps
  // Reduce: 5 times the two bits above 2^130 is those bits written twice.
  always_comb begin
    addend_a = ({VALUE_WIDTH{step_fold}} & fold_sum) |
               ({VALUE_WIDTH{step_reduce}} & VALUE_WIDTH'(value[129:0])) |
               ({VALUE_WIDTH{step_select}} & value) |
               ({VALUE_WIDTH{step_output}} & VALUE_WIDTH'(value[127:0]));
    addend_b = ({VALUE_WIDTH{step_fold}} & fold_carry) |
               ({VALUE_WIDTH{step_reduce}} & VALUE_WIDTH'({value[131:130], value[131:130]})) |
               ({VALUE_WIDTH{step_select}} & VALUE_WIDTH'(5)) |
               ({VALUE_WIDTH{step_output}} & VALUE_WIDTH'(s));
  end

  assign total = addend_a + addend_b;

  // After the reduction h is below 2^130 + 15, and h + 5 reaches 2^130 exactly when h is at least
  // 2^130 - 5. Comparing h itself keeps the add's carry out of the select.
  assign over = (value[131:130] != 2'd0) | ((&value[129:3]) & (value[2] | (value[1] & value[0])));

  // h + m, shifted down a slice at a time while multiplying
  always_comb begin
    if (step_multiply) begin
      value_next = value >> SLICE_WIDTH;
    end else if (step_select) begin
      value_next = over ? VALUE_WIDTH'(total[129:0]) : value;
    end else begin
      value_next = total;
    end
  end

  always_ff @(posedge value_clk) begin
    if (key_clear) begin
      value <= '0;
    end else begin
      value <= value_next;
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_multiplier
    always_ff @(posedge value_clk) begin
      if (key_clear) begin
        multiplier[copy] <= '0;
      end else begin
        multiplier[copy] <= value_next[SLICE_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge tag_clk) begin
    if (key_clear) begin
      tag <= '0;
    end else begin
      tag <= total[127:0];
    end
  end

endmodule
