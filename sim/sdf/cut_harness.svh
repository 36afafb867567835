// -----------------------------------------------------------------------------
// cut_harness.svh
// Ports, clocks and bus timing of a netlist cut
// -----------------------------------------------------------------------------

  real hclk_period = 20.0;
  real hist_period = 8.70;

  // The first hist_clk edge, which fixes the phase of the two clocks
  real hist_start = 1.3;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        hclk = 1'b0;
  logic        hist_clk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hist_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic        hready = 1'b1;
  logic        hwrite = 1'b0;
  logic [1:0]  htrans = 2'b00;
  logic [2:0]  hsize = 3'b010;
  logic [11:0] haddr = 12'h000;
  logic [31:0] hwdata = 32'h0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire  [3:0]  hit_ready;
  wire  [7:0]  scan_out;
  logic        scan_mode_level = 1'b0;

  // First flops of the synchronizers that took a value in place of x, from
  // the first reset on
  bit    resolving;
  bit    keep_old_value = $test$plusargs("keep_old_value");
  int    first_flop_events;
  string first_flops_taken;

  function automatic void note_first_flop(input string register);
    first_flop_events++;
    if (first_flops_taken == "") first_flops_taken = register;
    else if (first_flops_taken.len() < 200) first_flops_taken = {first_flops_taken, " ", register};
  endfunction

  // Nets of the cut, found from their registers by the cut script
  `include "probes.vh"

  // Inputs of the cut, such as the data pins of registers outside it
  logic [`CUT_WIDTH-1:0] cut_drive = '0;

  hse_crossing dut (
    .hclk          (hclk),
    .hist_clk      (hist_clk),
    .hist_rst_n    (hist_rst_n),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresetn       (hresetn),
    .hresp         (hresp),
    .hsel          (hsel),
    .hwrite        (hwrite),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode_level),
    .haddr         (haddr),
    .hit_col       (40'h0),
    .hit_frame_end (4'h0),
    .hit_ready     (hit_ready),
    .hit_row       (32'h0),
    .hit_valid     (4'h0),
    .hit_wave_end  (4'h0),
    .hrdata        (hrdata),
    .hsize         (hsize),
    .htrans        (htrans),
    .hwdata        (hwdata),
    .scan_in       (8'h0),
    .scan_out      (scan_out),
    .cut_in        (cut_drive)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #(hclk_period / 2.0) hclk = ~hclk;

  initial begin
    #(hist_start);
    forever #(hist_period / 2.0) hist_clk = ~hist_clk;
  end

  real last_hclk_rise;
  real last_hist_rise;

  always @(posedge hclk) last_hclk_rise = $realtime;
  always @(posedge hist_clk) last_hist_rise = $realtime;

  // First rising edge of hist_clk at or after a time
  function automatic real hist_rise_after(input real moment);
    real first;
    int  count;
    first = hist_start + hist_period / 2.0;
    count = $rtoi((moment - first) / hist_period);
    while (first + count * hist_period < moment - 0.001) count++;
    while (count > 0 && first + (count - 1) * hist_period >= moment - 0.001) count--;
    return first + count * hist_period;
  endfunction

  // A quarter period after an hclk edge, where the bench drives the bus
  task automatic at_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(hclk_period / 4.0);
  endtask

  // Waits a quarter period past an hclk edge such that, the given number of
  // periods after the next edge, hist_clk rises the given offset (ns) after
  // hclk, so that every run meets the same phase of the two clocks. The
  // offsets that occur lie 0.1 ns apart.
  task automatic align_clocks(input real offset, input int periods);
    real edge_time;
    repeat (200) begin
      at_hclk(1);
      edge_time = last_hclk_rise + (periods + 1) * hclk_period;
      if (hist_rise_after(edge_time) - edge_time > offset - 0.02 &&
          hist_rise_after(edge_time) - edge_time < offset + 0.02) return;
    end
    $display("CANNOT RUN: no hclk edge is followed by a hist_clk edge after %.3f ns", offset);
    $finish;
  endtask
