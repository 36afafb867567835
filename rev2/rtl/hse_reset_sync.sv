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

`ifndef HSE_SYNC_LATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end
`else
  // Simulation only. The first flop may resolve one edge late where rst_n was
  // released since the last edge. +sync_late=0 never, 1 always, 2 at random.
  int unsigned late_mode = 2;
  logic        rst_before;
  logic        late;

  initial void'($value$plusargs("sync_late=%d", late_mode));

  always @(posedge clk) begin
    rst_before <= rst_n;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      late = (rst_before !== 1'b1)
          && (late_mode == 1 || (late_mode == 2 && $urandom_range(1) == 1));
      if (!late) begin
        stage <= 1'b1;
      end
      released <= stage;
    end
  end
`endif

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
