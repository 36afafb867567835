ECO 1 RTL change against release 1.0, applied by make eco1-src with patch -p1

--- a/rtl/hse.sv
+++ b/rtl/hse.sv
@@ -78,6 +78,7 @@
   logic                        result_init;
   logic                        datapath_busy;
   logic                        sweep_done;
+  logic                        sweep_saturated;
   logic                        swap_pending;
   logic                        front;
 
@@ -400,32 +401,33 @@
   logic        rd_ack;
 
   hse_result_buf u_result_buf (
-    .clk           (hist_clk),
-    .rst_n         (hist_rst_sync_n),
-    .result_init   (result_init),
-    .ctrl_hold     (ctrl_hold),
-    .sweep_start   (sweep_start),
-    .slot_valid    (slot_valid),
-    .slot_index    (slot_index),
-    .s0            (s0),
-    .peak_row      (peak_row),
-    .peak_count    (peak_count),
-    .saturated     (saturated),
-    .pct_valid     (pct_valid),
-    .pct_slot      (pct_slot),
-    .pct_row       (pct_row),
-    .post_valid    (post_valid),
-    .post_slot     (post_slot),
-    .post_mean     (post_mean),
-    .post_sigma    (post_sigma),
-    .datapath_busy (datapath_busy),
-    .sweep_done    (sweep_done),
-    .swap_pending  (swap_pending),
-    .front         (front),
-    .rd_req        (rd_req),
-    .rd_index      (rd_index),
-    .rd_data       (rd_data),
-    .rd_ack        (rd_ack)
+    .clk             (hist_clk),
+    .rst_n           (hist_rst_sync_n),
+    .result_init     (result_init),
+    .ctrl_hold       (ctrl_hold),
+    .sweep_start     (sweep_start),
+    .slot_valid      (slot_valid),
+    .slot_index      (slot_index),
+    .s0              (s0),
+    .peak_row        (peak_row),
+    .peak_count      (peak_count),
+    .saturated       (saturated),
+    .pct_valid       (pct_valid),
+    .pct_slot        (pct_slot),
+    .pct_row         (pct_row),
+    .post_valid      (post_valid),
+    .post_slot       (post_slot),
+    .post_mean       (post_mean),
+    .post_sigma      (post_sigma),
+    .datapath_busy   (datapath_busy),
+    .sweep_done      (sweep_done),
+    .sweep_saturated (sweep_saturated),
+    .swap_pending    (swap_pending),
+    .front           (front),
+    .rd_req          (rd_req),
+    .rd_index        (rd_index),
+    .rd_data         (rd_data),
+    .rd_ack          (rd_ack)
   );
 
   // ---------------------------------------------------------------------------
@@ -489,55 +491,59 @@
   logic        link_ready;
   logic        hist_reset_seen;
   logic        sweep_done_hclk;
+  logic        sweep_saturated_hclk;
 
   hse_ahb u_ahb (
-    .hclk            (hclk),
-    .hresetn         (hresetn),
-    .hsel            (hsel),
-    .haddr           (haddr),
-    .htrans          (htrans),
-    .hwrite          (hwrite),
-    .hsize           (hsize),
-    .hready          (hready),
-    .hwdata          (hwdata),
-    .hrdata          (hrdata),
-    .hreadyout       (hreadyout),
-    .hresp           (hresp),
-    .irq             (irq),
-    .host_req        (host_req),
-    .host_write      (host_write),
-    .host_addr       (host_addr),
-    .host_wdata      (host_wdata),
-    .host_rdata      (host_rdata),
-    .host_done       (host_done),
-    .link_ready      (link_ready),
-    .hist_reset_seen (hist_reset_seen),
-    .sweep_done_hclk (sweep_done_hclk)
+    .hclk                 (hclk),
+    .hresetn              (hresetn),
+    .hsel                 (hsel),
+    .haddr                (haddr),
+    .htrans               (htrans),
+    .hwrite               (hwrite),
+    .hsize                (hsize),
+    .hready               (hready),
+    .hwdata               (hwdata),
+    .hrdata               (hrdata),
+    .hreadyout            (hreadyout),
+    .hresp                (hresp),
+    .irq                  (irq),
+    .host_req             (host_req),
+    .host_write           (host_write),
+    .host_addr            (host_addr),
+    .host_wdata           (host_wdata),
+    .host_rdata           (host_rdata),
+    .host_done            (host_done),
+    .link_ready           (link_ready),
+    .hist_reset_seen      (hist_reset_seen),
+    .sweep_done_hclk      (sweep_done_hclk),
+    .sweep_saturated_hclk (sweep_saturated_hclk)
   );
 
   hse_cdc u_cdc (
-    .hclk            (hclk),
-    .hresetn         (hresetn),
-    .hist_clk        (hist_clk),
-    .hist_rst_n      (hist_rst_n),
-    .hist_rst_sync_n (hist_rst_sync_n),
-    .scan_mode       (scan_mode),
-    .host_req        (host_req),
-    .host_write      (host_write),
-    .host_addr       (host_addr),
-    .host_wdata      (host_wdata),
-    .host_rdata      (host_rdata),
-    .host_done       (host_done),
-    .link_ready      (link_ready),
-    .hist_reset_seen (hist_reset_seen),
-    .sweep_done_hclk (sweep_done_hclk),
-    .reg_req         (reg_req),
-    .reg_write       (reg_write),
-    .reg_addr        (reg_addr),
-    .reg_wdata       (reg_wdata),
-    .reg_rdata       (reg_rdata),
-    .reg_ack         (reg_ack),
-    .sweep_done      (sweep_done)
+    .hclk                 (hclk),
+    .hresetn              (hresetn),
+    .hist_clk             (hist_clk),
+    .hist_rst_n           (hist_rst_n),
+    .hist_rst_sync_n      (hist_rst_sync_n),
+    .scan_mode            (scan_mode),
+    .host_req             (host_req),
+    .host_write           (host_write),
+    .host_addr            (host_addr),
+    .host_wdata           (host_wdata),
+    .host_rdata           (host_rdata),
+    .host_done            (host_done),
+    .link_ready           (link_ready),
+    .hist_reset_seen      (hist_reset_seen),
+    .sweep_done_hclk      (sweep_done_hclk),
+    .sweep_saturated_hclk (sweep_saturated_hclk),
+    .reg_req              (reg_req),
+    .reg_write            (reg_write),
+    .reg_addr             (reg_addr),
+    .reg_wdata            (reg_wdata),
+    .reg_rdata            (reg_rdata),
+    .reg_ack              (reg_ack),
+    .sweep_done           (sweep_done),
+    .sweep_saturated      (sweep_saturated)
   );
 
 endmodule
--- a/rtl/hse_ahb.sv
+++ b/rtl/hse_ahb.sv
@@ -27,7 +27,8 @@
   input  logic        host_done,
   input  logic        link_ready,
   input  logic        hist_reset_seen,
-  input  logic        sweep_done_hclk
+  input  logic        sweep_done_hclk,
+  input  logic        sweep_saturated_hclk
 );
 
   // hist_reset_seen rises asynchronously to hclk. Every state change that it
@@ -168,9 +169,15 @@
 
   logic irq_status;
   logic irq_enable;
+  logic saturated_status;
+  logic saturated_enable;
   logic local_write;
+  logic status_write;
+  logic enable_write;
 
-  assign local_write = (state == LOCAL) & data_write;
+  assign local_write  = (state == LOCAL) & data_write;
+  assign status_write = local_write & (data_addr == ADDR_IRQ_STATUS[11:2]);
+  assign enable_write = local_write & (data_addr == ADDR_IRQ_ENABLE[11:2]);
 
   // A sweep done in the cycle of a clearing write wins
   always_ff @(posedge hclk or negedge hresetn) begin
@@ -178,16 +185,28 @@
       irq_status <= 1'b0;
     end else if (sweep_done_hclk) begin
       irq_status <= 1'b1;
-    end else if (local_write && data_addr == ADDR_IRQ_STATUS[11:2] && hwdata[0]) begin
+    end else if (status_write && hwdata[0]) begin
       irq_status <= 1'b0;
     end
   end
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      irq_enable <= 1'b0;
-    end else if (local_write && data_addr == ADDR_IRQ_ENABLE[11:2]) begin
-      irq_enable <= hwdata[0];
+      saturated_status <= 1'b0;
+    end else if (sweep_done_hclk && sweep_saturated_hclk) begin
+      saturated_status <= 1'b1;
+    end else if (status_write && hwdata[1]) begin
+      saturated_status <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      irq_enable       <= 1'b0;
+      saturated_enable <= 1'b0;
+    end else if (enable_write) begin
+      irq_enable       <= hwdata[0];
+      saturated_enable <= hwdata[1];
     end
   end
 
@@ -195,7 +214,7 @@
     if (!hresetn) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_status & irq_enable;
+      irq <= (irq_status & irq_enable) | (saturated_status & saturated_enable);
     end
   end
 
@@ -208,8 +227,8 @@
   always_comb begin
     local_data = '0;
     case (data_addr)
-      ADDR_IRQ_STATUS[11:2]:  local_data[0] = irq_status;
-      ADDR_IRQ_ENABLE[11:2]:  local_data[0] = irq_enable;
+      ADDR_IRQ_STATUS[11:2]:  local_data[1:0] = {saturated_status, irq_status};
+      ADDR_IRQ_ENABLE[11:2]:  local_data[1:0] = {saturated_enable, irq_enable};
       ADDR_LINK_STATUS[11:2]: local_data[0] = hist_reset_seen;
       default:                local_data    = '0;
     endcase
--- a/rtl/hse_cdc.sv
+++ b/rtl/hse_cdc.sv
@@ -20,6 +20,7 @@
   output logic        link_ready,
   output logic        hist_reset_seen,
   output logic        sweep_done_hclk,
+  output logic        sweep_saturated_hclk,
 
   output logic        reg_req,
   output logic        reg_write,
@@ -27,7 +28,8 @@
   output logic [31:0] reg_wdata,
   input  logic [31:0] reg_rdata,
   input  logic        reg_ack,
-  input  logic        sweep_done
+  input  logic        sweep_done,
+  input  logic        sweep_saturated
 );
 
   // ---------------------------------------------------------------------------
@@ -94,6 +96,7 @@
   logic        ack_toggle;
   logic        done_toggle;
   logic [31:0] held_rdata;
+  logic        held_saturated;
 
   always_ff @(posedge hclk or negedge host_side_rst_n) begin
     if (!host_side_rst_n) begin
@@ -157,6 +160,10 @@
 
   assign sweep_done_hclk = done_synced ^ done_seen;
 
+  // Sampled by hclk only with sweep_done_hclk, and held from the toggle for a
+  // whole sweep, so the flag needs no synchronizer of its own
+  assign sweep_saturated_hclk = held_saturated;
+
   always_ff @(posedge hclk or negedge host_side_rst_n) begin
     if (!host_side_rst_n) begin
       done_seen <= 1'b0;
@@ -216,6 +223,14 @@
     end
   end
 
+  // No reset, so that a hist reset can't change the flag while hclk samples
+  // it. Every flip of the toggle loads it first.
+  always_ff @(posedge hist_clk) begin
+    if (sweep_done) begin
+      held_saturated <= sweep_saturated;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Crossing rules
   // ---------------------------------------------------------------------------
@@ -245,6 +260,11 @@
     reg_req |-> !busy
   );
 
+  held_saturated_stable_at_done : assert property (
+    @(posedge hclk) disable iff (!host_side_rst_n || !hist_side_rst_n)
+    sweep_done_hclk |-> $stable(held_saturated)
+  );
+
   done_only_when_outstanding : assert property (
     @(posedge hclk) disable iff (!host_side_rst_n)
     host_done |-> outstanding
--- a/rtl/hse_result_buf.sv
+++ b/rtl/hse_result_buf.sv
@@ -31,6 +31,7 @@
 
   output logic                     datapath_busy,
   output logic                     sweep_done,
+  output logic                     sweep_saturated,
   output logic                     swap_pending,
   output logic                     front,
 
@@ -185,6 +186,29 @@
   assign datapath_busy = sweep_active || init_active;
 
   // --------------------------------------------------------------------------
+  // Saturation of a sweep
+  // --------------------------------------------------------------------------
+
+  // The flag of a completed back buffer is kept until the next one completes,
+  // so a swap that HOLD defers still reports the sweep that it shows
+  logic saturated_seen;
+  logic saturated_write;
+
+  assign saturated_write = even_write && saturated;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_seen  <= 1'b0;
+      sweep_saturated <= 1'b0;
+    end else if (last_write) begin
+      saturated_seen  <= 1'b0;
+      sweep_saturated <= saturated_seen;
+    end else if (saturated_write) begin
+      saturated_seen  <= 1'b1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Macro ports
   // --------------------------------------------------------------------------
 
@@ -289,6 +313,17 @@
                   && $stable(peak_row) && $stable(peak_count) && $stable(saturated)
   ) else $error("result buffer: pass 1 outputs changed before the deferred write");
 
+  // Saturation flag
+  no_word_at_last_write: assert property (
+    @(posedge clk) disable iff (!rst_n)
+    last_write |-> !even_write
+  ) else $error("result buffer: word 2s written in the cycle that completes the buffer");
+
+  flag_set_before_done: assert property (
+    @(posedge clk) disable iff (!rst_n)
+    sweep_done |-> !last_write
+  ) else $error("result buffer: sweep done in the cycle of a completing write");
+
   // Init, sweep and swap order
   quiet_during_init: assert property (
     @(posedge clk) disable iff (!rst_n)
