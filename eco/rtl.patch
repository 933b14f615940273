--- a/rtl/dpd_actuator.sv
+++ b/rtl/dpd_actuator.sv
@@ -22,7 +22,8 @@
   input  logic                   coef_load,
   input  logic [96*SUBBANDS-1:0] coef_data,
   output logic [15:0]            y_i,
-  output logic [15:0]            y_q
+  output logic [15:0]            y_q,
+  output logic [1:0]             clipped
 );
 
   // Samples after reset that leave without correction
@@ -167,4 +168,16 @@
     end
   end
 
+  // One pulse for each rail, loaded every cycle on the ungated clock, so that
+  // each maps onto a spare scan flop beside its own saturation. Each is high
+  // for one cycle after y takes a sample clamped on its rail.
+  always_ff @(posedge clk) begin
+    if (!rst_core_n) begin
+      clipped <= 2'b00;
+    end else begin
+      clipped[0] <= advance & correct & ((sum_i > 18'sd32767) | (sum_i < -18'sd32768));
+      clipped[1] <= advance & correct & ((sum_q > 18'sd32767) | (sum_q < -18'sd32768));
+    end
+  end
+
 endmodule
--- a/rtl/dpd_packet.sv
+++ b/rtl/dpd_packet.sv
@@ -42,6 +42,7 @@
   input  logic                   pass_done,
   input  logic                   pass_discard,
   input  logic                   capture_discard,
+  input  logic [1:0]             clipped,
   input  logic [31:0]            gain_used
 );
 
@@ -67,7 +68,7 @@
   localparam logic [7:0] ADDR_PASSES   = 8'h09;
   localparam logic [7:0] ADDR_GAIN_EST = 8'h0a;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4450_0100 + 32'(SUBBANDS);
+  localparam logic [31:0] ID_VALUE    = 32'h4450_0110 + 32'(SUBBANDS);
   localparam logic [6:0]  LMS_RESET   = 7'h74;
   localparam logic [31:0] GAIN_RESET  = 32'h0000_4000;
 
@@ -118,6 +119,7 @@
   logic         response_dropped;
   logic         packet_error;
   logic         capture_discarded;
+  logic         output_clipped;
   logic [15:0]  passes_applied;
   logic [15:0]  passes_discarded;
   logic [31:0]  register_word;
@@ -309,6 +311,16 @@
     end
   end
 
+  // The clamp flag takes the sticky form in a block of its own, so that the
+  // counters beside the other flags keep their clock gating.
+  always_ff @(posedge clk) begin
+    if (!rst_core_n) begin
+      output_clipped <= 1'b0;
+    end else begin
+      output_clipped <= (|clipped) | (output_clipped & ~clear_sticky);
+    end
+  end
+
   // ------------------------------------------------------------------
   // Register readback
   // ------------------------------------------------------------------
@@ -324,7 +336,8 @@
       ADDR_NCO1:     register_word = (SUBBANDS == 2) ? {8'd0, nco[SUBBANDS-1]} : 32'd0;
       ADDR_LMS:      register_word = {25'd0, lms};
       ADDR_GAIN:     register_word = gain;
-      ADDR_STATUS:   register_word = {21'd0, capture_discarded, packet_error, response_dropped, 5'd0, bank_full, pass_busy};
+      ADDR_STATUS:   register_word = {20'd0, output_clipped, capture_discarded, packet_error, response_dropped, 5'd0,
+                                      bank_full, pass_busy};
       ADDR_PASSES:   register_word = {passes_discarded, passes_applied};
       ADDR_GAIN_EST: register_word = gain_used;
       default:       register_word = '0;
--- a/rtl/fordyce_dpd.sv
+++ b/rtl/fordyce_dpd.sv
@@ -128,6 +128,7 @@
   logic                    pass_discard;
   logic                    capture_discard;
   logic [31:0]             gain_used;
+  logic [1:0]              clipped;
 
   // ------------------------------------------------------------------
   // Clocks, resets and port gating
@@ -226,7 +227,8 @@
     .coef_load    (act_load),
     .coef_data    (act_coef),
     .y_i          (y_i),
-    .y_q          (y_q)
+    .y_q          (y_q),
+    .clipped      (clipped)
   );
 
   dpd_dac_out u_dac_out (
@@ -420,6 +422,7 @@
     .pass_done       (pass_done),
     .pass_discard    (pass_discard),
     .capture_discard (capture_discard),
+    .clipped         (clipped),
     .gain_used       (gain_used)
   );
 
