// -----------------------------------------------------------------------------
// hse_ahb.sv
// AHB-Lite subordinate and interrupt registers
// -----------------------------------------------------------------------------

module hse_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  output logic        host_req,
  output logic        host_write,
  output logic [11:2] host_addr,
  output logic [31:0] host_wdata,
  input  logic [31:0] host_rdata,
  input  logic        host_done,
  input  logic        link_ready,
  input  logic        hist_reset_seen,
  input  logic        hist_reset_held,
  input  logic        sweep_done_hclk
);

  // hist_reset_seen rises asynchronously to hclk. Every state change that it
  // decides moves a single state bit (WAIT or ERROR_FIRST), so a late edge
  // resolves to one of the two legal states.
  typedef enum logic [2:0] {
    IDLE         = 3'b000,
    LOCAL        = 3'b001,
    WAIT         = 3'b010,
    ERROR_FIRST  = 3'b011,
    RESPOND      = 3'b110,
    ERROR_SECOND = 3'b111
  } state_t;

  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h010;

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------

  logic start;
  logic is_local;
  logic is_hist_reg;
  logic is_result;
  logic is_error;

  assign start = hsel & hready & htrans[1];

  assign is_local = (haddr == ADDR_IRQ_STATUS)
                  | (haddr == ADDR_IRQ_ENABLE)
                  | (haddr == ADDR_LINK_STATUS);

  // CTRL, STATUS, counters 0x014 to 0x028, FRACTION and WINDOW
  assign is_hist_reg = (haddr[11:3] == 9'h000)
                     | ((haddr[11:2] >= 10'h005) & (haddr[11:2] <= 10'h00A))
                     | (haddr[11:4] == 8'h04)
                     | (haddr[11:7] == 5'h01);

  assign is_result = (haddr[11:9] == 3'b100);

  assign is_error = (hsize != 3'b010)
                  | (haddr[1:0] != 2'b00)
                  | ~(is_local | is_hist_reg | is_result)
                  | (is_result & hwrite)
                  | ((is_hist_reg | is_result) & hist_reset_seen);

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------

  state_t      state;
  logic        data_write;
  logic [11:2] data_addr;
  logic [31:0] write_data;
  logic        write_ready;
  logic        write_done;
  logic        launch_pending;
  logic [31:0] read_data;
  logic        phase_done;

  // A hist write ends OKAY in the cycle in which host_done is seen, so that
  // the extra cycle before its request costs no wait state
  assign write_done = (state == WAIT) & data_write & host_done;

  // A new address phase is sampled wherever the current data phase ends
  assign phase_done = (state == IDLE)
                    | (state == LOCAL)
                    | (state == RESPOND)
                    | (state == ERROR_SECOND)
                    | write_done;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
    end else if (phase_done) begin
      if (!start) begin
        state <= IDLE;
      end else if (is_error) begin
        state <= ERROR_FIRST;
      end else if (is_local) begin
        state <= LOCAL;
      end else begin
        state <= WAIT;
      end
    end else if (state == ERROR_FIRST) begin
      state <= ERROR_SECOND;
    end else if (hist_reset_seen) begin
      state <= ERROR_FIRST;
    end else if (host_done) begin
      state <= RESPOND;
    end
  end

  // No reset, so that the fields of a hist request stay put while hresetn
  // clears the state around them. Every use waits for a state that the reset
  // leaves.
  always_ff @(posedge hclk) begin
    if (phase_done && start) begin
      data_write <= hwrite;
      data_addr  <= haddr[11:2];
    end
  end

  // HWDATA is taken at the first edge of the data phase, and a write's
  // request goes out a cycle later from this register. A master that clears
  // HWDATA at its reset then tears no request, because a reset before that
  // edge has already cleared the state that would send it.
  always_ff @(posedge hclk) begin
    if (state == WAIT) begin
      write_data <= hwdata;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= (state == WAIT) & ~phase_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Request to the hist domain
  // ---------------------------------------------------------------------------

  // The request waits for the host half of the crossing, which leaves reset a
  // few cycles after hresetn while this logic serves the first transfer at once
  assign host_req   = (state == WAIT) & launch_pending & (~data_write | write_ready) & link_ready
                    & ~hist_reset_seen;
  assign host_write = data_write;
  assign host_addr  = data_addr;
  assign host_wdata = write_data;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      launch_pending <= 1'b0;
    end else if (phase_done && start && !is_error && !is_local) begin
      launch_pending <= 1'b1;
    end else if (host_req || state != WAIT) begin
      launch_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_data <= '0;
    end else if (state == WAIT && host_done) begin
      read_data <= data_write ? 32'h0 : host_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt registers
  // ---------------------------------------------------------------------------

  logic irq_status;
  logic irq_enable;
  logic local_write;

  logic sweep_set;

  assign local_write = (state == LOCAL) & data_write;

  // A sweep done that reaches this side while HIST_RESET is 1 sets nothing,
  // so the change of done_toggle that the hist reset makes is never taken for
  // a swap. A swap still crossing at the assertion is lost with it.
  assign sweep_set = sweep_done_hclk & ~hist_reset_seen;

  // A sweep done in the cycle of a clearing write wins
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 1'b0;
    end else if (sweep_set) begin
      irq_status <= 1'b1;
    end else if (local_write && data_addr == ADDR_IRQ_STATUS[11:2] && hwdata[0]) begin
      irq_status <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= 1'b0;
    end else if (local_write && data_addr == ADDR_IRQ_ENABLE[11:2]) begin
      irq_enable <= hwdata[0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_status & irq_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    case (data_addr)
      ADDR_IRQ_STATUS[11:2]:  local_data[0] = irq_status;
      ADDR_IRQ_ENABLE[11:2]:  local_data[0] = irq_enable;
      ADDR_LINK_STATUS[11:2]: local_data[0] = hist_reset_held;
      default:                local_data    = '0;
    endcase
  end

  // Local registers are read live so that a read right behind a write sees it
  always_comb begin
    hrdata = '0;
    if (state == RESPOND) begin
      hrdata = read_data;
    end else if (state == LOCAL && !data_write) begin
      hrdata = local_data;
    end
  end

  assign hreadyout = ((state != WAIT) | write_done) & (state != ERROR_FIRST);
  assign hresp     = (state == ERROR_FIRST) | (state == ERROR_SECOND);

  // ---------------------------------------------------------------------------
  // Bus rules
  // ---------------------------------------------------------------------------

  error_takes_two_cycles : assert property (
    @(posedge hclk) disable iff (!hresetn)
    (state == ERROR_FIRST) |=> (state == ERROR_SECOND)
  );

  local_without_wait : assert property (
    @(posedge hclk) disable iff (!hresetn)
    (state == LOCAL) |-> hreadyout && !hresp
  );

  write_request_after_data : assert property (
    @(posedge hclk) disable iff (!hresetn)
    host_req && data_write |-> write_ready
  );

endmodule
