diff -ru a/rtl/dpd_analysis.sv b/rtl/dpd_analysis.sv
--- a/rtl/dpd_analysis.sv
+++ b/rtl/dpd_analysis.sv
@@ -54,7 +54,7 @@
   logic [1:0] tag [1:3];
 
   // Output of a decimated word, one bit a stage from the read to the write
-  logic [12:1] emit_delay;
+  logic [13:1] emit_delay;
   logic [7:0]  write_count;
   logic        release_now;
   logic        finish_now;
@@ -68,7 +68,7 @@
   assign start     = !busy && bank_full != 2'b00 && !dec_full[dec_bank];
 
   assign release_now = valid[2] && tag[2] == 2'b11;
-  assign finish_now  = emit_delay[12] && write_count == 8'd255;
+  assign finish_now  = emit_delay[13] && write_count == 8'd255;
 
   always_ff @(posedge clk) begin
     if (!ident_rst_n) begin
@@ -118,12 +118,12 @@
   // Read slots
   // ------------------------------------------------------------------
 
-  // A run starts at slot 1013, so 11 zero slots come before sample 0. Each
-  // pass then has 512 reads and 12 zero slots, which flush the filter and
-  // give the next pass its zero history. A pass of 524 slots keeps the
-  // rotation in step with the output phase, so the rotation is simply the
-  // low bits of the slot.
-  assign slot_wrap      = slot == 10'd523;
+  // A run starts at slot 1003, so 21 zero slots come before sample 0. Each
+  // pass then has 512 reads and 24 zero slots, which flush the filter and
+  // give the next pass its zero history. A pass of 536 slots keeps the
+  // rotation in step with the output phase, so the rotation is the low bits
+  // of the slot, offset by two.
+  assign slot_wrap      = slot == 10'd535;
   assign slot_next      = slot_wrap ? 10'd0 : slot + 10'd1;
   assign slot_pass_next = slot_pass + 2'(slot_wrap);
   assign cap_rd_addr    = slot[8:0];
@@ -137,7 +137,7 @@
     end else if (start) begin
       cap_rd_en   <= 1'b0;
       cap_rd_bank <= take_bank;
-      slot        <= 10'd1013;
+      slot        <= 10'd1003;
       slot_pass   <= '0;
     end else if (busy) begin
       cap_rd_en   <= !slot_next[9] && !slot_pass_next[1];
@@ -146,8 +146,8 @@
     end
   end
 
-  // Output k of a pass is due once sample 4k + 11 has been read
-  assign emit = !slot_pass[1] && slot[1:0] == 2'd3 && slot[9:2] >= 8'd2 && slot[9:2] <= 8'd129;
+  // Output k of a pass is due once sample 4k + 21 has been read
+  assign emit = !slot_pass[1] && slot[1:0] == 2'd1 && slot[9:2] >= 8'd5 && slot[9:2] <= 8'd132;
 
   always_ff @(posedge clk) begin
     if (!ident_rst_n) begin
@@ -156,10 +156,10 @@
       write_count <= '0;
     end else begin
       valid      <= {valid[2:1], cap_rd_en};
-      emit_delay <= {emit_delay[11:1], busy && emit};
+      emit_delay <= {emit_delay[12:1], busy && emit};
       if (start) begin
         write_count <= '0;
-      end else if (emit_delay[12]) begin
+      end else if (emit_delay[13]) begin
         write_count <= write_count + 8'd1;
       end
     end
@@ -191,10 +191,11 @@
 
   // The capture word is registered as it arrives, because it comes from the far side of
   // the core. The lanes therefore run one cycle behind the slots, with the rotation of
-  // the slot before.
+  // the slot before. Sample 4k + 21 of a pass, which completes output k, falls on a slot of
+  // 1 modulo 4, so the offset of two gives it the rotation that starts the word on rail a_i.
   always_ff @(posedge data_clk) begin
     cap_word <= cap_rd_data;
-    rotation <= slot[1:0];
+    rotation <= slot[1:0] + 2'd2;
   end
 
   // Pass 0 streams phi1 and phi2, pass 1 streams phi3 and the error, and a slot without a read streams zeros
@@ -247,7 +248,7 @@
       .clk         (clk),
       .scan_en     (scan_en),
       .ident_rst_n (ident_rst_n),
-      .wr_en       (emit_delay[12]),
+      .wr_en       (emit_delay[13]),
       .wr_bank     (dec_bank),
       .wr_addr     (wr_addr),
       .wr_data     (dec_word),
diff -ru a/rtl/dpd_analysis_filter.sv b/rtl/dpd_analysis_filter.sv
--- a/rtl/dpd_analysis_filter.sv
+++ b/rtl/dpd_analysis_filter.sv
@@ -13,16 +13,19 @@
 );
 
   localparam int RAILS  = 4;
-  localparam int TAPS   = 23;
-  localparam int PAIRS  = 11;
+  localparam int TAPS   = 43;
+  localparam int PAIRS  = 21;
   localparam int DIGITS = 14;
-  localparam int WIDTH  = 32;
+  localparam int WIDTH  = 33;
+  localparam int SHIFT  = 16;
 
-  // Coefficients h[0] to h[11]; h[22-k] = h[k], sum of all taps 32768
+  // Coefficients h[0] to h[21] of the actuator's low-pass applied twice;
+  // h[42-k] = h[k], sum of all taps 65536
   localparam int H [PAIRS+1] = '{
-    -83,  -159, -210, -168,
-     43,   480,  1153, 2010,
-     2933, 3765, 4344, 4552
+       2,    4,    6,    6,   -1,  -20,
+     -56, -108, -168, -213, -209, -107,
+     146,  595, 1265, 2147, 3190, 4304,
+    5369, 6254, 6840, 7044
   };
 
   // ------------------------------------------------------------------
@@ -62,7 +65,7 @@
   // Constant row: offsets of the unsigned row forms and the rounding
   function automatic logic [WIDTH-1:0] csd_constant();
     logic [WIDTH-1:0] total;
-    total = WIDTH'(1 << 14);
+    total = WIDTH'(1) << (SHIFT - 1);
     for (int k = 0; k <= PAIRS; k++) begin
       for (int p = 0; p < DIGITS; p++) begin
         if (csd_digit(H[k], p) != 0) begin
@@ -79,6 +82,8 @@
   // Evaluated at elaboration, so that a simulator does not run the
   // digit loops in every cycle
   localparam int               ROWS         = csd_row(PAIRS + 1, 0) + 1;
+  localparam int               ROWS_LOW     = ROWS / 2;
+  localparam int               ROWS_HIGH    = ROWS - ROWS_LOW;
   localparam logic [WIDTH-1:0] CONSTANT_ROW = csd_constant();
 
   // ------------------------------------------------------------------
@@ -117,7 +122,7 @@
   // Line l holds rail (l + rotation) mod 4, and every tap moves to the next
   // line as the rotation steps, so line 0 always holds the rail under
   // evaluation. Tap 0 is the rail input itself, odd taps hold complements,
-  // and only line 0 needs tap 22.
+  // and only line 0 needs tap 42.
   logic signed [15:0] newest [RAILS];
   logic signed [15:0] tap    [RAILS][1:TAPS-2];
   logic signed [15:0] oldest;
@@ -162,7 +167,7 @@
   // Constant products in carry-save form
   // ------------------------------------------------------------------
 
-  // The centre sample of the window in the pair cycle sits in line 3, tap 12, one cycle later
+  // The centre sample of the window in the pair cycle sits in line 3, tap 22, one cycle later
   logic signed [16:0] operand [PAIRS+1];
 
   for (genvar k = 0; k < PAIRS; k++) begin : g_operand
@@ -175,8 +180,6 @@
   // as {x[16], ~x[15:0]} - 2^16, so that every row is unsigned and has
   // no sign extension. The offsets sit in the constant row.
   logic [WIDTH-1:0] rows [ROWS];
-  logic [WIDTH-1:0] product_sum;
-  logic [WIDTH-1:0] product_carry;
 
   for (genvar k = 0; k <= PAIRS; k++) begin : g_coefficient
     for (genvar p = 0; p < DIGITS; p++) begin : g_digit
@@ -193,11 +196,62 @@
 
   assign rows[ROWS-1] = CONSTANT_ROW;
 
+  // The rows are split into two trees of equal depth, each shallower than
+  // one tree of all rows, and their four outputs are compressed in the next stage.
+  logic [WIDTH-1:0] rows_low  [ROWS_LOW];
+  logic [WIDTH-1:0] rows_high [ROWS_HIGH];
+  logic [WIDTH-1:0] low_sum;
+  logic [WIDTH-1:0] low_carry;
+  logic [WIDTH-1:0] high_sum;
+  logic [WIDTH-1:0] high_carry;
+
+  for (genvar r = 0; r < ROWS_LOW; r++) begin : g_rows_low
+    assign rows_low[r] = rows[r];
+  end
+
+  for (genvar r = 0; r < ROWS_HIGH; r++) begin : g_rows_high
+    assign rows_high[r] = rows[ROWS_LOW + r];
+  end
+
+  dpd_carry_save #(
+    .ROWS  (ROWS_LOW),
+    .WIDTH (WIDTH)
+  ) u_carry_save_low (
+    .rows  (rows_low),
+    .sum   (low_sum),
+    .carry (low_carry)
+  );
+
+  dpd_carry_save #(
+    .ROWS  (ROWS_HIGH),
+    .WIDTH (WIDTH)
+  ) u_carry_save_high (
+    .rows  (rows_high),
+    .sum   (high_sum),
+    .carry (high_carry)
+  );
+
+  logic [WIDTH-1:0] half [4];
+
+  always_ff @(posedge clk) begin
+    half[0] <= low_sum;
+    half[1] <= low_carry;
+    half[2] <= high_sum;
+    half[3] <= high_carry;
+  end
+
+  // ------------------------------------------------------------------
+  // Compression of the two trees
+  // ------------------------------------------------------------------
+
+  logic [WIDTH-1:0] product_sum;
+  logic [WIDTH-1:0] product_carry;
+
   dpd_carry_save #(
-    .ROWS  (ROWS),
+    .ROWS  (4),
     .WIDTH (WIDTH)
-  ) u_carry_save (
-    .rows  (rows),
+  ) u_carry_save_join (
+    .rows  (half),
     .sum   (product_sum),
     .carry (product_carry)
   );
@@ -214,8 +268,8 @@
   // Final add, scaling and saturation into the word
   // ------------------------------------------------------------------
 
-  logic signed [16:0] scaled;
-  logic        [14:0] unused_fraction;
+  logic signed [16:0]       scaled;
+  logic        [SHIFT-1:0]  unused_fraction;
   logic        [15:0] filtered;
 
   assign {scaled, unused_fraction} = partial_sum + partial_carry;
diff -ru a/rtl/dpd_analysis_lane.sv b/rtl/dpd_analysis_lane.sv
--- a/rtl/dpd_analysis_lane.sv
+++ b/rtl/dpd_analysis_lane.sv
@@ -22,6 +22,8 @@
 
   logic        [23:0] frequency_latched;
   logic        [23:0] phase;
+  logic               restarted;
+  logic               table_load;
   logic signed [15:0] cos_value;
   logic signed [15:0] sin_value;
 
@@ -35,9 +37,17 @@
     end
   end
 
+  // The table is loaded once the start has cleared the phase, so that the
+  // mixers never take an unknown table value, even times a zero slot.
+  always_ff @(posedge clk) begin
+    restarted <= start;
+  end
+
+  assign table_load = phase_step | restarted;
+
   dpd_sincos u_sincos (
     .clk     (clk),
-    .en      (phase_step),
+    .en      (table_load),
     .index   (phase[23:14]),
     .cos_out (cos_value),
     .sin_out (sin_value)
