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
  output logic        hist_reset_held,
  output logic        sweep_done_hclk,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack,
  input  logic        sweep_done
);

  // ---------------------------------------------------------------------------
  // Reset of each half
  // ---------------------------------------------------------------------------

  logic host_side_rst_n;
  logic host_receive_rst_n;
  logic hist_side_rst_n;

  // hresetn reaches the crossing through hclk registers rather than from the
  // port, whose 9 ns input delay leaves no room in the bound of a crossing.
  // The hist_clk half samples the first copy, and the request pair clears
  // only at the third, when the hist_clk half has been held in reset for at
  // least a hist_clk cycle. So the clear of req_toggle is never taken as a
  // request, and no held field moves under a request in flight.
  logic host_reset_q;
  logic host_reset_mid;
  logic host_reset_late;
  logic host_reset_n;
  logic host_clear_n;

  always_ff @(posedge hclk) begin
    host_reset_q    <= hresetn;
    host_reset_mid  <= host_reset_q;
    host_reset_late <= host_reset_mid;
  end

  // In scan mode these registers are scan flops, so the port itself resets
  // the crossing and shifting can't reset the flops behind them
  assign host_reset_n = scan_mode ? hresetn : host_reset_q;
  assign host_clear_n = scan_mode ? hresetn : (hresetn | host_reset_late);

  // Request pair and link: either reset clears it, so the toggles of the pair
  // restart equal
  hse_reset_sync u_host_side_reset (
    .clk        (hclk),
    .rst_n      (host_clear_n & hist_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (host_side_rst_n)
  );

  // Acknowledge and sweep-done receivers: hresetn alone, at the first copy,
  // ahead of the clear of their toggles in the hist_clk half. hist_rst_n
  // clears only the toggles, so no clear pulses host_done or sweep_done_hclk
  // between edges. The change of a toggle reaches u_ahb two hclk edges after
  // the assertion, while HIST_RESET holds it off.
  hse_reset_sync u_host_receive_reset (
    .clk        (hclk),
    .rst_n      (host_reset_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (host_receive_rst_n)
  );

  // hresetn takes effect in the hist_clk half just after a hist_clk edge, so
  // a request at the register block is never cut between edges. The hist_clk
  // reset clears the synchronizer without a clock, so that this half never
  // leaves reset before the registers it serves.
  logic hist_host_run;

  hse_sync u_hist_side_reset (
    .clk   (hist_clk),
    .rst_n (hist_rst_sync_n),
    .d     (host_reset_q),
    .q     (hist_host_run)
  );

  assign hist_side_rst_n = scan_mode ? (hresetn & hist_rst_sync_n) : hist_host_run;

  // HIST_RESET rises at the assertion of hist_rst_n and falls at a rising
  // edge. hist_reset_held, which LINK_STATUS reads, is its value after each
  // rising edge.
  hse_reset_status u_hist_running (
    .clk        (hclk),
    .rst_n      (hist_rst_n),
    .scan_mode  (scan_mode),
    .reset_seen (hist_reset_seen),
    .reset_held (hist_reset_held)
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
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic        done_synced;
  logic        done_seen;
  logic        ack_toggle;
  logic        done_toggle;
  logic [31:0] held_rdata;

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
      req_sent   <= 1'b0;
    end else begin
      if (host_req) begin
        req_toggle <= ~req_toggle;
      end
      req_sent <= req_toggle;
    end
  end

  assign req_new = req_toggle ^ req_sent;

  // hresetn can end host_req at any phase, so req_toggle alone decides
  // whether a request goes out. The fields are loaded at every edge while the
  // crossing is idle, from u_ahb registers that no reset clears, and the edge
  // that flips the toggle loads them with it.
  always_ff @(posedge hclk) begin
    if (!outstanding && !req_new) begin
      held_write <= host_write;
      held_addr  <= host_addr;
      held_wdata <= host_wdata;
    end
  end

  hse_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (host_receive_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  assign host_done = ack_synced ^ ack_seen;

  always_ff @(posedge hclk or negedge host_receive_rst_n) begin
    if (!host_receive_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
    end
  end

  always_ff @(posedge hclk or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      outstanding <= 1'b0;
    end else if (host_done) begin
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
    .rst_n (host_receive_rst_n),
    .d     (done_toggle),
    .q     (done_synced)
  );

  assign sweep_done_hclk = done_synced ^ done_seen;

  always_ff @(posedge hclk or negedge host_receive_rst_n) begin
    if (!host_receive_rst_n) begin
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

  // No reset, so that hist_rst_n can't clear the data of a read whose
  // acknowledge u_ahb takes at the edge at which HIST_RESET rises
  always_ff @(posedge hist_clk) begin
    if (busy && reg_ack) begin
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

  // ---------------------------------------------------------------------------
  // Crossing rules
  // ---------------------------------------------------------------------------

  one_request_outstanding : assert property (
    @(posedge hclk) disable iff (!host_side_rst_n)
    host_req |-> !outstanding && !req_new
  );

  held_request_stable : assert property (
    @(posedge hclk) disable iff (!host_side_rst_n)
    (outstanding || req_new) |=> $stable({held_write, held_addr, held_wdata})
  );

  held_request_stable_at_hist : assert property (
    @(posedge hist_clk) disable iff (!hist_side_rst_n || !host_side_rst_n)
    busy |=> $stable({held_write, held_addr, held_wdata})
  );

  held_rdata_stable_at_done : assert property (
    @(posedge hclk) disable iff (!host_receive_rst_n || !hist_side_rst_n)
    host_done |-> $stable(held_rdata)
  );

  no_request_while_busy : assert property (
    @(posedge hist_clk) disable iff (!hist_side_rst_n)
    reg_req |-> !busy
  );

  done_only_when_outstanding : assert property (
    @(posedge hclk) disable iff (!host_side_rst_n || !host_receive_rst_n)
    host_done |-> outstanding
  );

  // Order of the hresetn clears
  hist_half_reset_first : assert property (
    @(posedge hclk) disable iff (scan_mode || !hist_rst_n)
    $fell(host_side_rst_n) |-> !hist_side_rst_n
  );

endmodule
