// -----------------------------------------------------------------------------
// hse_reset_status.sv
// Reset status synchronizer with scan bypass
// -----------------------------------------------------------------------------

module hse_reset_status (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_seen,
  output logic reset_held
);

  logic stage;
  logic released;
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // The second stage takes the release on the falling edge, so reset_seen
  // falls just after the next rising edge, where reset_held falls with it.
  // reset_held then holds the value that reset_seen has after each rising
  // edge for the whole cycle, until an assertion, which shows from the next.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= stage;
    end
  end

  // Scan mode hands the raw reset on, as the reset synchronizers do
  assign running = scan_mode ? rst_n : released;

  always_ff @(posedge clk) begin
    reset_held <= ~running;
  end

  assign reset_seen = ~running | (reset_held & ~scan_mode);

endmodule
