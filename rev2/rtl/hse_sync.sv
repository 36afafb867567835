// -----------------------------------------------------------------------------
// hse_sync.sv
// Two-flop synchronizer
// -----------------------------------------------------------------------------

module hse_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage;

`ifndef HSE_SYNC_LATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      q     <= 1'b0;
    end else begin
      stage <= d;
      q     <= stage;
    end
  end
`else
  // Simulation only. A first flop whose input changed since the last edge may
  // resolve to its old value and take the new one an edge later, as a
  // metastable flop can. +sync_late=0 never, 1 always, 2 at random.
  int unsigned late_mode = 2;
  logic        d_before;
  logic        late;

  initial void'($value$plusargs("sync_late=%d", late_mode));

  always @(posedge clk) begin
    d_before <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      q     <= 1'b0;
    end else begin
      late = (d !== d_before) && (late_mode == 1 || (late_mode == 2 && $urandom_range(1) == 1));
      if (!late) begin
        stage <= d;
      end
      q     <= stage;
    end
  end
`endif

endmodule
