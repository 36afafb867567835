// ----------------------------------------------------------------------------
// hse_slot_buffer.sv
// Bank un-permute and pass 2 delay line
// ----------------------------------------------------------------------------

module hse_slot_buffer
  import hse_pkg::*;
#(
  // Pass 2 searches group 0 of a slot LATE + 2 cycles after it is in grp_*.
  // The limits are ready GROUPS + 2 cycles after it, once the other groups
  // have passed, pass 1 has registered the total and the two limit steps
  // are done, so one slot of delay (32 groups) is enough.
  parameter int LATE = GROUPS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          gather_valid,
  input  logic [SLOT_W-1:0]             gather_slot,
  input  logic [GROUP_W-1:0]            gather_group,
  input  logic [BANKS-1:0][DATA_W-1:0]  cap_data,

  output logic                          grp_valid,
  output logic [SLOT_W-1:0]             grp_slot,
  output logic [GROUP_W-1:0]            grp_group,
  output logic [BINS-1:0][COUNT_W-1:0]  grp_count,

  output logic                          late_valid,
  output logic [SLOT_W-1:0]             late_slot,
  output logic [GROUP_W-1:0]            late_group,
  output logic [BINS-1:0][COUNT_W-1:0]  late_count
);

  // --------------------------------------------------------------------------
  // Bank un-permute
  // --------------------------------------------------------------------------

  // Row 8q+j of slot s is in bank {q[0], j[2:1]} ^ s[2:0], half j[0]
  logic [BINS-1:0][COUNT_W-1:0] unpermuted;
  logic [BANK_W-1:0]            bank_base;

  assign bank_base = {gather_group[0], 2'b00} ^ gather_slot[BANK_W-1:0];

  always_comb begin
    for (int j = 0; j < BINS; j++) begin
      unpermuted[j] = cap_data[BANK_W'(j / 2) ^ bank_base][COUNT_W*(j % 2) +: COUNT_W];
    end
  end

  // --------------------------------------------------------------------------
  // Stage valid flags
  // --------------------------------------------------------------------------

  // Stage 0 is grp_*, stage LATE is late_*
  logic [LATE:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATE-1:0], gather_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic line_enable;
  logic line_clk;

  assign line_enable = gather_valid || (|stage_valid[LATE-1:0]);

  hse_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_enable),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  logic [LATE:0][SLOT_W-1:0]             stage_slot;
  logic [LATE:0][GROUP_W-1:0]            stage_group;
  logic [LATE:0][BINS-1:0][COUNT_W-1:0]  stage_count;

  always_ff @(posedge line_clk) begin
    stage_slot  <= {stage_slot[LATE-1:0], gather_slot};
    stage_group <= {stage_group[LATE-1:0], gather_group};
    stage_count <= {stage_count[LATE-1:0], unpermuted};
  end

  assign grp_valid  = stage_valid[0];
  assign grp_slot   = stage_slot[0];
  assign grp_group  = stage_group[0];
  assign grp_count  = stage_count[0];

  assign late_valid = stage_valid[LATE];
  assign late_slot  = stage_slot[LATE];
  assign late_group = stage_group[LATE];
  assign late_count = stage_count[LATE];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Groups in order, one per cycle
  group_in_order: assert property (
    @(posedge clk) disable iff (!rst_n)
    gather_valid && (gather_group != '0)
      |-> $past(gather_valid)
          && (gather_group == $past(gather_group) + 1'b1)
          && (gather_slot == $past(gather_slot))
  ) else $error("slot buffer: group %0d of slot %0d out of order", gather_group, gather_slot);

endmodule
