// -----------------------------------------------------------------------------
// hse_cdc.sv
// Register request and interrupt clock crossing
// -----------------------------------------------------------------------------

module hse_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hist_clk,
  input  logic        hist_rst_n,
  input  logic        hist_rst_sync_n,
  input  logic        scan_mode,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [11:2] host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        host_done,
  output logic        link_ready,
  output logic        hist_reset_seen,
  output logic        sweep_done_hclk,
  output logic        sweep_saturated_hclk,
  output logic        sweep_dropped_hclk,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack,
  input  logic        sweep_done,
  input  logic        sweep_saturated,
  input  logic        sweep_dropped
);

  // ---------------------------------------------------------------------------
  // Resets of the crossing
  // ---------------------------------------------------------------------------

  // The toggles and their synchronizers are cleared only while both resets
  // are asserted, so that a reset of one domain alone never flips a toggle.
  // Each half then ends a transfer cut by that reset by a handshake through
  // the samplers below (Specification, section 24).
  logic host_link_rst_n;
  logic hist_link_rst_n;

  hse_reset_sample u_host_link_reset (
    .clk        (hclk),
    .clear_n    (hresetn | hist_rst_n),
    .d          (1'b1),
    .bypass_n   (hresetn & hist_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (host_link_rst_n)
  );

  hse_reset_sample u_hist_link_reset (
    .clk        (hist_clk),
    .clear_n    (hresetn | hist_rst_n),
    .d          (1'b1),
    .bypass_n   (hresetn & hist_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (hist_link_rst_n)
  );

  // Port resets sampled by the clock of each half
  logic hist_running;
  logic host_bus_run;
  logic hist_bus_run;
  logic hist_half_run;
  logic hist_half_run_hclk;

  hse_reset_sample u_hist_running (
    .clk        (hclk),
    .clear_n    (1'b1),
    .d          (hist_rst_n),
    .bypass_n   (hist_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (hist_running)
  );

  assign hist_reset_seen = ~hist_running;

  hse_reset_sample u_host_bus_sample (
    .clk        (hclk),
    .clear_n    (1'b1),
    .d          (hresetn),
    .bypass_n   (hresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (host_bus_run)
  );

  hse_reset_sample u_hist_bus_sample (
    .clk        (hist_clk),
    .clear_n    (1'b1),
    .d          (hresetn),
    .bypass_n   (hresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (hist_bus_run)
  );

  hse_reset_sample u_hist_run_sample (
    .clk        (hist_clk),
    .clear_n    (1'b1),
    .d          (hist_rst_n),
    .bypass_n   (hist_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (hist_half_run)
  );

  hse_sync u_hist_half_sync (
    .clk   (hclk),
    .rst_n (host_link_rst_n),
    .d     (hist_half_run),
    .q     (hist_half_run_hclk)
  );

  // ---------------------------------------------------------------------------
  // Host half (hclk)
  // ---------------------------------------------------------------------------

  logic        req_toggle;
  logic        req_sent;
  logic        req_new;
  logic        ack_synced;
  logic        ack_seen;
  logic        outstanding;
  logic        abandon;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic        done_synced;
  logic        done_seen;
  logic        ack_toggle;
  logic        done_toggle;
  logic [31:0] held_rdata;
  logic        held_saturated;
  logic        held_dropped;

  // New requests wait until the bus reset has passed its sampler and the
  // hist half has left its own reset
  always_ff @(posedge hclk or negedge host_link_rst_n) begin
    if (!host_link_rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= host_bus_run & hist_half_run_hclk;
    end
  end

  // req_toggle alone decides whether a request is sent. A bus reset can end
  // host_req at any phase, so the fields are loaded at every edge while the
  // crossing is idle, and the edge that flips the toggle loads them with it.
  always_ff @(posedge hclk or negedge host_link_rst_n) begin
    if (!host_link_rst_n) begin
      req_toggle <= 1'b0;
      req_sent   <= 1'b0;
    end else begin
      if (host_req) begin
        req_toggle <= ~req_toggle;
      end
      req_sent <= req_toggle;
    end
  end

  assign req_new = req_toggle ^ req_sent;

  always_ff @(posedge hclk) begin
    if (!outstanding && !req_new) begin
      held_write <= host_write;
      held_addr  <= host_addr;
      held_wdata <= host_wdata;
    end
  end

  hse_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (host_link_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  assign host_done = ack_synced ^ ack_seen;

  always_ff @(posedge hclk or negedge host_link_rst_n) begin
    if (!host_link_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
    end
  end

  // A request that a hist reset cuts gets no acknowledge. It is given up once
  // the hist half is seen in reset, which then drops it if it is still on
  // its way.
  assign abandon = ~hist_half_run_hclk;

  always_ff @(posedge hclk or negedge host_link_rst_n) begin
    if (!host_link_rst_n) begin
      outstanding <= 1'b0;
    end else if (host_done || abandon) begin
      outstanding <= 1'b0;
    end else if (req_new) begin
      outstanding <= 1'b1;
    end
  end

  // Read data is held in the hist half and is only sampled with host_done
  assign host_rdata = held_rdata;

  // Sweep done
  hse_sync u_done_sync (
    .clk   (hclk),
    .rst_n (host_link_rst_n),
    .d     (done_toggle),
    .q     (done_synced)
  );

  assign sweep_done_hclk = done_synced ^ done_seen;

  // Sampled by hclk only with sweep_done_hclk, and held from the toggle for a
  // whole sweep, so the flags need no synchronizer of their own
  assign sweep_saturated_hclk = held_saturated;
  assign sweep_dropped_hclk   = held_dropped;

  always_ff @(posedge hclk or negedge host_link_rst_n) begin
    if (!host_link_rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_synced;
    end
  end

  // ---------------------------------------------------------------------------
  // Hist half (hist_clk)
  // ---------------------------------------------------------------------------

  logic req_synced;
  logic req_seen;
  logic req_taken;
  logic busy;
  logic done_pending;

  hse_sync u_req_sync (
    .clk   (hist_clk),
    .rst_n (hist_link_rst_n),
    .d     (req_toggle),
    .q     (req_synced)
  );

  // While the hist half is in reset a request is dropped as it arrives
  assign reg_req   = (req_synced ^ req_seen) & hist_half_run;
  assign reg_write = held_write;
  assign reg_addr  = held_addr;
  assign reg_wdata = held_wdata;

  always_ff @(posedge hist_clk or negedge hist_link_rst_n) begin
    if (!hist_link_rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_synced;
    end
  end

  // busy follows from the two toggles, so that the acknowledge alone decides
  // the end of a transfer. A hist reset gives up the transfer by taking the
  // acknowledge's parity, without a flip.
  always_ff @(posedge hist_clk or negedge hist_link_rst_n) begin
    if (!hist_link_rst_n) begin
      req_taken  <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (!hist_half_run) begin
      req_taken  <= ack_toggle;
    end else if (reg_req) begin
      req_taken  <= ~req_taken;
    end else if (busy && reg_ack) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  assign busy = req_taken ^ ack_toggle;

  // Loaded in every busy cycle from a register block output that no reset
  // clears, so the read data of an acknowledge is in place a cycle before it
  always_ff @(posedge hist_clk) begin
    if (busy) begin
      held_rdata <= reg_rdata;
    end
  end

  // The flags are loaded a cycle before the toggle flips. done_pending is
  // cleared with the result buffer, so a hist reset either lets a swap
  // through with its flags settled or drops it whole.
  always_ff @(posedge hist_clk or negedge hist_rst_sync_n) begin
    if (!hist_rst_sync_n) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= sweep_done;
    end
  end

  always_ff @(posedge hist_clk) begin
    if (sweep_done) begin
      held_saturated <= sweep_saturated;
      held_dropped   <= sweep_dropped;
    end
  end

  // A swap taken while the hist half samples hresetn at 0 is lost
  always_ff @(posedge hist_clk or negedge hist_link_rst_n) begin
    if (!hist_link_rst_n) begin
      done_toggle <= 1'b0;
    end else if (done_pending && hist_bus_run) begin
      done_toggle <= ~done_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing rules
  // ---------------------------------------------------------------------------

  one_request_outstanding : assert property (
    @(posedge hclk) disable iff (!host_link_rst_n)
    host_req |-> !outstanding && !req_new
  );

  held_request_stable : assert property (
    @(posedge hclk) disable iff (!host_link_rst_n)
    (outstanding || req_new) |=> $stable({held_write, held_addr, held_wdata})
  );

  held_request_stable_at_hist : assert property (
    @(posedge hist_clk) disable iff (!hist_link_rst_n || !host_link_rst_n)
    busy |=> $stable({held_write, held_addr, held_wdata})
  );

  held_rdata_stable_at_done : assert property (
    @(posedge hclk) disable iff (!host_link_rst_n || !hist_link_rst_n)
    host_done |-> $stable(held_rdata)
  );

  no_request_while_busy : assert property (
    @(posedge hist_clk) disable iff (!hist_link_rst_n)
    reg_req |-> !busy
  );

  held_saturated_stable_at_done : assert property (
    @(posedge hclk) disable iff (!host_link_rst_n || !hist_link_rst_n)
    sweep_done_hclk |-> $stable(held_saturated)
  );

  held_dropped_stable_at_done : assert property (
    @(posedge hclk) disable iff (!host_link_rst_n || !hist_link_rst_n)
    sweep_done_hclk |-> $stable(held_dropped)
  );

  done_only_when_outstanding : assert property (
    @(posedge hclk) disable iff (!host_link_rst_n || scan_mode)
    host_done |-> outstanding || abandon || !host_bus_run
  );

  // Orders of the resets (Specification, section 24)
  // A request can meet the register block in reset only in the cycles before
  // the hist half samples the assertion, never after the release
  no_request_in_hist_reset : assert property (
    @(posedge hist_clk)
    reg_req |-> hist_half_run && (hist_rst_sync_n || $past(hist_rst_sync_n, 3))
  );

  no_acknowledge_in_hist_reset : assert property (
    @(posedge hist_clk) disable iff (!hist_link_rst_n)
    !hist_half_run |=> $stable(ack_toggle)
  );

  no_done_without_swap : assert property (
    @(posedge hist_clk) disable iff (!hist_link_rst_n)
    $changed(done_toggle) |-> $past(done_pending && hist_bus_run)
  );

  // link_ready rose at the last edge from the sample that u_hist_half_sync
  // took two edges before it, or an edge earlier where its first flop
  // resolved late
  host_half_after_hist_half : assert property (
    @(posedge hclk) disable iff (scan_mode)
    $rose(link_ready) |-> $past(hist_half_run, 3) || $past(hist_half_run, 4)
  );

  abandon_after_hist_half_reset : assert property (
    @(posedge hclk) disable iff (!host_link_rst_n || scan_mode)
    $fell(outstanding) && !$past(host_done) |-> $past(!hist_half_run_hclk)
  );

endmodule
