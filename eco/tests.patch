--- a/tests/reset_state_tb.sv
+++ b/tests/reset_state_tb.sv
@@ -147,6 +147,11 @@
   initial force dut.rst_core_n = 1'b1;
 `endif
 
+  // The output clamp flag misses its reset, which the STATUS read must show.
+`ifdef UNRESET_CLIPPED
+  initial force dut.u_packet.output_clipped = 1'bx;
+`endif
+
   // ------------------------------------------------------------------
   // Probe
   // ------------------------------------------------------------------
@@ -240,6 +245,45 @@
     end
   endtask
 
+  // A READ_REG of STATUS on open ports. The probe checks its response for unknown bits, and
+  // the output clamp flag must read 0, since only a corrected sample sets it.
+  task automatic read_status(string after, ref logic clock);
+    logic [31:0] request;
+    logic [31:0] response [$];
+    request = {4'd2, 4'd0, 8'h5A, 8'h00, 8'h08};
+    @(posedge clock);
+    #0.001;
+    s_obs_tdata  = request;
+    s_obs_tuser  = 1'b1;
+    s_obs_tlast  = 1'b1;
+    s_obs_tvalid = 1'b1;
+    @(negedge clock);
+    if (s_obs_tready !== 1'b1) begin
+      $error("s_obs_tready is %b when the STATUS read after %s is offered", s_obs_tready, after);
+      sequence_errors++;
+    end
+    @(posedge clock);
+    #0.001;
+    s_obs_tvalid = 1'b0;
+    s_obs_tdata  = 'x;
+    s_obs_tuser  = 1'bx;
+    s_obs_tlast  = 1'bx;
+    for (int cycles = 0; cycles < 32 && response.size() < 2; cycles++) begin
+      @(negedge clock);
+      if (m_sts_tvalid === 1'b1) response.push_back(m_sts_tdata);
+    end
+    if (response.size() != 2 || response[0] !== request) begin
+      $error("STATUS read after %s: %0d response words, header %h", after, response.size(),
+             response.size() > 0 ? response[0] : 32'hx);
+      sequence_errors++;
+    end else if ($isunknown(response[1]) || response[1][11] !== 1'b0) begin
+      $error("STATUS read after %s returns %h, output_clipped must read 0", after, response[1]);
+      sequence_errors++;
+    end else begin
+      $display("STATUS read after %s returns %h", after, response[1]);
+    end
+  endtask
+
   function automatic string pad(string text, int width);
     string padded = text;
     while (padded.len() < width) padded = {padded, " "};
@@ -292,6 +336,7 @@
       end
       wait_open("rst_n rose", "clk_rf", OPEN_LIMIT, clk_rf);
     join
+    read_status("rst_n", clk_rf);
     repeat (RUN_CYCLES_RF) @(posedge clk_rf);
 
     // Switch to clk_bb
@@ -306,6 +351,7 @@
     wait_open("the ports closed", "clk_bb", REOPEN_LIMIT, clk_bb);
     #0.001;
     window = WINDOW_BB;
+    read_status("the switch to clk_bb", clk_bb);
     repeat (RUN_CYCLES_BB) @(posedge clk_bb);
 
     report();
