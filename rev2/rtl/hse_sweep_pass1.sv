// ----------------------------------------------------------------------------
// hse_sweep_pass1.sv
// Slot total, peak, saturation and moment sums
// ----------------------------------------------------------------------------

module hse_sweep_pass1
  import hse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          grp_valid,
  input  logic [SLOT_W-1:0]             grp_slot,
  input  logic [GROUP_W-1:0]            grp_group,
  input  logic [BINS-1:0][COUNT_W-1:0]  grp_count,

  output logic                          total_valid,
  output logic [23:0]                   total,

  output logic                          slot_valid,
  output logic [SLOT_W-1:0]             slot_index,
  output logic [23:0]                   s0,
  output logic [30:0]                   s1,
  output logic [38:0]                   s2,
  output logic [ROW_W-1:0]              peak_row,
  output logic [COUNT_W-1:0]            peak_count,
  output logic                          saturated
);

  // Moments are accumulated about row 8(q+1), the row just past the latest
  // group, rather than about row 0. Moving that reference by 8 rows needs
  // only shifted copies of the running sums, so no product with the group
  // number is formed. S1 and S2 are recovered after group 31 (reference 256):
  //   S1 = 256*S0 - Q1
  //   S2 = 65536*S0 - 512*Q1 + Q2
  // where Q1 and Q2 are the first and second moments about that reference.

  localparam int QUADS = BINS / 4;

  // --------------------------------------------------------------------------
  // Stage 1: group sums and quad maxima
  // --------------------------------------------------------------------------

  // Bin j lies 8-j rows below the reference
  logic                          sum_valid;
  logic [SLOT_W-1:0]             sum_slot;
  logic [GROUP_W-1:0]            sum_group;
  logic [21:0]                   group_moment1;
  logic [23:0]                   group_moment2;
  logic                          group_full;
  logic [QUADS-1:0][COUNT_W-1:0] quad_max;
  logic [QUADS-1:0][1:0]         quad_max_bin;

  logic [18:0]                   group_total_next;
  logic [21:0]                   group_moment1_next;
  logic [23:0]                   group_moment2_next;
  logic                          group_full_next;

  always_comb begin
    group_total_next   = '0;
    group_moment1_next = '0;
    group_moment2_next = '0;
    group_full_next    = 1'b0;
    for (int j = 0; j < BINS; j++) begin
      group_total_next   = group_total_next + 19'(grp_count[j]);
      group_moment1_next = group_moment1_next + 22'(BINS - j) * grp_count[j];
      group_moment2_next = group_moment2_next + 24'((BINS - j) * (BINS - j)) * grp_count[j];
      group_full_next    = group_full_next || (&grp_count[j]);
    end
  end

  // Quad maxima, ties to the lower row
  logic [QUADS-1:0]              low_pick;
  logic [QUADS-1:0]              high_pick;
  logic [QUADS-1:0]              upper_pick;
  logic [QUADS-1:0][COUNT_W-1:0] low_max;
  logic [QUADS-1:0][COUNT_W-1:0] high_max;
  logic [QUADS-1:0][COUNT_W-1:0] quad_max_next;
  logic [QUADS-1:0][1:0]         quad_max_bin_next;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      low_pick[q]          = grp_count[4*q+1] > grp_count[4*q];
      high_pick[q]         = grp_count[4*q+3] > grp_count[4*q+2];
      low_max[q]           = low_pick[q] ? grp_count[4*q+1] : grp_count[4*q];
      high_max[q]          = high_pick[q] ? grp_count[4*q+3] : grp_count[4*q+2];
      upper_pick[q]        = high_max[q] > low_max[q];
      quad_max_next[q]     = upper_pick[q] ? high_max[q] : low_max[q];
      quad_max_bin_next[q] = upper_pick[q] ? {1'b1, high_pick[q]} : {1'b0, low_pick[q]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      sum_valid   <= grp_valid;
      total_valid <= grp_valid && (grp_group == GROUP_W'(GROUPS - 1));
    end
  end

  // The slot total is kept in this stage rather than with the moments, so
  // that pass 2 can start its limits two cycles before the slot results.
  // Stage 1 and the slot total are clocked only for a group
  logic group_clk;

  hse_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (grp_valid),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (grp_group == '0) begin
      total <= 24'(group_total_next);
    end else begin
      total <= total + 24'(group_total_next);
    end
  end

  always_ff @(posedge group_clk) begin
    sum_slot      <= grp_slot;
    sum_group     <= grp_group;
    group_moment1 <= group_moment1_next;
    group_moment2 <= group_moment2_next;
    group_full    <= group_full_next;
    quad_max      <= quad_max_next;
    quad_max_bin  <= quad_max_bin_next;
  end

  // --------------------------------------------------------------------------
  // Stage 2: slot accumulators
  // --------------------------------------------------------------------------

  logic                     group_first;
  logic                     group_last;
  logic                     slot_ready;
  logic [SLOT_W-1:0]        total_slot;
  logic [23:0]              total_before;
  logic [31:0]              moment1;
  logic [38:0]              moment2;
  logic [COUNT_W-1:0]       max_count;
  logic [ROW_W-1:0]         max_row;
  logic                     full;

  assign group_first = sum_group == '0;
  assign group_last  = sum_group == GROUP_W'(GROUPS - 1);

  // Group maximum, ties to the lower quad
  logic                     upper_quad_pick;
  logic [COUNT_W-1:0]       group_max;
  logic [2:0]               group_max_bin;

  always_comb begin
    upper_quad_pick = quad_max[1] > quad_max[0];
    group_max       = upper_quad_pick ? quad_max[1] : quad_max[0];
    group_max_bin   = upper_quad_pick ? {1'b1, quad_max_bin[1]} : {1'b0, quad_max_bin[0]};
  end

  // Slot finished
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ready <= 1'b0;
    end else begin
      slot_ready <= sum_valid && group_last;
    end
  end

  // total_before holds the total of the groups ahead of the one in this
  // stage, and of the whole slot once group 31 has passed.
  logic accumulate_clk;

  hse_clock_gate u_accumulate_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    total_slot   <= sum_slot;
    total_before <= total;
    if (group_first) begin
      moment1   <= 32'(group_moment1);
      moment2   <= 39'(group_moment2);
      max_count <= group_max;
      max_row   <= {sum_group, group_max_bin};
      full      <= group_full;
    end else begin
      moment1   <= moment1 + 32'({total_before, 3'b0}) + 32'(group_moment1);
      moment2   <= moment2 + 39'({moment1, 4'b0}) + 39'({total_before, 6'b0}) + 39'(group_moment2);
      full      <= full || group_full;
      if (group_max > max_count) begin
        max_count <= group_max;
        max_row   <= {sum_group, group_max_bin};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: slot results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= slot_ready;
    end
  end

  // Both results wrap to their own width, which is exact because S1 and S2
  // never exceed 31 and 39 bits.
  logic result_clk;

  hse_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (slot_ready),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    slot_index <= total_slot;
    s0         <= total_before;
    s1         <= {total_before[22:0], 8'b0} - moment1[30:0];
    s2         <= {total_before[22:0], 16'b0} - {moment1[29:0], 9'b0} + moment2;
    peak_row   <= max_row;
    peak_count <= max_count;
    saturated  <= full;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Post-processing input spacing
  logic [4:0] slot_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_gap <= '1;
    end else if (slot_valid) begin
      slot_gap <= '0;
    end else if (slot_gap != '1) begin
      slot_gap <= slot_gap + 1'b1;
    end
  end

  post_input_spacing: assert property (
    @(posedge clk) disable iff (!rst_n)
    slot_valid |-> slot_gap == '1
  ) else $error("pass 1: slot results less than 32 cycles apart");

endmodule
