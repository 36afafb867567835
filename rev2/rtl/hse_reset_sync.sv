// -----------------------------------------------------------------------------
// hse_reset_sync.sv
// Reset synchronizer with scan bypass
// -----------------------------------------------------------------------------

module hse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  // Scan mode hands the raw reset to the flops so that it stays controllable.
  // The bypass is a kit multiplexer so that synthesis keeps it one. Merged
  // with the reset of the flops above, it put hist_rst_n in front of the bus
  // read data in func, where the crossing bound leaves that path 0.7 ns.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_sync_n)
  );

endmodule
