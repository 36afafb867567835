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
  // Reset of each half
  // ---------------------------------------------------------------------------

  logic host_side_rst_n;
  logic hist_side_rst_n;
  logic hist_running;

  // Either reset clears both halves, so the toggles of a pair always restart
  // equal. Each half is cleared just after an edge of its own clock, the hist
  // half first, and the host half only once the hist half is in reset, so
  // that no register of the other domain sees a half change without a clock
  // (Specification, section 23).
  hse_reset_sample u_host_side_reset (
    .clk        (hclk),
    .clear_n    (1'b1),
    .d          (hist_side_rst_n),
    .bypass_n   (hresetn & hist_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (host_side_rst_n)
  );

  // host_reset_q reaches only the bypass, where scan mode selects hresetn
  // itself, so it has no effect in either mode. The metal-only change keeps
  // its cell in the chain, and the RTL keeps the register with it.
  logic host_reset_q;
  logic host_reset_n;

  always_ff @(posedge hclk) begin
    host_reset_q <= hresetn;
  end

  assign host_reset_n = scan_mode ? hresetn : host_reset_q;

  // hresetn is sampled straight from the port, so that the hist half is in
  // reset before a request that the bus reset cuts can reach the register
  // block. The hist reset still clears it without a clock, with the units
  // that it serves.
  hse_reset_sample u_hist_side_reset (
    .clk        (hist_clk),
    .clear_n    (hist_rst_sync_n),
    .d          (hresetn),
    .bypass_n   (host_reset_n & hist_rst_sync_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (hist_side_rst_n)
  );

  // hist_rst_n is sampled, not applied, so that HIST_RESET changes only
  // just after an hclk edge
  hse_reset_sample u_hist_running (
    .clk        (hclk),
    .clear_n    (1'b1),
    .d          (hist_rst_n),
    .bypass_n   (hist_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (hist_running)
  );

  assign hist_reset_seen = ~hist_running;

  // ---------------------------------------------------------------------------
  // Host half (hclk)
  // ---------------------------------------------------------------------------

  logic        req_toggle;
  logic        ack_synced;
  logic        ack_seen;
  logic        outstanding;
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

  always_ff @(posedge hclk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      req_toggle <= 1'b0;
      held_write <= 1'b0;
      held_addr  <= '0;
      held_wdata <= '0;
    end else if (host_req) begin
      req_toggle <= ~req_toggle;
      held_write <= host_write;
      held_addr  <= host_addr;
      held_wdata <= host_wdata;
    end
  end

  hse_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (host_side_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  assign host_done = ack_synced ^ ack_seen;

  always_ff @(posedge hclk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
    end
  end

  always_ff @(posedge hclk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      outstanding <= 1'b0;
    end else if (host_req) begin
      outstanding <= 1'b1;
    end else if (host_done) begin
      outstanding <= 1'b0;
    end
  end

  // Read data is held in the hist half and is only sampled with host_done
  assign host_rdata = held_rdata;

  // Sweep done
  hse_sync u_done_sync (
    .clk   (hclk),
    .rst_n (host_side_rst_n),
    .d     (done_toggle),
    .q     (done_synced)
  );

  assign sweep_done_hclk = done_synced ^ done_seen;

  // Sampled by hclk only with sweep_done_hclk, and held from the toggle for a
  // whole sweep, so the flags need no synchronizer of their own
  assign sweep_saturated_hclk = held_saturated;
  assign sweep_dropped_hclk   = held_dropped;

  always_ff @(posedge hclk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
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
  logic busy;

  hse_sync u_req_sync (
    .clk   (hist_clk),
    .rst_n (hist_side_rst_n),
    .d     (req_toggle),
    .q     (req_synced)
  );

  assign reg_req   = req_synced ^ req_seen;
  assign reg_write = held_write;
  assign reg_addr  = held_addr;
  assign reg_wdata = held_wdata;

  always_ff @(posedge hist_clk or negedge hist_side_rst_n) begin
    if (!hist_side_rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_synced;
    end
  end

  // An ack that arrives while not busy belongs to a request abandoned by a reset
  always_ff @(posedge hist_clk or negedge hist_side_rst_n) begin
    if (!hist_side_rst_n) begin
      busy       <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (reg_req) begin
      busy       <= 1'b1;
    end else if (busy && reg_ack) begin
      busy       <= 1'b0;
      ack_toggle <= ~ack_toggle;
    end
  end

  // No reset, so that a read answered just before a hist reset is returned
  // whole. The host half samples it only after an ack.
  always_ff @(posedge hist_clk) begin
    if (!reg_req && busy && reg_ack) begin
      held_rdata <= reg_rdata;
    end
  end

  always_ff @(posedge hist_clk or negedge hist_side_rst_n) begin
    if (!hist_side_rst_n) begin
      done_toggle <= 1'b0;
    end else if (sweep_done) begin
      done_toggle <= ~done_toggle;
    end
  end

  // No reset, so that a hist reset can't change the flags while hclk samples
  // them. Every flip of the toggle loads them first.
  always_ff @(posedge hist_clk) begin
    if (sweep_done) begin
      held_saturated <= sweep_saturated;
      held_dropped   <= sweep_dropped;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing rules
  // ---------------------------------------------------------------------------

  one_request_outstanding : assert property (
    @(posedge hclk) disable iff (!host_side_rst_n)
    host_req |-> !outstanding
  );

  held_request_stable : assert property (
    @(posedge hclk) disable iff (!host_side_rst_n)
    outstanding |=> $stable({held_write, held_addr, held_wdata})
  );

  held_request_stable_at_hist : assert property (
    @(posedge hist_clk) disable iff (!hist_side_rst_n || !host_side_rst_n)
    busy |=> $stable({held_write, held_addr, held_wdata})
  );

  held_rdata_stable_at_done : assert property (
    @(posedge hclk) disable iff (!host_side_rst_n || !hist_side_rst_n)
    host_done |-> $stable(held_rdata)
  );

  no_request_while_busy : assert property (
    @(posedge hist_clk) disable iff (!hist_side_rst_n)
    reg_req |-> !busy
  );

  held_saturated_stable_at_done : assert property (
    @(posedge hclk) disable iff (!host_side_rst_n || !hist_side_rst_n)
    sweep_done_hclk |-> $stable(held_saturated)
  );

  held_dropped_stable_at_done : assert property (
    @(posedge hclk) disable iff (!host_side_rst_n || !hist_side_rst_n)
    sweep_done_hclk |-> $stable(held_dropped)
  );

  done_only_when_outstanding : assert property (
    @(posedge hclk) disable iff (!host_side_rst_n)
    host_done |-> outstanding
  );

  host_half_reset_after_hist_half : assert property (
    @(posedge hclk)
    $fell(host_side_rst_n) && !scan_mode |-> !hist_side_rst_n
  );

endmodule
