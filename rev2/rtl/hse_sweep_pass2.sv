// ----------------------------------------------------------------------------
// hse_sweep_pass2.sv
// Percentile search on the delayed slot data
// ----------------------------------------------------------------------------

module hse_sweep_pass2
  import hse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [3:0][15:0]              sweep_fraction,

  input  logic                          total_valid,
  input  logic [23:0]                   total,

  input  logic                          late_valid,
  input  logic [SLOT_W-1:0]             late_slot,
  input  logic [GROUP_W-1:0]            late_group,
  input  logic [BINS-1:0][COUNT_W-1:0]  late_count,

  output logic                          pct_valid,
  output logic [SLOT_W-1:0]             pct_slot,
  output logic [3:0][ROW_W-1:0]         pct_row
);

  // The search compares against limit = (S0*F) >> 16 and takes the first row
  // whose cumulative count is above it, which is the same row as reaching
  // T = limit + 1 and saves the increment.

  localparam int FRACTIONS = 4;
  localparam int QUADS     = BINS / 4;

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------

  // S0*F is formed one byte of F a cycle, low byte first, by one multiplier
  // per fraction. Each step keeps its sum shifted down by 8, so the second
  // step leaves bits 39:16 of S0*F, which is the limit.
  logic                           limit_step;
  logic [23:0]                    limit_s0;
  logic [23:0]                    limit_factor;
  logic [FRACTIONS-1:0][7:0]      limit_digit;
  logic [FRACTIONS-1:0][23:0]     limit_carry;
  logic [FRACTIONS-1:0][31:0]     limit_sum;
  logic [FRACTIONS-1:0][23:0]     limit;

  assign limit_factor = limit_step ? limit_s0 : total;

  always_comb begin
    for (int k = 0; k < FRACTIONS; k++) begin
      limit_digit[k] = limit_step ? sweep_fraction[k][15:8] : sweep_fraction[k][7:0];
      limit_carry[k] = limit_step ? limit[k] : '0;
      limit_sum[k]   = 32'(limit_factor) * 32'(limit_digit[k]) + 32'(limit_carry[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_step <= 1'b0;
    end else begin
      limit_step <= total_valid;
    end
  end

  logic total_clk;

  hse_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (total_valid),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  logic limit_clk;

  hse_clock_gate u_limit_gate (
    .clk     (clk),
    .enable  (total_valid || limit_step),
    .scan_en (scan_en),
    .gclk    (limit_clk)
  );

  always_ff @(posedge total_clk) begin
    limit_s0 <= total;
  end

  always_ff @(posedge limit_clk) begin
    for (int k = 0; k < FRACTIONS; k++) begin
      limit[k] <= limit_sum[k][31:8];
    end
  end

  // --------------------------------------------------------------------------
  // Prefix stage 1: sums within each quad
  // --------------------------------------------------------------------------

  logic                          local_valid;
  logic [SLOT_W-1:0]             local_slot;
  logic [GROUP_W-1:0]            local_group;
  logic [BINS-1:0][17:0]         local_sum;
  logic [BINS-1:0][17:0]         local_sum_next;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      local_sum_next[4*q]   = 18'(late_count[4*q]);
      local_sum_next[4*q+1] = 18'(late_count[4*q]) + 18'(late_count[4*q+1]);
      local_sum_next[4*q+2] = local_sum_next[4*q+1] + 18'(late_count[4*q+2]);
      local_sum_next[4*q+3] = local_sum_next[4*q+1] + 18'(late_count[4*q+2]) + 18'(late_count[4*q+3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= late_valid;
    end
  end

  logic local_clk;

  hse_clock_gate u_local_gate (
    .clk     (clk),
    .enable  (late_valid),
    .scan_en (scan_en),
    .gclk    (local_clk)
  );

  always_ff @(posedge local_clk) begin
    local_slot  <= late_slot;
    local_group <= late_group;
    local_sum   <= local_sum_next;
  end

  // --------------------------------------------------------------------------
  // Prefix stage 2: add the totals of the lower quads
  // --------------------------------------------------------------------------

  logic                          prefix_valid;
  logic [SLOT_W-1:0]             prefix_slot;
  logic [GROUP_W-1:0]            prefix_group;
  logic [BINS-1:0][18:0]         prefix;
  logic [BINS-1:0][18:0]         prefix_next;
  logic [18:0]                   quad_base;

  always_comb begin
    quad_base = '0;
    for (int q = 0; q < QUADS; q++) begin
      for (int i = 0; i < 4; i++) begin
        prefix_next[4*q+i] = quad_base + 19'(local_sum[4*q+i]);
      end
      quad_base = quad_base + 19'(local_sum[4*q+3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_valid <= 1'b0;
    end else begin
      prefix_valid <= local_valid;
    end
  end

  logic prefix_clk;

  hse_clock_gate u_prefix_gate (
    .clk     (clk),
    .enable  (local_valid),
    .scan_en (scan_en),
    .gclk    (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    prefix_slot  <= local_slot;
    prefix_group <= local_group;
    prefix       <= prefix_next;
  end

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------

  // remaining holds the limit minus the counts of the earlier groups. It is
  // not negative while its fraction is still unfound, and is not used after.
  logic                            prefix_first;
  logic                            prefix_last;
  logic [FRACTIONS-1:0][23:0]      remaining;
  logic [FRACTIONS-1:0][23:0]      remaining_now;
  logic [FRACTIONS-1:0][BINS-1:0]  above;
  logic [FRACTIONS-1:0]            hit;
  logic [FRACTIONS-1:0][2:0]       hit_bin;
  logic [FRACTIONS-1:0]            found;

  assign prefix_first = prefix_group == '0;
  assign prefix_last  = prefix_group == GROUP_W'(GROUPS - 1);

  // Compare with every prefix
  always_comb begin
    for (int k = 0; k < FRACTIONS; k++) begin
      remaining_now[k] = prefix_first ? limit[k] : remaining[k];
      for (int j = 0; j < BINS; j++) begin
        above[k][j] = (remaining_now[k][23:19] == 5'd0) && (prefix[j] > remaining_now[k][18:0]);
      end
      hit[k] = above[k][BINS-1];
    end
  end

  // Lowest set bit of the thermometer code above[k]
  always_comb begin
    for (int k = 0; k < FRACTIONS; k++) begin
      hit_bin[k] = '0;
      for (int j = BINS - 1; j >= 0; j--) begin
        if (above[k][j]) begin
          hit_bin[k] = 3'(j);
        end
      end
    end
  end

  // First hit per fraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found     <= '0;
      pct_valid <= 1'b0;
    end else begin
      pct_valid <= prefix_valid && prefix_last;
      if (prefix_valid) begin
        for (int k = 0; k < FRACTIONS; k++) begin
          if (prefix_first) begin
            found[k] <= hit[k];
          end else if (hit[k]) begin
            found[k] <= 1'b1;
          end
        end
      end
    end
  end

  // An empty slot has limit 0 and no row above it, so its rows stay 0.
  logic search_clk;

  hse_clock_gate u_search_gate (
    .clk     (clk),
    .enable  (prefix_valid),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  always_ff @(posedge search_clk) begin
    pct_slot <= prefix_slot;
    for (int k = 0; k < FRACTIONS; k++) begin
      remaining[k] <= remaining_now[k] - 24'(prefix[BINS-1]);
      if (prefix_first) begin
        pct_row[k] <= hit[k] ? {prefix_group, hit_bin[k]} : '0;
      end else if (hit[k] && !found[k]) begin
        pct_row[k] <= {prefix_group, hit_bin[k]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Limits ready in time and kept until used
  logic limit_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_waiting <= 1'b0;
    end else begin
      if (limit_step) begin
        limit_waiting <= 1'b1;
      end else if (prefix_valid && prefix_first) begin
        limit_waiting <= 1'b0;
      end
    end
  end

  limit_in_time: assert property (
    @(posedge clk) disable iff (!rst_n)
    prefix_valid && prefix_first |-> limit_waiting && !limit_step
  ) else $error("pass 2: limits of slot %0d not ready for the search", prefix_slot);

  limit_not_replaced: assert property (
    @(posedge clk) disable iff (!rst_n)
    total_valid |-> !limit_waiting || (prefix_valid && prefix_first)
  ) else $error("pass 2: limits replaced before use");

endmodule
