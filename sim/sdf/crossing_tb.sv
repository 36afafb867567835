// -----------------------------------------------------------------------------
// crossing_tb.sv
// Timed hist reset sweep of the register crossing
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module crossing_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  real   phase_first      = -2.0;
  real   phase_last       = 20.0;
  real   phase_step       = 0.25;
  string sdf_file;
  string expect_result;

  // The swap is taken at a hist_clk edge this long after an hclk edge, so that
  // the first stage of the done synchronizer takes it at the next hclk edge
  // and a reset can be placed ahead of that edge
  real   swap_offset      = 7.95;

  `include "cut_harness.svh"

  wire done_synced      = probe_done_synced;
  wire done_seen        = probe_done_seen;
  wire irq_status       = probe_irq_status;
  wire saturated_status = probe_saturated_status;
  wire dropped_status   = probe_dropped_status;

  // ---------------------------------------------------------------------------
  // Pulse capture
  // ---------------------------------------------------------------------------

  bit  watching;
  real synced_fall;
  real seen_fall;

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
  // Sets under HIST_RESET
  // ---------------------------------------------------------------------------

  // A bit that rises at an hclk edge at which HIST_RESET was already 1 was
  // set by a pulse that the gate of the IRQ_STATUS set should have stopped.
  // Values at the hclk port are those that the registers sampled there,
  // since the tree delays their clock.
  int   reset_sets;
  bit   set_under_reset;
  bit   reset_seen_before;
  logic [2:0] status_before;

  always @(posedge hclk) begin
    logic [2:0] status_now;
    status_now = {dropped_status, saturated_status, irq_status};
    if (watching && reset_seen_before && ((status_now & ~status_before) !== 3'b000)) set_under_reset = 1'b1;
    status_before     = status_now;
    reset_seen_before = probe_hist_running === 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Arrival of hist_rst_n at the first flops
  // ---------------------------------------------------------------------------

  // The first flops of u_hist_running and u_host_side_reset, where they take
  // hist_rst_n or the hist half's reset
  real reset_fall;
  real running_arrival [2] = '{1.0e9, 0.0};
  real host_arrival [2] = '{1.0e9, 0.0};

  always @(negedge hist_rst_n) if (watching) reset_fall = $realtime;

  always @(negedge probe_running_entry) if (watching && reset_fall >= 0.0) begin
    note_arrival(running_arrival, $realtime - reset_fall);
  end

  always @(negedge probe_host_reset_entry) if (watching && reset_fall >= 0.0) begin
    note_arrival(host_arrival, $realtime - reset_fall);
  end

  function automatic void note_arrival(ref real range [2], input real delay);
    if (delay < range[0]) range[0] = delay;
    if (delay > range[1]) range[1] = delay;
  endfunction

  // ---------------------------------------------------------------------------
  // Start state
  // ---------------------------------------------------------------------------

  int  faults;

  // The hclk edge that raised the first stage of the done synchronizer
  real stage_edge;

  always @(posedge probe_done_stage) if (watching && stage_edge < 0.0) stage_edge = last_hclk_rise;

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
    reset_fall      = -1.0;
    set_under_reset = 1'b0;
    first_flops_taken = "";
    watching = 1'b1;
  endtask

  task automatic close_window();
    at_hclk(6);
    watching = 1'b0;
    if (set_under_reset) reset_sets++;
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
    $display("idle %7.3f ns  clear skew %6.4f ns  sweep_done_hclk %6.4f ns  sets %6.4f %6.4f %6.4f ns  status %s%s%s",
             phase, skew, sweep_done_width, irq_set_width, saturated_set_width, dropped_set_width, status_bits(),
             set_under_reset ? "  set under HIST_RESET" : "",
             first_flops_taken == "" ? "" : {"  metastable ", first_flops_taken});
  endtask

  // ---------------------------------------------------------------------------
  // Swap in flight: the three bits are set together or not at all
  // ---------------------------------------------------------------------------

  int  partial_sets;

  // Reset at the phase after the hclk edge that raises done_synced, which is
  // the edge behind the one that raises the first stage. A negative phase
  // of more than one period puts the reset ahead of the first stage.
  task automatic swap_phase(input real phase, output string outcome);
    bit  ready;
    real swap_edge;
    real stage_due;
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

    align_clocks(swap_offset, 0);
    swap_edge = last_hclk_rise + hclk_period + swap_offset;
    stage_due = last_hclk_rise + 2.0 * hclk_period;
    stage_edge = -1.0;
    open_window();
    fork
      begin
        #(swap_edge - hist_period / 2.0 - $realtime);
        force `SWEEP_DONE_NET = 1'b1;
        #(hist_period);
        release `SWEEP_DONE_NET ;
      end
      begin
        #(stage_due + hclk_period + phase - $realtime);
        hist_rst_n = 1'b0;
      end
    join
    close_window();

    if (stage_edge >= 0.0 && (stage_edge < stage_due - 0.01 || stage_edge > stage_due + 0.01)) begin
      $display("FAIL swap %6.3f ns: the first stage rose at %.3f ns, not at the hclk edge at %.3f ns",
               phase, stage_edge, stage_due);
      faults++;
    end

    outcome = status_bits();
    if (outcome != "000" && outcome != "111") partial_sets++;

    // Where a pulse first gets through the gate, the fine steps find the narrowest
    outcome = {outcome, sweep_done_width > 0.0 ? " pulse" : " none"};
    add_pulse(SWAP, sweep_done_width, sweep_done_end);
    $display("swap %7.3f ns  sweep_done_hclk %6.4f ns  sets %6.4f %6.4f %6.4f ns  status %s%s%s",
             phase, sweep_done_width, irq_set_width, saturated_set_width, dropped_set_width, status_bits(),
             set_under_reset ? "  set under HIST_RESET" : "",
             first_flops_taken == "" ? "" : {"  metastable ", first_flops_taken});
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
    if (expect_result != "clean" && expect_result != "runt") begin
      $display("CANNOT RUN: +expect=%s is neither clean nor runt", expect_result);
      $finish;
    end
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
    resolving = 1'b1;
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
    $display("first flops: hist_rst_n reaches u_hist_running %.4f to %.4f ns and u_host_side_reset %.4f to %.4f ns after the port",
             running_arrival[0], running_arrival[1], host_arrival[0], host_arrival[1]);
    $display("sets under HIST_RESET: %0d runs set a status bit at an hclk edge at which HIST_RESET was 1", reset_sets);
    $display("metastable first flops: %0d samples inside the setup or hold window took the %s value",
             first_flop_events, keep_old_value ? "old" : "new");
    runts = untimed(IDLE) + untimed(SWAP) + idle_sets + partial_sets;
    if (faults > 0) begin
      $display("SDF SWEEP FAIL: a start state was not reached");
    end else if (expect_result == "runt" && runts == 0) begin
      $display("SDF SWEEP FAIL: the runt of sweep_done_hclk shows nowhere");
    end else if (expect_result == "clean" && runts + reset_sets > 0) begin
      $display("SDF SWEEP FAIL: pulses of sweep_done_hclk that the reset phase moves, status sets without a whole swap, or sets under HIST_RESET");
    end else begin
      $display("SDF SWEEP PASS");
    end
    $finish;
  end

endmodule
