ECO 2 RTL change against release 1.3, applied by make eco2-src with patch -p1 after the low-power patch

--- a/rtl/hse.sv
+++ b/rtl/hse.sv
@@ -79,6 +79,7 @@
   logic                        datapath_busy;
   logic                        sweep_done;
   logic                        sweep_saturated;
+  logic                        sweep_dropped;
   logic                        swap_pending;
   logic                        front;
 
@@ -427,6 +428,7 @@
     .datapath_busy   (datapath_busy),
     .sweep_done      (sweep_done),
     .sweep_saturated (sweep_saturated),
+    .sweep_dropped   (sweep_dropped),
     .swap_pending    (swap_pending),
     .front           (front),
     .rd_req          (rd_req),
@@ -498,6 +500,7 @@
   logic        hist_reset_seen;
   logic        sweep_done_hclk;
   logic        sweep_saturated_hclk;
+  logic        sweep_dropped_hclk;
 
   hse_ahb u_ahb (
     .hclk                 (hclk),
@@ -522,7 +525,8 @@
     .link_ready           (link_ready),
     .hist_reset_seen      (hist_reset_seen),
     .sweep_done_hclk      (sweep_done_hclk),
-    .sweep_saturated_hclk (sweep_saturated_hclk)
+    .sweep_saturated_hclk (sweep_saturated_hclk),
+    .sweep_dropped_hclk   (sweep_dropped_hclk)
   );
 
   hse_cdc u_cdc (
@@ -542,6 +546,7 @@
     .hist_reset_seen      (hist_reset_seen),
     .sweep_done_hclk      (sweep_done_hclk),
     .sweep_saturated_hclk (sweep_saturated_hclk),
+    .sweep_dropped_hclk   (sweep_dropped_hclk),
     .reg_req              (reg_req),
     .reg_write            (reg_write),
     .reg_addr             (reg_addr),
@@ -549,7 +554,8 @@
     .reg_rdata            (reg_rdata),
     .reg_ack              (reg_ack),
     .sweep_done           (sweep_done),
-    .sweep_saturated      (sweep_saturated)
+    .sweep_saturated      (sweep_saturated),
+    .sweep_dropped        (sweep_dropped)
   );
 
 endmodule
--- a/rtl/hse_ahb.sv
+++ b/rtl/hse_ahb.sv
@@ -28,7 +28,8 @@
   input  logic        link_ready,
   input  logic        hist_reset_seen,
   input  logic        sweep_done_hclk,
-  input  logic        sweep_saturated_hclk
+  input  logic        sweep_saturated_hclk,
+  input  logic        sweep_dropped_hclk
 );
 
   // hist_reset_seen rises asynchronously to hclk. Every state change that it
@@ -171,6 +172,9 @@
   logic irq_enable;
   logic saturated_status;
   logic saturated_enable;
+  logic dropped_status;
+  logic dropped_enable;
+  logic dropped_set;
   logic local_write;
   logic status_write;
   logic enable_write;
@@ -200,13 +204,30 @@
     end
   end
 
+  // The dropped flag changes at any phase of hclk while the pulse is low. It
+  // must reach the status register through this one gate alone, which the
+  // pulse holds at 0, so that no edge of the flag can glitch the register.
+  assign dropped_set = sweep_done_hclk & sweep_dropped_hclk;
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      dropped_status <= 1'b0;
+    end else if (dropped_set) begin
+      dropped_status <= 1'b1;
+    end else if (status_write && hwdata[2]) begin
+      dropped_status <= 1'b0;
+    end
+  end
+
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       irq_enable       <= 1'b0;
       saturated_enable <= 1'b0;
+      dropped_enable   <= 1'b0;
     end else if (enable_write) begin
       irq_enable       <= hwdata[0];
       saturated_enable <= hwdata[1];
+      dropped_enable   <= hwdata[2];
     end
   end
 
@@ -214,7 +235,8 @@
     if (!hresetn) begin
       irq <= 1'b0;
     end else begin
-      irq <= (irq_status & irq_enable) | (saturated_status & saturated_enable);
+      irq <= (irq_status & irq_enable) | (saturated_status & saturated_enable)
+           | (dropped_status & dropped_enable);
     end
   end
 
@@ -227,8 +249,8 @@
   always_comb begin
     local_data = '0;
     case (data_addr)
-      ADDR_IRQ_STATUS[11:2]:  local_data[1:0] = {saturated_status, irq_status};
-      ADDR_IRQ_ENABLE[11:2]:  local_data[1:0] = {saturated_enable, irq_enable};
+      ADDR_IRQ_STATUS[11:2]:  local_data[2:0] = {dropped_status, saturated_status, irq_status};
+      ADDR_IRQ_ENABLE[11:2]:  local_data[2:0] = {dropped_enable, saturated_enable, irq_enable};
       ADDR_LINK_STATUS[11:2]: local_data[0] = hist_reset_seen;
       default:                local_data    = '0;
     endcase
--- a/rtl/hse_cdc.sv
+++ b/rtl/hse_cdc.sv
@@ -21,6 +21,7 @@
   output logic        hist_reset_seen,
   output logic        sweep_done_hclk,
   output logic        sweep_saturated_hclk,
+  output logic        sweep_dropped_hclk,
 
   output logic        reg_req,
   output logic        reg_write,
@@ -29,7 +30,8 @@
   input  logic [31:0] reg_rdata,
   input  logic        reg_ack,
   input  logic        sweep_done,
-  input  logic        sweep_saturated
+  input  logic        sweep_saturated,
+  input  logic        sweep_dropped
 );
 
   // ---------------------------------------------------------------------------
@@ -97,6 +99,7 @@
   logic        done_toggle;
   logic [31:0] held_rdata;
   logic        held_saturated;
+  logic        held_dropped;
 
   always_ff @(posedge hclk or negedge host_side_rst_n) begin
     if (!host_side_rst_n) begin
@@ -161,8 +164,9 @@
   assign sweep_done_hclk = done_synced ^ done_seen;
 
   // Sampled by hclk only with sweep_done_hclk, and held from the toggle for a
-  // whole sweep, so the flag needs no synchronizer of its own
+  // whole sweep, so the flags need no synchronizer of their own
   assign sweep_saturated_hclk = held_saturated;
+  assign sweep_dropped_hclk   = held_dropped;
 
   always_ff @(posedge hclk or negedge host_side_rst_n) begin
     if (!host_side_rst_n) begin
@@ -223,11 +227,12 @@
     end
   end
 
-  // No reset, so that a hist reset can't change the flag while hclk samples
-  // it. Every flip of the toggle loads it first.
+  // No reset, so that a hist reset can't change the flags while hclk samples
+  // them. Every flip of the toggle loads them first.
   always_ff @(posedge hist_clk) begin
     if (sweep_done) begin
       held_saturated <= sweep_saturated;
+      held_dropped   <= sweep_dropped;
     end
   end
 
@@ -265,6 +270,11 @@
     sweep_done_hclk |-> $stable(held_saturated)
   );
 
+  held_dropped_stable_at_done : assert property (
+    @(posedge hclk) disable iff (!host_side_rst_n || !hist_side_rst_n)
+    sweep_done_hclk |-> $stable(held_dropped)
+  );
+
   done_only_when_outstanding : assert property (
     @(posedge hclk) disable iff (!host_side_rst_n)
     host_done |-> outstanding
--- a/rtl/hse_result_buf.sv
+++ b/rtl/hse_result_buf.sv
@@ -33,6 +33,7 @@
   output logic                     datapath_busy,
   output logic                     sweep_done,
   output logic                     sweep_saturated,
+  output logic                     sweep_dropped,
   output logic                     swap_pending,
   output logic                     front,
 
@@ -233,6 +234,29 @@
   end
 
   // --------------------------------------------------------------------------
+  // Dropped swaps
+  // --------------------------------------------------------------------------
+
+  // The record of a drop lasts until the next swap taken. sweep_dropped is
+  // one cycle behind it, so in the sweep_done cycle of a swap it still holds
+  // the record that the swap cleared.
+  logic drop_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_seen     <= 1'b0;
+      sweep_dropped <= 1'b0;
+    end else begin
+      sweep_dropped <= drop_seen;
+      if (swap_drop) begin
+        drop_seen <= 1'b1;
+      end else if (swap_now) begin
+        drop_seen <= 1'b0;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Macro ports
   // --------------------------------------------------------------------------
 
@@ -375,4 +399,9 @@
     last_write |-> !swap_pending
   ) else $error("result buffer: slot 31 written with a swap still pending");
 
+  drop_apart_from_swap: assert property (
+    @(posedge clk) disable iff (!rst_n)
+    !(swap_now && swap_drop)
+  ) else $error("result buffer: a swap taken and dropped in one cycle");
+
 endmodule
