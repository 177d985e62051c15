diff -ruN a/doc/crypto_engines.rst b/doc/crypto_engines.rst
--- a/doc/crypto_engines.rst
+++ b/doc/crypto_engines.rst
@@ -97,7 +97,7 @@
 
 The unit evaluates ``h = (h + m) * r mod 2^130-5`` for each 16-byte block and adds ``s`` at
 the end. The AEAD construction pads every part with zeros, so every block is full and ``m``
-always has bit 128 set. A block takes seven cycles:
+always has bit 128 set. A block takes eight cycles:
 
 .. list-table:: cycle plan of one block
    :header-rows: 1
@@ -113,16 +113,16 @@
    * - 2 (``SUM``)
      - carry-propagate add, giving ``h + m`` (below 2^132)
      - 132-bit adder
-   * - 3 to 7 (``MULTIPLY``)
-     - 32 bits of ``h + m`` a cycle times ``r`` (124 bits after clamping) into the running
-       product. Each cycle shifts the lowest 32 bits of both rows out into low registers,
+   * - 3 to 8 (``MULTIPLY``)
+     - 22 bits of ``h + m`` a cycle times ``r`` (124 bits after clamping) into the running
+       product. Each cycle shifts the lowest 22 bits of both rows out into low registers,
        which no later cycle touches
-     - 34-row carry-save array
+     - 24-row carry-save array
 
 So no cycle holds more than one carry-save array or one carry-propagate add. We never resolve
 the product, because the fold works on the carry-save rows directly. Both arrays are plain
 full-adder trees (``smse_poly1305_csa``). The bounds keep every row exact. The product is
-below 2^256, the window of the running product below 2^157 and ``h + m`` below 2^132, so no
+below 2^256, the window of the running product below 2^147 and ``h + m`` below 2^132, so no
 carry leaves the top of any row.
 
 A ``fin`` request takes the place of a block in the ``OPEN`` cycle and folds without one.
@@ -181,9 +181,9 @@
 The timing that a caller can rely on:
 
 * ``blk_ready`` is high only in the ``OPEN`` cycle. Blocks that are waiting are taken exactly
-  7 cycles apart, so four blocks take 28 of the ChaCha20 core's 41 cycles.
+  8 cycles apart, so four blocks take 32 of the ChaCha20 core's 41 cycles.
 * ``fin_ready`` is high in the ``OPEN`` cycle while ``blk_valid`` is low, so a block offered
-  together with ``fin`` goes first. The first ``OPEN`` cycle after the last block comes 7
+  together with ``fin`` goes first. The first ``OPEN`` cycle after the last block comes 8
   cycles after that block was taken.
 * A ``fin`` taken at clock edge *t* gives ``tag_valid`` high after edge *t* + 4, so the tag can be
   taken at edge *t* + 5. If the tag register is still full in the ``OUTPUT`` cycle, the unit
@@ -298,7 +298,7 @@
      - section 2.8.2: Poly1305 over the padded AAD, the ciphertext and the lengths (10 blocks)
        gives the RFC's tag
    * -
-     - 16 blocks taken exactly 7 cycles apart, the tag 5 cycles after ``fin``. A second key
+     - 16 blocks taken exactly 8 cycles apart, the tag 5 cycles after ``fin``. A second key
        taken into the shadow during a message, and its first block taken in the cycle after
        the first tag
    * -
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -32,8 +32,8 @@
 rounds take 40 cycles and the final addition one more, so a block takes 41
 cycles. The next block's setup overlaps the final addition and the next
 record's key and salt wait in a shadow register, so there is no gap between
-records. The Poly1305 unit takes seven cycles for a 16-byte block, so four
-blocks take 28 of every 41 cycles.
+records. The Poly1305 unit takes eight cycles for a 16-byte block, so four
+blocks take 32 of every 41 cycles.
 
 Clocks, resets and modes
 ------------------------
@@ -112,7 +112,7 @@
 17.6 GB/s on each 128-bit stream, so the ports never bound the lanes.
 
 The Poly1305 unit sees, per record, the header block, ceil(n / 16) payload
-blocks and the length block: 64 blocks or 448 cycles for 992 bytes against
+blocks and the length block: 64 blocks or 512 cycles for 992 bytes against
 697 cycles of ChaCha20. So the tag of one record is finished while the core
 computes block 0 of the next, and the unit always keeps pace.
 
diff -ruN a/rtl/smse_poly1305.sv b/rtl/smse_poly1305.sv
--- a/rtl/smse_poly1305.sv
+++ b/rtl/smse_poly1305.sv
@@ -1,7 +1,7 @@
-// Poly1305 one-time authenticator for full 16-byte blocks, one block every 7 cycles.
+// Poly1305 one-time authenticator for full 16-byte blocks, one block every 8 cycles.
 // A block is taken in the cycle that folds the previous product modulo 2^130-5 together with the
-// new block, so the next cycle's carry-propagate add gives h + m directly. Five cycles then
-// multiply h + m by r, 32 bits of h + m a cycle, into a carry-save product.
+// new block, so the next cycle's carry-propagate add gives h + m directly. Six cycles then
+// multiply h + m by r, 22 bits of h + m a cycle, into a carry-save product.
 // After the last block a fin request folds without a block, reduces h below 2^130-5 in two more
 // adds and adds s into the tag register.
 //
@@ -38,11 +38,14 @@
   localparam logic [127:0] CLAMP = 128'h0ffffffc_0ffffffc_0ffffffc_0fffffff;
   localparam int R_WIDTH = 124;
   localparam int VALUE_WIDTH = 132;
-  localparam int WINDOW_WIDTH = 157;
-  localparam int SLICE_WIDTH = 32;
+  localparam int SLICE_WIDTH = 22;
+  localparam int SLICES = 6;
+  localparam int WINDOW_WIDTH = R_WIDTH + SLICE_WIDTH + 1;
+  localparam int LOW_WIDTH = (SLICES - 1) * SLICE_WIDTH;
   localparam int PRODUCT_ROWS = SLICE_WIDTH + 2;
   localparam int COPIES = 4;
   localparam int R_PART = R_WIDTH / COPIES;
+  localparam int VALUE_PART = VALUE_WIDTH / COPIES;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -61,11 +64,11 @@
 
   // one-hot steps, registered from the next phase
   logic step_sum;
-  logic step_multiply;
-  logic step_reduce;
-  logic step_select;
-  logic step_output;
-  logic step_fold;
+  logic [COPIES-1:0] step_multiply;
+  logic [COPIES-1:0] step_reduce;
+  logic [COPIES-1:0] step_select;
+  logic [COPIES-1:0] step_output;
+  logic [COPIES-1:0] step_fold;
 
   logic clear;
   logic key_take;
@@ -82,8 +85,8 @@
 
   logic [WINDOW_WIDTH-1:0] window_sum;
   logic [WINDOW_WIDTH-1:0] window_carry;
-  logic [127:0] low_sum;
-  logic [127:0] low_carry;
+  logic [LOW_WIDTH-1:0] low_sum;
+  logic [LOW_WIDTH-1:0] low_carry;
   logic [WINDOW_WIDTH-1:0] product_rows [PRODUCT_ROWS];
   logic [WINDOW_WIDTH-1:0] product_sum;
   logic [WINDOW_WIDTH-1:0] product_carry;
@@ -98,6 +101,8 @@
 
   logic [VALUE_WIDTH-1:0] value;
   logic [VALUE_WIDTH-1:0] value_next;
+  logic [VALUE_WIDTH-1:0] value_shifted;
+  logic [VALUE_WIDTH-1:0] value_selected;
   logic [SLICE_WIDTH-1:0] multiplier [COPIES];
   logic                   over;
   logic [VALUE_WIDTH-1:0] addend_a;
@@ -143,7 +148,7 @@
         phase_next = MULTIPLY;
       end
       MULTIPLY: begin
-        if (slice == 3'd4) begin
+        if (slice == 3'(SLICES - 1)) begin
           phase_next = OPEN;
         end
       end
@@ -169,16 +174,18 @@
 
   // The steps select the operands of the 132-bit add and the value register,
   // so they come from flops and no phase decode sits in front of the add.
+  // Each step flop has four equal copies, each selecting 33 bits of the add and of value, to keep
+  // the fan-out in front of the 132-bit add short. The clock gates take copy 0.
   always_ff @(posedge clk) begin
     if (clear) begin
       phase <= IDLE;
       slice <= '0;
       step_sum <= 1'b0;
-      step_multiply <= 1'b0;
-      step_reduce <= 1'b0;
-      step_select <= 1'b0;
-      step_output <= 1'b0;
-      step_fold <= 1'b1;
+      step_multiply <= '0;
+      step_reduce <= '0;
+      step_select <= '0;
+      step_output <= '0;
+      step_fold <= '1;
     end else begin
       phase <= phase_next;
       if (phase == SUM) begin
@@ -187,11 +194,11 @@
         slice <= slice + 3'd1;
       end
       step_sum <= (phase_next == SUM) | (phase_next == FINAL_SUM);
-      step_multiply <= phase_next == MULTIPLY;
-      step_reduce <= phase_next == REDUCE;
-      step_select <= phase_next == SELECT;
-      step_output <= phase_next == OUTPUT;
-      step_fold <= (phase_next != REDUCE) & (phase_next != SELECT) & (phase_next != OUTPUT);
+      step_multiply <= {COPIES{phase_next == MULTIPLY}};
+      step_reduce <= {COPIES{phase_next == REDUCE}};
+      step_select <= {COPIES{phase_next == SELECT}};
+      step_output <= {COPIES{phase_next == OUTPUT}};
+      step_fold <= {COPIES{(phase_next != REDUCE) & (phase_next != SELECT) & (phase_next != OUTPUT)}};
     end
   end
 
@@ -232,7 +239,7 @@
 
   smse_clock_gate u_window_gate (
     .clk         (clk),
-    .enable      (clear | promote | step_sum | step_multiply),
+    .enable      (clear | promote | step_sum | step_multiply[0]),
     .test_enable (test_en),
     .gclk        (window_clk)
   );
@@ -246,7 +253,7 @@
 
   smse_clock_gate u_value_gate (
     .clk         (clk),
-    .enable      (clear | step_sum | step_multiply | step_reduce | step_select),
+    .enable      (clear | step_sum | step_multiply[0] | step_reduce[0] | step_select[0]),
     .test_enable (test_en),
     .gclk        (value_clk)
   );
@@ -279,8 +286,8 @@
     end
   end
 
-  // Partial products: the window holds the running product from bit 32 * slice up, and each
-  // slice shifts its low 32 bits out into the low rows, where no later slice adds anything.
+  // Partial products: the window holds the running product from bit 22 * slice up, and each
+  // slice shifts its low 22 bits out into the low rows, where no later slice adds anything.
   // Each copy of the multiplier slice gates a quarter of r, to keep its fan-out short.
   always_comb begin
     product_rows[0] = {{SLICE_WIDTH{1'b0}}, window_sum[WINDOW_WIDTH-1:SLICE_WIDTH]};
@@ -312,15 +319,16 @@
     end else begin
       window_sum <= product_sum;
       window_carry <= product_carry;
-      low_sum <= {window_sum[SLICE_WIDTH-1:0], low_sum[127:SLICE_WIDTH]};
-      low_carry <= {window_carry[SLICE_WIDTH-1:0], low_carry[127:SLICE_WIDTH]};
+      low_sum <= {window_sum[SLICE_WIDTH-1:0], low_sum[LOW_WIDTH-1:SLICE_WIDTH]};
+      low_carry <= {window_carry[SLICE_WIDTH-1:0], low_carry[LOW_WIDTH-1:SLICE_WIDTH]};
     end
   end
 
   // Fold modulo 2^130-5: bits from 2^130 up come back times 5, with the new block (2^128 set)
-  // added in the same array. The product is below 2^256, so the window's bits above 127 are zero.
-  assign full_sum = {window_sum[127:0], low_sum};
-  assign full_carry = {window_carry[127:0], low_carry};
+  // added in the same array. The low rows hold the product's bits below 2^110, and as the
+  // product is below 2^256, the window's bits from 146 up are zero.
+  assign full_sum = {window_sum[255-LOW_WIDTH:0], low_sum};
+  assign full_carry = {window_carry[255-LOW_WIDTH:0], low_carry};
 
   always_comb begin
     fold_rows[0] = VALUE_WIDTH'(full_sum[129:0]);
@@ -354,14 +362,29 @@
   // carry-propagate adder, shared by the block sum and the final steps
   // Reduce: 5 times the two bits above 2^130 is those bits written twice.
   always_comb begin
-    addend_a = ({VALUE_WIDTH{step_fold}} & fold_sum) |
-               ({VALUE_WIDTH{step_reduce}} & VALUE_WIDTH'(value[129:0])) |
-               ({VALUE_WIDTH{step_select}} & value) |
-               ({VALUE_WIDTH{step_output}} & VALUE_WIDTH'(value[127:0]));
-    addend_b = ({VALUE_WIDTH{step_fold}} & fold_carry) |
-               ({VALUE_WIDTH{step_reduce}} & VALUE_WIDTH'({value[131:130], value[131:130]})) |
-               ({VALUE_WIDTH{step_select}} & VALUE_WIDTH'(5)) |
-               ({VALUE_WIDTH{step_output}} & VALUE_WIDTH'(s));
+    logic [VALUE_WIDTH-1:0] reduce_a;
+    logic [VALUE_WIDTH-1:0] reduce_b;
+    logic [VALUE_WIDTH-1:0] select_b;
+    logic [VALUE_WIDTH-1:0] output_a;
+    logic [VALUE_WIDTH-1:0] output_b;
+
+    reduce_a = VALUE_WIDTH'(value[129:0]);
+    reduce_b = VALUE_WIDTH'({value[131:130], value[131:130]});
+    select_b = VALUE_WIDTH'(5);
+    output_a = VALUE_WIDTH'(value[127:0]);
+    output_b = VALUE_WIDTH'(s);
+    for (int part = 0; part < COPIES; part++) begin
+      addend_a[part * VALUE_PART +: VALUE_PART] =
+        ({VALUE_PART{step_fold[part]}} & fold_sum[part * VALUE_PART +: VALUE_PART]) |
+        ({VALUE_PART{step_reduce[part]}} & reduce_a[part * VALUE_PART +: VALUE_PART]) |
+        ({VALUE_PART{step_select[part]}} & value[part * VALUE_PART +: VALUE_PART]) |
+        ({VALUE_PART{step_output[part]}} & output_a[part * VALUE_PART +: VALUE_PART]);
+      addend_b[part * VALUE_PART +: VALUE_PART] =
+        ({VALUE_PART{step_fold[part]}} & fold_carry[part * VALUE_PART +: VALUE_PART]) |
+        ({VALUE_PART{step_reduce[part]}} & reduce_b[part * VALUE_PART +: VALUE_PART]) |
+        ({VALUE_PART{step_select[part]}} & select_b[part * VALUE_PART +: VALUE_PART]) |
+        ({VALUE_PART{step_output[part]}} & output_b[part * VALUE_PART +: VALUE_PART]);
+    end
   end
 
   assign total = addend_a + addend_b;
@@ -371,13 +394,18 @@
   assign over = (value[131:130] != 2'd0) | ((&value[129:3]) & (value[2] | (value[1] & value[0])));
 
   // h + m, shifted down a slice at a time while multiplying
+  assign value_shifted = value >> SLICE_WIDTH;
+  assign value_selected = over ? VALUE_WIDTH'(total[129:0]) : value;
+
   always_comb begin
-    if (step_multiply) begin
-      value_next = value >> SLICE_WIDTH;
-    end else if (step_select) begin
-      value_next = over ? VALUE_WIDTH'(total[129:0]) : value;
-    end else begin
-      value_next = total;
+    for (int part = 0; part < COPIES; part++) begin
+      if (step_multiply[part]) begin
+        value_next[part * VALUE_PART +: VALUE_PART] = value_shifted[part * VALUE_PART +: VALUE_PART];
+      end else if (step_select[part]) begin
+        value_next[part * VALUE_PART +: VALUE_PART] = value_selected[part * VALUE_PART +: VALUE_PART];
+      end else begin
+        value_next[part * VALUE_PART +: VALUE_PART] = total[part * VALUE_PART +: VALUE_PART];
+      end
     end
   end
 
diff -ruN a/tb/unit/poly1305_unit_tb.sv b/tb/unit/poly1305_unit_tb.sv
--- a/tb/unit/poly1305_unit_tb.sv
+++ b/tb/unit/poly1305_unit_tb.sv
@@ -4,7 +4,7 @@
 
   `include "case_file.svh"
 
-  localparam int BLOCK_CYCLES = 7;
+  localparam int BLOCK_CYCLES = 8;
   localparam int TAG_CYCLES = 5;
 
   logic         clk = 1'b0;
@@ -239,7 +239,7 @@
     $display("AEAD tag (RFC 8439 2.8.2, %0d blocks): %s", blocks.size(), tags[0] == wanted ? "pass" : "FAIL");
   endtask
 
-  // blocks held valid are taken every 7 cycles, the tag follows fin by 5
+  // blocks held valid are taken every 8 cycles, the tag follows fin by 5
   task automatic test_throughput();
     logic [127:0] blocks [$];
     logic [255:0] one_time_key;
@@ -264,7 +264,7 @@
     end
     pass &= fin_cycles[0] - block_cycles[blocks.size() - 1] == BLOCK_CYCLES;
     pass &= tag_rise_cycles[0] - fin_cycles[0] == TAG_CYCLES;
-    check(pass, "blocks not taken every 7 cycles, or tag not 5 cycles after fin");
+    check(pass, "blocks not taken every 8 cycles, or tag not 5 cycles after fin");
     $display("throughput, 16 blocks in %0d cycles, tag %0d cycles after fin: %s",
              fin_cycles[0] - first, tag_rise_cycles[0] - fin_cycles[0], pass ? "pass" : "FAIL");
   endtask
