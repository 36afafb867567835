// -----------------------------------------------------------------------------
// hse_reset_sample.sv
// Sampled reset with scan bypass
// -----------------------------------------------------------------------------

// A reset that is sampled on its way in, so that it asserts as well as releases
// just after an edge of clk. clear_n still clears both flops at once where the
// reset of the other domain must reach them without a clock.
module hse_reset_sample (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  input  logic bypass_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage;
  logic released;

`ifndef HSE_SYNC_LATE
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= d;
      released <= stage;
    end
  end
`else
  // Simulation only. The first flop may resolve one edge late where d changed
  // or clear_n was released since the last edge. +sync_late=0 never, 1 always,
  // 2 at random.
  int unsigned late_mode = 2;
  logic        d_before;
  logic        clear_before;
  logic        late;

  initial void'($value$plusargs("sync_late=%d", late_mode));

  always @(posedge clk) begin
    d_before     <= d;
    clear_before <= clear_n;
  end

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      late = ((d !== d_before) || (clear_before !== 1'b1))
          && (late_mode == 1 || (late_mode == 2 && $urandom_range(1) == 1));
      if (!late) begin
        stage <= d;
      end
      released <= stage;
    end
  end
`endif

  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (bypass_n),
    .S  (scan_mode),
    .X  (rst_sync_n)
  );

endmodule
