// -----------------------------------------------------------------------------
// crossing_tb.sv
// Timed hist reset sweep of the register crossing
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module crossing_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  real   hclk_period      = 20.0;
  real   hist_period      = 8.70;
  real   phase_first      = -2.0;
  real   phase_last       = 20.0;
  real   phase_step       = 0.25;
  string sdf_file;
  string expect_result;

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

  // Nets of the cut, found from their registers by the cut script
  `include "probes.vh"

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
    .scan_mode     (1'b0),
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
    .cut_in        ({`CUT_WIDTH{1'b0}})
  );

  wire done_synced      = probe_done_synced;
  wire done_seen        = probe_done_seen;
  wire irq_status       = probe_irq_status;
  wire saturated_status = probe_saturated_status;
  wire dropped_status   = probe_dropped_status;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #(hclk_period / 2.0) hclk = ~hclk;

  initial begin
    #1.3;
    forever #(hist_period / 2.0) hist_clk = ~hist_clk;
  end

  // ---------------------------------------------------------------------------
  // Pulse capture
  // ---------------------------------------------------------------------------

  bit  watching;
  real last_hclk_rise;
  real synced_fall;
  real seen_fall;

  always @(posedge hclk) last_hclk_rise = $realtime;

  // Clear of each flop of the pair
  always @(negedge done_synced) if (watching) synced_fall = $realtime;
  always @(negedge done_seen)   if (watching) seen_fall   = $realtime;

  // Width of the widest excursion from 0 of a net while the window is open
  `define PULSE_MONITOR(NET, WIDEST) \
    real WIDEST; \
    real WIDEST``_start = -1.0; \
    always @(NET) if (watching) begin \
      if (NET !== 1'b0 && WIDEST``_start < 0.0) begin \
        WIDEST``_start = $realtime; \
      end else if (NET === 1'b0 && WIDEST``_start >= 0.0) begin \
        if ($realtime - WIDEST``_start > WIDEST) WIDEST = $realtime - WIDEST``_start; \
        WIDEST``_start = -1.0; \
      end \
    end

  `PULSE_MONITOR(probe_sweep_done, sweep_done_width)

  // Where the last pulse of sweep_done_hclk ended, after the hclk edge before it
  real sweep_done_end;

  always @(negedge probe_sweep_done) if (watching) sweep_done_end = $realtime - last_hclk_rise;

  `PULSE_MONITOR(probe_irq_set, irq_set_width)
  `PULSE_MONITOR(probe_saturated_set, saturated_set_width)
  `PULSE_MONITOR(probe_dropped_set, dropped_set_width)

  // ---------------------------------------------------------------------------
  // Bus
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;

  task automatic at_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #(hclk_period / 4.0);
  endtask

  // One local write, address phase then data phase
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = address;
    at_hclk(1);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    at_hclk(1);
    while (hreadyout !== 1'b1) at_hclk(1);
    hwdata = 32'h0;
  endtask

  // ---------------------------------------------------------------------------
  // Pulse record
  // ---------------------------------------------------------------------------

  // A pulse launched by hclk ends at one of a few times after an edge,
  // whatever the phase of the reset, while the end of a runt follows the
  // phase. Ends are told apart to 10 ps.
  localparam int CLOCKED_ENDS = 4;

  // Pulses of each sweep: 0 for the idle pair, 1 for the swap in flight
  localparam int IDLE = 0;
  localparam int SWAP = 1;

  int  pulses [2];
  real widest [2];
  real narrowest [2];
  real end_first [2];
  real end_last [2];
  int  ends [2][CLOCKED_ENDS + 1];
  int  end_count [2];

  function automatic void add_pulse(input int sweep, input real width, input real end_time);
    if (width <= 0.0) return;
    if (pulses[sweep] == 0 || width > widest[sweep]) widest[sweep] = width;
    if (pulses[sweep] == 0 || width < narrowest[sweep]) narrowest[sweep] = width;
    if (pulses[sweep] == 0 || end_time < end_first[sweep]) end_first[sweep] = end_time;
    if (pulses[sweep] == 0 || end_time > end_last[sweep]) end_last[sweep] = end_time;
    pulses[sweep]++;
    if (end_count[sweep] <= CLOCKED_ENDS) begin
      bit known = 1'b0;
      for (int index = 0; index < end_count[sweep]; index++) begin
        if (ends[sweep][index] == $rtoi(end_time * 100.0 + 0.5)) known = 1'b1;
      end
      if (!known) begin
        ends[sweep][end_count[sweep]] = $rtoi(end_time * 100.0 + 0.5);
        end_count[sweep]++;
      end
    end
  endfunction

  function automatic bit untimed(input int sweep);
    return end_count[sweep] > CLOCKED_ENDS;
  endfunction

  function automatic string spread_text(input int sweep);
    string ending;
    if (pulses[sweep] == 0) return "no pulse on sweep_done_hclk";
    if (untimed(sweep)) ending = "moved by the reset phase";
    else ending = $sformatf("%0d fixed ends", end_count[sweep]);
    return $sformatf("%0d pulses on sweep_done_hclk of %.4f to %.4f ns, ending %.4f to %.4f ns after an hclk edge (%s)",
                     pulses[sweep], narrowest[sweep], widest[sweep], end_first[sweep], end_last[sweep],
                     ending);
  endfunction

  // ---------------------------------------------------------------------------
  // Start state
  // ---------------------------------------------------------------------------

  int  faults;

  // The hclk edge that raised the first stage of the done synchronizer
  real stage_edge;

  always @(posedge probe_done_stage) if (watching) stage_edge = last_hclk_rise;

  // Both resets, then both released with hresetn on hclk
  task automatic reset_all();
    hresetn    = 1'b0;
    hist_rst_n = 1'b0;
    at_hclk(3);
    hist_rst_n = 1'b1;
    at_hclk(2);
    hresetn = 1'b1;
    at_hclk(12);
  endtask

  // The sweep's done pulse for one hist_clk cycle
  task automatic swap();
    @(negedge hist_clk);
    force `SWEEP_DONE_NET = 1'b1;
    @(negedge hist_clk);
    release `SWEEP_DONE_NET ;
  endtask

  function automatic bit status_clear();
    return irq_status === 1'b0 && saturated_status === 1'b0 && dropped_status === 1'b0;
  endfunction

  // done_synced = done_seen = 1 with the three status bits clear
  task automatic idle_pair(output bit ready);
    reset_all();
    swap();
    at_hclk(8);
    ready = done_synced === 1'b1 && done_seen === 1'b1 && irq_status === 1'b1;
    bus_write(ADDR_IRQ_STATUS, 32'h7);
    at_hclk(2);
    ready &= status_clear();
  endtask

  // ---------------------------------------------------------------------------
  // Capture window
  // ---------------------------------------------------------------------------

  task automatic open_window();
    synced_fall = -1.0;
    seen_fall   = -1.0;
    sweep_done_width    = 0.0;
    irq_set_width       = 0.0;
    saturated_set_width = 0.0;
    dropped_set_width   = 0.0;
    sweep_done_width_start    = -1.0;
    sweep_done_end            = 0.0;
    irq_set_width_start       = -1.0;
    saturated_set_width_start = -1.0;
    dropped_set_width_start   = -1.0;
    watching = 1'b1;
  endtask

  task automatic close_window();
    at_hclk(6);
    watching = 1'b0;
  endtask

  function automatic string status_bits();
    return $sformatf("%b%b%b", dropped_status, saturated_status, irq_status);
  endfunction

  // ---------------------------------------------------------------------------
  // Idle pair: no swap, so no status bit may be set
  // ---------------------------------------------------------------------------

  int  idle_sets;
  real widest_skew;

  task automatic idle_phase(input real phase);
    bit  ready;
    real skew;
    idle_pair(ready);
    if (!ready) begin
      $display("FAIL idle %6.3f ns: the host half did not reach done_synced = done_seen = 1 with the status clear", phase);
      faults++;
      return;
    end
    open_window();
    @(posedge hclk);
    #(phase);
    hist_rst_n = 1'b0;
    close_window();

    skew = (synced_fall >= 0.0 && seen_fall >= 0.0) ? seen_fall - synced_fall : 0.0;
    if (skew < 0.0) skew = -skew;
    if (skew > widest_skew) widest_skew = skew;
    add_pulse(IDLE, sweep_done_width, sweep_done_end);
    if (!status_clear()) idle_sets++;
    $display("idle %7.3f ns  clear skew %6.4f ns  sweep_done_hclk %6.4f ns  sets %6.4f %6.4f %6.4f ns  status %s",
             phase, skew, sweep_done_width, irq_set_width, saturated_set_width, dropped_set_width, status_bits());
  endtask

  // ---------------------------------------------------------------------------
  // Swap in flight: the three bits are set together or not at all
  // ---------------------------------------------------------------------------

  int  partial_sets;

  // Reset at the phase after the hclk edge that raises done_synced, which is
  // the edge behind the one that raises the first stage
  task automatic swap_phase(input real phase, output string outcome);
    bit  ready;
    real wait_time;
    reset_all();
    bus_write(ADDR_IRQ_STATUS, 32'h7);
    at_hclk(1);
    ready = status_clear() && done_synced === 1'b0 && done_seen === 1'b0;
    if (!ready) begin
      $display("FAIL swap %6.3f ns: the status was not clear before the swap", phase);
      faults++;
      outcome = "fault";
      return;
    end
    stage_edge = -1.0;
    open_window();
    swap();
    wait (stage_edge >= 0.0);
    wait_time = stage_edge + hclk_period + phase - $realtime;
    if (wait_time > 0.0) #(wait_time);
    hist_rst_n = 1'b0;
    close_window();

    outcome = status_bits();
    if (outcome != "000" && outcome != "111") partial_sets++;

    // Where a pulse first gets through the gate, the fine steps find the narrowest
    outcome = {outcome, sweep_done_width > 0.0 ? " pulse" : " none"};
    add_pulse(SWAP, sweep_done_width, sweep_done_end);
    $display("swap %7.3f ns  sweep_done_hclk %6.4f ns  sets %6.4f %6.4f %6.4f ns  status %s",
             phase, sweep_done_width, irq_set_width, saturated_set_width, dropped_set_width, status_bits());
  endtask

  // ---------------------------------------------------------------------------
  // Sweeps
  // ---------------------------------------------------------------------------

  real fine_step = 0.002;
  int  runts;

  initial begin
    string previous;
    string outcome;
    real   phase;

    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("CANNOT RUN: no +sdf=FILE");
      $finish;
    end
    if (!$value$plusargs("expect=%s", expect_result)) expect_result = "clean";
    void'($value$plusargs("phase_first=%f", phase_first));
    void'($value$plusargs("phase_last=%f", phase_last));
    void'($value$plusargs("phase_step=%f", phase_step));
    void'($value$plusargs("fine_step=%f", fine_step));
    $sdf_annotate(sdf_file, dut);

    // held_saturated and held_dropped have no reset
    force `HELD_SATURATED_NET = 1'b1;
    force `HELD_DROPPED_NET = 1'b1;

    // The delays must be in: the hclk tree takes time to the crossing
    reset_all();
    @(posedge hclk);
    @(posedge probe_hclk_leaf);
    $display("hclk insertion delay to u_cdc.done_seen %.4f ns", $realtime - last_hclk_rise);
    if ($realtime - last_hclk_rise < 0.05) begin
      $display("SDF SWEEP FAIL: the clock tree has no delay, so the SDF was not applied");
      $finish;
    end

    // The idle pair has no edge of its own, so one hclk period covers it
    for (phase = 0.0; phase < hclk_period; phase += phase_step) idle_phase(phase);

    // Coarse steps, then fine ones wherever the outcome changes
    previous = "";
    for (phase = phase_first; phase < phase_last + hclk_period / 10.0; phase += phase_step) begin
      swap_phase(phase, outcome);
      if (previous != "" && outcome != previous) begin
        for (real fine = phase - phase_step + fine_step; fine < phase; fine += fine_step) begin
          string fine_outcome;
          swap_phase(fine, fine_outcome);
        end
      end
      previous = outcome;
    end

    $display("idle pair: widest clear skew %.4f ns, %s, %0d status sets", widest_skew, spread_text(IDLE), idle_sets);
    $display("swap in flight: %s, %0d partial status sets", spread_text(SWAP), partial_sets);
    runts = untimed(IDLE) + untimed(SWAP) + idle_sets + partial_sets;
    if (faults > 0) begin
      $display("SDF SWEEP FAIL: a start state was not reached");
    end else if (expect_result == "runt" && runts == 0) begin
      $display("SDF SWEEP FAIL: the runt of sweep_done_hclk shows nowhere");
    end else if (expect_result == "clean" && runts > 0) begin
      $display("SDF SWEEP FAIL: pulses of sweep_done_hclk that the reset phase moves, or status sets without a whole swap");
    end else begin
      $display("SDF SWEEP PASS");
    end
    $finish;
  end

endmodule
