// -----------------------------------------------------------------------------
// hse_regs.sv
// Configuration, status and event counters
// -----------------------------------------------------------------------------

module hse_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              req,
  input  logic              write,
  input  logic [11:2]       addr,
  input  logic [31:0]       wdata,
  output logic [31:0]       rdata,
  output logic              ack,

  output logic              rd_req,
  output logic [6:0]        rd_index,
  input  logic [31:0]       rd_data,
  input  logic              rd_ack,

  output logic              ctrl_enable,
  output logic              ctrl_clear,
  output logic              ctrl_hold,
  output logic              clear_req,
  output logic [3:0][15:0]  fraction,
  output logic [31:0][9:0]  win_first,
  output logic [31:0][9:0]  win_last,
  output logic [31:0]       win_enable,

  input  logic [2:0]        hit_inc,
  input  logic [3:0]        drop_pulse,
  input  logic [3:0]        stall,
  input  logic              frame_pulse,
  input  logic              wave_pulse,
  input  logic [31:0]       sweep_cycles,

  input  logic              init_busy,
  input  logic              sweep_busy,
  input  logic              clear_busy,
  input  logic              clear_pending,
  input  logic              swap_pending,
  input  logic              front,
  input  logic              frame_enable,
  input  logic [3:0]        markers
);

  // The gates of registers with a reset value are also open during reset.
  // A simulation that starts with the reset already low sees no falling edge,
  // and such a register would then keep its random start value.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam logic [11:2] ADDR_CTRL         = 10'h000;
  localparam logic [11:2] ADDR_STATUS       = 10'h001;
  localparam logic [11:2] ADDR_FRAME_COUNT  = 10'h005;
  localparam logic [11:2] ADDR_WAVE_COUNT   = 10'h006;
  localparam logic [11:2] ADDR_HIT_COUNT    = 10'h007;
  localparam logic [11:2] ADDR_DROP_COUNT   = 10'h008;
  localparam logic [11:2] ADDR_STALL_COUNT  = 10'h009;
  localparam logic [11:2] ADDR_SWEEP_CYCLES = 10'h00A;

  localparam logic [3:0][15:0] FRACTION_RESET = {16'hFFFF, 16'hC000, 16'h8000, 16'h4000};

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  // The address and data come from hclk registers that the handshake holds
  // stable while req is seen. They are captured once, so the crossing ends at
  // these registers and the decode runs a cycle later from hist_clk
  // registers. The acknowledge follows one cycle later than the request.
  logic        request_valid;
  logic        request_write;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;

  logic request_clk;

  hse_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (req || in_reset),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= write;
      request_addr  <= addr;
      request_wdata <= wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic       is_fraction;
  logic       is_window;
  logic       is_result;
  logic       reg_write;
  logic [1:0] fraction_index;
  logic [4:0] window_index;

  assign is_fraction    = (request_addr[11:4] == 8'h04);
  assign is_window      = (request_addr[11:7] == 5'h01);
  assign is_result      = request_addr[11];
  assign fraction_index = request_addr[3:2];
  assign window_index   = request_addr[6:2];
  assign reg_write      = request_valid & request_write;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_clear  <= 1'b0;
      ctrl_hold   <= 1'b0;
      clear_req   <= 1'b0;
    end else begin
      clear_req <= 1'b0;
      if (reg_write && request_addr == ADDR_CTRL) begin
        ctrl_enable <= request_wdata[0];
        ctrl_clear  <= request_wdata[1];
        ctrl_hold   <= request_wdata[2];
        clear_req   <= request_wdata[3];
      end
    end
  end

  // Each fraction and window register has a clock gate of its own, which
  // opens only in the cycle of a write to it
  for (genvar k = 0; k < 4; k++) begin : g_fraction
    logic fraction_clk;

    hse_clock_gate u_gate (
      .clk     (clk),
      .enable  ((reg_write && is_fraction && (fraction_index == 2'(k))) || in_reset),
      .scan_en (scan_en),
      .gclk    (fraction_clk)
    );

    logic [15:0] value;

    always_ff @(posedge fraction_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= FRACTION_RESET[k];
      end else begin
        value <= request_wdata[15:0];
      end
    end

    assign fraction[k] = value;
  end

  for (genvar k = 0; k < 32; k++) begin : g_window
    logic window_clk;

    hse_clock_gate u_gate (
      .clk     (clk),
      .enable  ((reg_write && is_window && (window_index == 5'(k))) || in_reset),
      .scan_en (scan_en),
      .gclk    (window_clk)
    );

    logic [9:0] first;
    logic [9:0] last;
    logic       enable;

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        first  <= '0;
        last   <= '0;
        enable <= 1'b0;
      end else begin
        first  <= request_wdata[9:0];
        last   <= request_wdata[25:16];
        enable <= request_wdata[31];
      end
    end

    assign win_first[k]  = first;
    assign win_last[k]   = last;
    assign win_enable[k] = enable;
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // Events are registered once to keep the hit_valid input path off the adders
  logic [2:0]  hit_inc_q;
  logic [2:0]  drop_inc_q;
  logic        stall_q;
  logic        frame_q;
  logic        wave_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_inc_q  <= '0;
      drop_inc_q <= '0;
      stall_q    <= 1'b0;
      frame_q    <= 1'b0;
      wave_q     <= 1'b0;
    end else begin
      hit_inc_q  <= hit_inc;
      drop_inc_q <= 3'(drop_pulse[0]) + 3'(drop_pulse[1]) + 3'(drop_pulse[2]) + 3'(drop_pulse[3]);
      stall_q    <= |stall;
      frame_q    <= frame_pulse;
      wave_q     <= wave_pulse;
    end
  end

  // Each counter is kept as two halves of 16 bits. A flag registered beside
  // the low half marks it at 0xFFFC or above, so the carry into the high
  // half needs only the two low bits and the increment of at most 4. No
  // carry chain is longer than 16 bits, and the value is exact in every cycle.
  localparam int COUNTERS    = 5;
  localparam int HIT_EVENTS  = 0;
  localparam int DROP_EVENTS = 1;
  localparam int STALLS      = 2;
  localparam int FRAMES      = 3;
  localparam int WAVES       = 4;

  logic [COUNTERS-1:0][2:0]  count_inc;
  logic [COUNTERS-1:0]       count_clear;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       count_near_wrap;
  logic [COUNTERS-1:0][15:0] next_low;
  logic [COUNTERS-1:0][15:0] next_high;
  logic [COUNTERS-1:0][2:0]  low_bits;
  logic [COUNTERS-1:0]       carry;

  assign count_inc[HIT_EVENTS]  = hit_inc_q;
  assign count_inc[DROP_EVENTS] = drop_inc_q;
  assign count_inc[STALLS]      = 3'(stall_q);
  assign count_inc[FRAMES]      = 3'(frame_q);
  assign count_inc[WAVES]       = 3'(wave_q);

  // The waveform count of a frame restarts after the frame end
  assign count_clear = COUNTERS'(frame_q) << WAVES;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      low_bits[k]  = {1'b0, count_low[k][1:0]} + count_inc[k];
      carry[k]     = count_near_wrap[k] & low_bits[k][2];
      next_low[k]  = count_low[k] + 16'(count_inc[k]);
      next_high[k] = count_high[k] + 16'(carry[k]);
    end
  end

  // The high half of each counter is clocked only on a carry or a clear. The
  // low half is clocked only on an event or a clear, except that of the hit
  // counter, which takes hits in most cycles of a frame.
  logic [COUNTERS-1:0] low_enable;
  logic [COUNTERS-1:0] high_enable;
  logic [COUNTERS-1:0] low_clk;
  logic [COUNTERS-1:0] high_clk;

  assign low_clk[HIT_EVENTS] = clk;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    assign low_enable[k]  = count_clear[k] || (count_inc[k] != '0);
    assign high_enable[k] = count_clear[k] || carry[k];

    if (k != HIT_EVENTS) begin : g_low_gate
      hse_clock_gate u_gate (
        .clk     (clk),
        .enable  (low_enable[k] || in_reset),
        .scan_en (scan_en),
        .gclk    (low_clk[k])
      );
    end

    hse_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (high_enable[k] || in_reset),
      .scan_en (scan_en),
      .gclk    (high_clk[k])
    );

    logic [15:0] low;
    logic        near_wrap;
    logic [15:0] high;

    always_ff @(posedge low_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        low       <= '0;
        near_wrap <= 1'b0;
      end else if (count_clear[k]) begin
        low       <= '0;
        near_wrap <= 1'b0;
      end else begin
        low       <= next_low[k];
        near_wrap <= &next_low[k][15:2];
      end
    end

    always_ff @(posedge high_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        high <= '0;
      end else if (count_clear[k]) begin
        high <= '0;
      end else begin
        high <= next_high[k];
      end
    end

    assign count_low[k]       = low;
    assign count_near_wrap[k] = near_wrap;
    assign count_high[k]      = high;
  end

  // A waveform end in the cycle of the frame end belongs to the ended frame
  logic [31:0] wave_count;
  logic        wave_count_clk;

  hse_clock_gate u_wave_count_gate (
    .clk     (clk),
    .enable  (frame_q || in_reset),
    .scan_en (scan_en),
    .gclk    (wave_count_clk)
  );

  always_ff @(posedge wave_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_count <= '0;
    end else begin
      wave_count <= {next_high[WAVES], next_low[WAVES]};
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic        result_wait;
  logic        result_read;

  assign result_read = is_result & ~request_write;

  assign ctrl_value   = {28'h0, clear_pending | clear_busy, ctrl_hold, ctrl_clear, ctrl_enable};
  assign status_value = {20'h0, markers, 2'b00, frame_enable, front, swap_pending, clear_busy, sweep_busy, init_busy};

  always_comb begin
    read_value = '0;
    if (is_fraction) begin
      read_value[15:0] = fraction[fraction_index];
    end else if (is_window) begin
      read_value[9:0]   = win_first[window_index];
      read_value[25:16] = win_last[window_index];
      read_value[31]    = win_enable[window_index];
    end else begin
      case (request_addr)
        ADDR_CTRL:         read_value = ctrl_value;
        ADDR_STATUS:       read_value = status_value;
        ADDR_FRAME_COUNT:  read_value = {count_high[FRAMES], count_low[FRAMES]};
        ADDR_WAVE_COUNT:   read_value = wave_count;
        ADDR_HIT_COUNT:    read_value = {count_high[HIT_EVENTS], count_low[HIT_EVENTS]};
        ADDR_DROP_COUNT:   read_value = {count_high[DROP_EVENTS], count_low[DROP_EVENTS]};
        ADDR_STALL_COUNT:  read_value = {count_high[STALLS], count_low[STALLS]};
        ADDR_SWEEP_CYCLES: read_value = sweep_cycles;
        default:           read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req      <= 1'b0;
      rd_index    <= '0;
      result_wait <= 1'b0;
    end else begin
      rd_req <= 1'b0;
      if (request_valid && result_read) begin
        rd_req      <= 1'b1;
        rd_index    <= request_addr[8:2];
        result_wait <= 1'b1;
      end else if (rd_ack) begin
        result_wait <= 1'b0;
      end
    end
  end

  logic result_done;
  logic local_done;
  logic rdata_clk;

  assign result_done = result_wait && rd_ack;
  assign local_done  = request_valid && !result_read;

  hse_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (result_done || local_done || in_reset),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= result_done || local_done;
    end
  end

  // No reset, so that the crossing can load it in any cycle of a transfer.
  // The gate runs in reset, which loads the reset value of CTRL.
  always_ff @(posedge rdata_clk) begin
    if (result_done) begin
      rdata <= rd_data;
    end else begin
      rdata <= request_write ? 32'h0 : read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Request rules
  // ---------------------------------------------------------------------------

  one_request_at_a_time : assert property (
    @(posedge clk) disable iff (!rst_n)
    req |-> !request_valid && !result_wait && !rd_req
  );

  result_ack_expected : assert property (
    @(posedge clk) disable iff (!rst_n)
    rd_ack |-> result_wait
  );

endmodule
