ECO 3 RTL change against release 1.4, applied by make eco3-src with patch -p1 after the ECO 2 patch

--- a/rtl/hse_ahb.sv
+++ b/rtl/hse_ahb.sv
@@ -32,9 +32,8 @@
   input  logic        sweep_dropped_hclk
 );
 
-  // hist_reset_seen rises asynchronously to hclk. Every state change that it
-  // decides moves a single state bit (WAIT or ERROR_FIRST), so a late edge
-  // resolves to one of the two legal states.
+  // hist_reset_seen comes from an hclk synchronizer, so it changes just after
+  // an edge like any other state input
   typedef enum logic [2:0] {
     IDLE         = 3'b000,
     LOCAL        = 3'b001,
@@ -174,6 +173,7 @@
   logic saturated_enable;
   logic dropped_status;
   logic dropped_enable;
+  logic sweep_set;
   logic dropped_set;
   logic local_write;
   logic status_write;
@@ -183,11 +183,15 @@
   assign status_write = local_write & (data_addr == ADDR_IRQ_STATUS[11:2]);
   assign enable_write = local_write & (data_addr == ADDR_IRQ_ENABLE[11:2]);
 
+  // A pulse that a hist reset may have started is dropped. Any pulse that
+  // such a reset starts reaches this gate after HIST_RESET has risen.
+  assign sweep_set = sweep_done_hclk & ~hist_reset_seen;
+
   // A sweep done in the cycle of a clearing write wins
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       irq_status <= 1'b0;
-    end else if (sweep_done_hclk) begin
+    end else if (sweep_set) begin
       irq_status <= 1'b1;
     end else if (status_write && hwdata[0]) begin
       irq_status <= 1'b0;
@@ -197,7 +201,7 @@
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       saturated_status <= 1'b0;
-    end else if (sweep_done_hclk && sweep_saturated_hclk) begin
+    end else if (sweep_set && sweep_saturated_hclk) begin
       saturated_status <= 1'b1;
     end else if (status_write && hwdata[1]) begin
       saturated_status <= 1'b0;
@@ -207,7 +211,7 @@
   // The dropped flag changes at any phase of hclk while the pulse is low. It
   // must reach the status register through this one gate alone, which the
   // pulse holds at 0, so that no edge of the flag can glitch the register.
-  assign dropped_set = sweep_done_hclk & sweep_dropped_hclk;
+  assign dropped_set = sweep_set & sweep_dropped_hclk;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
--- a/rtl/hse_cdc.sv
+++ b/rtl/hse_cdc.sv
@@ -42,17 +42,23 @@
   logic hist_side_rst_n;
   logic hist_running;
 
-  // Either reset clears both halves, so the toggles of a pair always restart equal
-  hse_reset_sync u_host_side_reset (
+  // Either reset clears both halves, so the toggles of a pair always restart
+  // equal. Each half is cleared just after an edge of its own clock, the hist
+  // half first, and the host half only once the hist half is in reset, so
+  // that no register of the other domain sees a half change without a clock
+  // (Specification, section 23).
+  hse_reset_sample u_host_side_reset (
     .clk        (hclk),
-    .rst_n      (hresetn & hist_rst_n),
+    .clear_n    (1'b1),
+    .d          (hist_side_rst_n),
+    .bypass_n   (hresetn & hist_rst_n),
     .scan_mode  (scan_mode),
     .rst_sync_n (host_side_rst_n)
   );
 
-  // The hist_clk half takes hresetn from an hclk register rather than from the
-  // port, so that the crossing starts at a clock edge and not after the 9 ns
-  // input delay of the bus. Its reset then asserts up to one hclk cycle late.
+  // host_reset_q reaches only the bypass, where scan mode selects hresetn
+  // itself, so it has no effect in either mode. The metal-only change keeps
+  // its cell in the chain, and the RTL keeps the register with it.
   logic host_reset_q;
   logic host_reset_n;
 
@@ -60,22 +66,28 @@
     host_reset_q <= hresetn;
   end
 
-  // In scan mode that register is a scan flop, so the port itself resets
-  // this half and shifting can't reset the flops behind it
   assign host_reset_n = scan_mode ? hresetn : host_reset_q;
 
-  // Chained behind the hist_clk reset synchronizer so that this half never
-  // leaves reset before the registers it serves
-  hse_reset_sync u_hist_side_reset (
+  // hresetn is sampled straight from the port, so that the hist half is in
+  // reset before a request that the bus reset cuts can reach the register
+  // block. The hist reset still clears it without a clock, with the units
+  // that it serves.
+  hse_reset_sample u_hist_side_reset (
     .clk        (hist_clk),
-    .rst_n      (host_reset_n & hist_rst_sync_n),
+    .clear_n    (hist_rst_sync_n),
+    .d          (hresetn),
+    .bypass_n   (host_reset_n & hist_rst_sync_n),
     .scan_mode  (scan_mode),
     .rst_sync_n (hist_side_rst_n)
   );
 
-  hse_reset_sync u_hist_running (
+  // hist_rst_n is sampled, not applied, so that HIST_RESET changes only
+  // just after an hclk edge
+  hse_reset_sample u_hist_running (
     .clk        (hclk),
-    .rst_n      (hist_rst_n),
+    .clear_n    (1'b1),
+    .d          (hist_rst_n),
+    .bypass_n   (hist_rst_n),
     .scan_mode  (scan_mode),
     .rst_sync_n (hist_running)
   );
@@ -209,12 +221,18 @@
     if (!hist_side_rst_n) begin
       busy       <= 1'b0;
       ack_toggle <= 1'b0;
-      held_rdata <= '0;
     end else if (reg_req) begin
       busy       <= 1'b1;
     end else if (busy && reg_ack) begin
       busy       <= 1'b0;
       ack_toggle <= ~ack_toggle;
+    end
+  end
+
+  // No reset, so that a read answered just before a hist reset is returned
+  // whole. The host half samples it only after an ack.
+  always_ff @(posedge hist_clk) begin
+    if (!reg_req && busy && reg_ack) begin
       held_rdata <= reg_rdata;
     end
   end
@@ -280,4 +298,9 @@
     host_done |-> outstanding
   );
 
+  host_half_reset_after_hist_half : assert property (
+    @(posedge hclk)
+    $fell(host_side_rst_n) && !scan_mode |-> !hist_side_rst_n
+  );
+
 endmodule
--- a/rtl/hse_reset_sample.sv
+++ b/rtl/hse_reset_sample.sv
@@ -0,0 +1,38 @@
+// -----------------------------------------------------------------------------
+// hse_reset_sample.sv
+// Sampled reset with scan bypass
+// -----------------------------------------------------------------------------
+
+// A reset that is sampled on its way in, so that it asserts as well as releases
+// just after an edge of clk. clear_n still clears both flops at once where the
+// reset of the other domain must reach them without a clock.
+module hse_reset_sample (
+  input  logic clk,
+  input  logic clear_n,
+  input  logic d,
+  input  logic bypass_n,
+  input  logic scan_mode,
+  output logic rst_sync_n
+);
+
+  logic stage;
+  logic released;
+
+  always_ff @(posedge clk or negedge clear_n) begin
+    if (!clear_n) begin
+      stage    <= 1'b0;
+      released <= 1'b0;
+    end else begin
+      stage    <= d;
+      released <= stage;
+    end
+  end
+
+  sg13g2_mux2_1 u_bypass (
+    .A0 (released),
+    .A1 (bypass_n),
+    .S  (scan_mode),
+    .X  (rst_sync_n)
+  );
+
+endmodule
