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
  input  logic        sweep_done_hclk,
  input  logic        sweep_saturated_hclk,
  input  logic        sweep_dropped_hclk
);

  // hist_reset_seen comes from an hclk synchronizer, so it changes just after
  // an edge like any other state input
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
  logic        launch_pending;
  logic        data_taken;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic        phase_done;
  logic        write_done;

  // A new address phase is sampled wherever the current data phase ends
  // A hist write ends in the cycle that its acknowledge is seen, since it
  // returns no data and its request left a cycle later than a read's
  assign write_done = (state == WAIT) & data_write & host_done & ~hist_reset_seen;

  assign phase_done = (state == IDLE)
                    | (state == LOCAL)
                    | (state == RESPOND)
                    | (state == ERROR_SECOND)
                    | write_done;

  state_t next_state;

  always_comb begin
    if (!start) begin
      next_state = IDLE;
    end else if (is_error) begin
      next_state = ERROR_FIRST;
    end else if (is_local) begin
      next_state = LOCAL;
    end else begin
      next_state = WAIT;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        WAIT: begin
          if (hist_reset_seen) begin
            state <= ERROR_FIRST;
          end else if (write_done) begin
            state <= next_state;
          end else if (host_done) begin
            state <= RESPOND;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= next_state;
        end
      endcase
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

  // ---------------------------------------------------------------------------
  // Request to the hist domain
  // ---------------------------------------------------------------------------

  // The request waits for the crossing, which is ready a few cycles after
  // either reset while this logic serves the first transfer at once. A write
  // leaves only after its data have been taken into write_data at an earlier
  // edge. A bus reset near the edge that takes HWDATA has then cleared the
  // state before the request can leave, so the crossing never holds data
  // that a master clearing HWDATA at its reset changed at that edge.
  assign host_req   = (state == WAIT) & launch_pending & (data_taken | ~data_write)
                    & link_ready & ~hist_reset_seen;
  assign host_write = data_write;
  assign host_addr  = data_addr;
  assign host_wdata = write_data;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_taken <= 1'b0;
    end else begin
      data_taken <= (state == WAIT) & ~write_done;
    end
  end

  // No reset, like the address above
  always_ff @(posedge hclk) begin
    if (state == WAIT) begin
      write_data <= hwdata;
    end
  end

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
    end else if (state == WAIT && host_done && !data_write) begin
      read_data <= host_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt registers
  // ---------------------------------------------------------------------------

  logic irq_status;
  logic irq_enable;
  logic saturated_status;
  logic saturated_enable;
  logic dropped_status;
  logic dropped_enable;
  logic sweep_set;
  logic dropped_set;
  logic local_write;
  logic status_write;
  logic enable_write;

  assign local_write  = (state == LOCAL) & data_write;
  assign status_write = local_write & (data_addr == ADDR_IRQ_STATUS[11:2]);
  assign enable_write = local_write & (data_addr == ADDR_IRQ_ENABLE[11:2]);

  // A swap that reaches this side while HIST_RESET is 1 sets none of its bits
  assign sweep_set = sweep_done_hclk & ~hist_reset_seen;

  // A sweep done in the cycle of a clearing write wins
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 1'b0;
    end else if (sweep_set) begin
      irq_status <= 1'b1;
    end else if (status_write && hwdata[0]) begin
      irq_status <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      saturated_status <= 1'b0;
    end else if (sweep_set && sweep_saturated_hclk) begin
      saturated_status <= 1'b1;
    end else if (status_write && hwdata[1]) begin
      saturated_status <= 1'b0;
    end
  end

  // The dropped flag changes at any phase of hclk while the pulse is low. It
  // must reach the status register through this one gate alone, which the
  // pulse holds at 0, so that no edge of the flag can glitch the register.
  assign dropped_set = sweep_set & sweep_dropped_hclk;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      dropped_status <= 1'b0;
    end else if (dropped_set) begin
      dropped_status <= 1'b1;
    end else if (status_write && hwdata[2]) begin
      dropped_status <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable       <= 1'b0;
      saturated_enable <= 1'b0;
      dropped_enable   <= 1'b0;
    end else if (enable_write) begin
      irq_enable       <= hwdata[0];
      saturated_enable <= hwdata[1];
      dropped_enable   <= hwdata[2];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_status & irq_enable) | (saturated_status & saturated_enable)
           | (dropped_status & dropped_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    case (data_addr)
      ADDR_IRQ_STATUS[11:2]:  local_data[2:0] = {dropped_status, saturated_status, irq_status};
      ADDR_IRQ_ENABLE[11:2]:  local_data[2:0] = {dropped_enable, saturated_enable, irq_enable};
      ADDR_LINK_STATUS[11:2]: local_data[0] = hist_reset_seen;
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

endmodule
