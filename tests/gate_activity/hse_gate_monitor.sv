// -----------------------------------------------------------------------------
// hse_gate_monitor.sv
// Enable counts of every clock gate
// -----------------------------------------------------------------------------

module hse_gate_monitor (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint cycles;
  longint enable_cycles;
  longint functional_cycles;
  longint open_cycles;

  initial begin
    cycles            = 0;
    enable_cycles     = 0;
    functional_cycles = 0;
    open_cycles       = 0;
  end

  // An unknown enable during reset counts as low
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      enable_cycles++;
    if (scan_en === 1'b0)
      functional_cycles++;
    if (enable === 1'b1 && scan_en === 1'b0)
      open_cycles++;
  end

  final
    $display("GATE %m cycles %0d enable %0d scan_low %0d open %0d",
             cycles, enable_cycles, functional_cycles, open_cycles);

endmodule

bind hse_clock_gate hse_gate_monitor u_gate_monitor (
  .clk     (clk),
  .enable  (enable),
  .scan_en (scan_en)
);
