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

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= d;
      released <= stage;
    end
  end

  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (bypass_n),
    .S  (scan_mode),
    .X  (rst_sync_n)
  );

endmodule
