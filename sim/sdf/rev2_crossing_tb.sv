// -----------------------------------------------------------------------------
// rev2_crossing_tb.sv
// Timed reset sweeps of the 2.0 sweep-done crossing
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rev2_crossing_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // Reset phases count from the hist_clk edge at which the result buffer
  // takes the swap. The sweep runs to past the edge at which IRQ_STATUS is
  // set, whatever the phase of the two clocks.
  real   phase_first = -5.0;
  real   phase_last  = 90.0;
  real   phase_step  = 0.25;
  real   fine_step   = 0.01;
  int    alignments  = 2;
  string reset_kind  = "hist";
  string sdf_file;
  string expect_result;
  bit    scan;

  // hresetn against hist_rst_n in the sweep of both resets (ns), each with
  // the three release orders. The link resets then clear the done pair at
  // any phase, so a runt of sweep_done_hclk is recorded but not judged: it
  // falls while hresetn holds u_ahb in reset.
  real   both_lags [5] = '{-20.0, -2.5, 0.0, 2.5, 20.0};

  localparam int RESET_CYCLES = 16;

  `include "cut_harness.svh"

  wire irq_status       = probe_irq_status;
  wire saturated_status = probe_saturated_status;
  wire dropped_status   = probe_dropped_status;

  // ---------------------------------------------------------------------------
  // Pulse capture
  // ---------------------------------------------------------------------------

  bit  watching;
  real sweep_done_width;
  real sweep_done_start = -1.0;
  real sweep_done_end;

  always @(probe_sweep_done) if (watching) begin
    if (probe_sweep_done !== 1'b0 && sweep_done_start < 0.0) begin
      sweep_done_start = $realtime;
    end else if (probe_sweep_done === 1'b0 && sweep_done_start >= 0.0) begin
      if ($realtime - sweep_done_start > sweep_done_width) sweep_done_width = $realtime - sweep_done_start;
      sweep_done_start = -1.0;
      sweep_done_end = $realtime - last_hclk_rise;
    end
  end

  // A pulse launched by hclk ends at one of a few times after an edge,
  // whatever the phase of the reset, while the end of a runt follows the
  // phase. Ends are told apart to 10 ps.
  localparam int CLOCKED_ENDS = 4;

  int  pulses;
  real narrowest;
  real widest;
  int  ends [CLOCKED_ENDS + 1];
  int  end_count;

  function automatic void add_pulse(input real width, input real end_time);
    bit known;
    if (width <= 0.0) return;
    if (pulses == 0 || width > widest) widest = width;
    if (pulses == 0 || width < narrowest) narrowest = width;
    pulses++;
    if (end_count > CLOCKED_ENDS) return;
    known = 1'b0;
    for (int index = 0; index < end_count; index++) begin
      if (ends[index] == $rtoi(end_time * 100.0 + 0.5)) known = 1'b1;
    end
    if (!known) begin
      ends[end_count] = $rtoi(end_time * 100.0 + 0.5);
      end_count++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sets under HIST_RESET
  // ---------------------------------------------------------------------------

  // A bit that rises at an hclk edge at which HIST_RESET was already 1
  bit         set_under_reset;
  bit         reset_seen_before;
  logic [2:0] status_before;

  always @(posedge hclk) begin
    logic [2:0] status_now;
    status_now = {dropped_status, saturated_status, irq_status};
    if (watching && reset_seen_before && ((status_now & ~status_before) !== 3'b000)) set_under_reset = 1'b1;
    status_before     = status_now;
    reset_seen_before = probe_hist_running === 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Bus and swaps
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;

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

  // Both resets, released hist first and then hresetn on hclk, in
  // functional mode
  task automatic reset_all();
    hresetn    = 1'b0;
    hist_rst_n = 1'b0;
    scan_mode_level = 1'b0;
    at_hclk(3);
    hist_rst_n = 1'b1;
    at_hclk(2);
    hresetn = 1'b1;
    at_hclk(12);
  endtask

  // The result buffer takes sweep_done at the hist_clk edge at the given
  // time. The saturated and dropped flags are set ahead of it.
  task automatic wait_until(input real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic swap_at(input real edge_time);
    wait_until(edge_time - hist_period / 2.0);
    cut_drive[`CUT_SWEEP_DONE] = 1'b1;
    #(hist_period);
    cut_drive[`CUT_SWEEP_DONE] = 1'b0;
  endtask

  function automatic string status_bits();
    return $sformatf("%b%b%b", dropped_status, saturated_status, irq_status);
  endfunction

  // ---------------------------------------------------------------------------
  // Crossing after a reset
  // ---------------------------------------------------------------------------

  // Each toggle equals its copies, no transfer is pending and the link is
  // ready
  function automatic string unsettled();
    string found = "";
    if ({probe_req_toggle, probe_req_sent, probe_req_synced, probe_req_seen} !== {4{probe_req_toggle}}
        || $isunknown(probe_req_toggle)) found = {found, " request toggles"};
    if ({probe_req_taken, probe_ack_toggle, probe_ack_synced, probe_ack_seen} !== {4{probe_ack_toggle}}
        || $isunknown(probe_ack_toggle)) found = {found, " acknowledge toggles"};
    if ({probe_done_toggle, probe_done_synced, probe_done_seen} !== {3{probe_done_toggle}}
        || $isunknown(probe_done_toggle)) found = {found, " done toggles"};
    if (probe_outstanding !== 1'b0) found = {found, " outstanding"};
    if (probe_done_pending !== 1'b0) found = {found, " done_pending"};
    if (probe_link_ready !== 1'b1) found = {found, " link_ready"};
    if (probe_hist_half_hclk !== 1'b1) found = {found, " hist half"};
    return found;
  endfunction

  function automatic string crossing_state();
    return $sformatf("req %b%b%b%b ack %b%b%b%b done %b%b%b%b links %b%b run %b%b%b ready %b",
                     probe_req_toggle, probe_req_sent, probe_req_synced, probe_req_seen,
                     probe_req_taken, probe_ack_toggle, probe_ack_synced, probe_ack_seen,
                     probe_done_pending, probe_done_toggle, probe_done_synced, probe_done_seen,
                     probe_host_link, probe_hist_link, probe_hist_running, probe_hist_half_run,
                     probe_hist_half_hclk, probe_link_ready);
  endfunction

  // After a reset the crossing must settle, and a new swap must set all
  // three bits
  task automatic check_alive(input string where, inout int faults_seen);
    string found;
    at_hclk(12);
    found = unsettled();
    if (status_bits() != "000") begin
      bus_write(ADDR_IRQ_STATUS, 32'h7);
      at_hclk(2);
    end
    if (status_bits() != "000") found = {found, " status not cleared"};
    if (found == "") begin
      swap_at(hist_rise_after($realtime + hist_period));
      at_hclk(8);
      if (status_bits() != "111") found = $sformatf(" next swap set %s", status_bits());
    end
    if (found != "") begin
      $display("FAIL %s: after the reset%s (%s)", where, found, crossing_state());
      faults_seen++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Capture window
  // ---------------------------------------------------------------------------

  task automatic open_window();
    sweep_done_width = 0.0;
    sweep_done_start = -1.0;
    sweep_done_end   = 0.0;
    set_under_reset  = 1'b0;
    first_flops_taken = "";
    watching = 1'b1;
  endtask

  task automatic close_window();
    watching = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // One reset against a swap in flight
  // ---------------------------------------------------------------------------

  int  faults;
  int  start_faults;
  int  partial_sets;
  int  reset_sets;
  int  cleared_faults;
  int  scan_faults;
  int  outcomes [string];

  // Release orders of both resets: hist first, hresetn first, together
  string orders [3] = '{"hist", "bus", "same"};

  // The swap comes a whole number of hclk periods after an edge, at the
  // given offset. hist_rst_n falls at the phase after the swap edge, and
  // hresetn at the lag after it; a swap of false leaves the pair idle.
  task automatic cut_swap(input real offset, input bit with_swap, input real phase, input real lag,
                          input int order, output string outcome);
    real   swap_edge;
    real   hist_fall;
    real   bus_fall;
    real   last_fall;
    bit    hist_reset;
    bit    bus_reset;
    string where;
    string scan_text;

    hist_reset = reset_kind != "bus";
    bus_reset  = reset_kind != "hist";
    where = $sformatf("%s %s align %5.2f phase %7.3f lag %6.2f release %s", reset_kind,
                      with_swap ? "swap" : "idle", offset, phase, lag, orders[order]);

    // A first swap without flags leaves the held flags at 0, so a swap in
    // flight that loses them shows as a partial set. It also leaves the pair
    // idle at 1 where no swap follows.
    reset_all();
    cut_drive[`CUT_SWEEP_SATURATED] = 1'b0;
    cut_drive[`CUT_SWEEP_DROPPED]   = 1'b0;
    swap_at(hist_rise_after($realtime + 2.0 * hist_period));
    at_hclk(8);
    cut_drive[`CUT_SWEEP_SATURATED] = 1'b1;
    cut_drive[`CUT_SWEEP_DROPPED]   = 1'b1;
    bus_write(ADDR_IRQ_STATUS, 32'h7);
    at_hclk(1);
    if (status_bits() != "000" || unsettled() != "") begin
      $display("FAIL %s: the start state was not reached (status %s,%s; %s)", where, status_bits(), unsettled(),
               crossing_state());
      start_faults++;
      outcome = "fault";
      return;
    end
    scan_mode_level = scan;

    align_clocks(offset, 0);
    swap_edge = hist_rise_after(last_hclk_rise + hclk_period);
    hist_fall = swap_edge + phase;
    bus_fall  = swap_edge + phase + (reset_kind == "both" ? lag : 0.0);
    last_fall = hist_fall > bus_fall ? hist_fall : bus_fall;
    open_window();
    fork
      if (with_swap) swap_at(swap_edge);
      if (hist_reset) begin
        wait_until(hist_fall);
        hist_rst_n = 1'b0;
      end
      if (bus_reset) begin
        wait_until(bus_fall);
        hresetn = 1'b0;
      end
    join

    // HIST_RESET follows the port in scan mode, and is sampled otherwise
    scan_text = "";
    if (scan && hist_reset) begin
      @(posedge hclk);
      #(1.0);
      if (probe_hist_running !== 1'b0) scan_text = " HIST_RESET late";
    end

    // The outcome is read before hresetn clears the status
    at_hclk(8);
    close_window();
    outcome = status_bits();
    if (hist_reset && bus_reset && (probe_host_link !== 1'b0 || probe_hist_link !== 1'b0)) cleared_faults++;
    if (scan && (hist_reset || bus_reset)) begin
      if (probe_host_link !== 1'b0 || probe_hist_link !== 1'b0 || probe_req_toggle !== 1'b0
          || probe_done_toggle !== 1'b0 || probe_ack_toggle !== 1'b0 || probe_done_synced !== 1'b0
          || probe_done_seen !== 1'b0) scan_text = {scan_text, " crossing not cleared"};
    end
    if (scan_text != "") scan_faults++;

    // Release after the minimum length, from functional mode in a scan run
    wait_until(last_fall);
    at_hclk(RESET_CYCLES);
    if (scan) begin
      hist_rst_n = 1'b0;
      hresetn = 1'b0;
      at_hclk(1);
      scan_mode_level = 1'b0;
      at_hclk(RESET_CYCLES);
      hist_rst_n = 1'b1;
      at_hclk(2);
      hresetn = 1'b1;
    end else if (hist_reset && bus_reset) begin
      case (order)
        0: begin hist_rst_n = 1'b1; at_hclk(2); hresetn = 1'b1; end
        1: begin hresetn = 1'b1; at_hclk(2); hist_rst_n = 1'b1; end
        default: begin hist_rst_n = 1'b1; hresetn = 1'b1; end
      endcase
    end else if (hist_reset) begin
      hist_rst_n = 1'b1;
    end else begin
      hresetn = 1'b1;
    end

    // A reset of both clears the status, so only the bits set after the
    // release count
    if (bus_reset) begin
      at_hclk(10);
      if (status_bits() != "000") begin
        $display("FAIL %s: status %s set after the release", where, status_bits());
        faults++;
      end
    end
    check_alive(where, faults);

    if (outcome != "000" && outcome != "111") partial_sets++;
    if (set_under_reset) reset_sets++;
    add_pulse(sweep_done_width, sweep_done_end);
    outcomes[outcome]++;
    $display("%s  sweep_done_hclk %6.4f ns  status %s%s%s%s", where, sweep_done_width, outcome,
             set_under_reset ? "  set under HIST_RESET" : "", scan_text,
             first_flops_taken == "" ? "" : {"  metastable ", first_flops_taken});
    outcome = {outcome, sweep_done_width > 0.0 ? " pulse" : " none"};
  endtask

  // Coarse steps across the swap, then fine ones wherever the outcome changes
  task automatic sweep(input real offset, input real lag, input int order);
    string previous;
    string outcome;
    previous = "";
    for (real phase = phase_first; phase < phase_last + phase_step / 2.0; phase += phase_step) begin
      cut_swap(offset, 1'b1, phase, lag, order, outcome);
      if (previous != "" && outcome != previous) begin
        for (real fine = phase - phase_step + fine_step; fine < phase - fine_step / 2.0; fine += fine_step) begin
          string fine_outcome;
          cut_swap(offset, 1'b1, fine, lag, order, fine_outcome);
        end
      end
      previous = outcome;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sweeps
  // ---------------------------------------------------------------------------

  initial begin
    string outcome;
    string names;

    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("CANNOT RUN: no +sdf=FILE");
      $finish;
    end
    if (!$value$plusargs("expect=%s", expect_result)) expect_result = "clean";
    if (expect_result != "clean" && expect_result != "scan") begin
      $display("CANNOT RUN: +expect=%s is neither clean nor scan", expect_result);
      $finish;
    end
    void'($value$plusargs("reset=%s", reset_kind));
    if (reset_kind != "hist" && reset_kind != "bus" && reset_kind != "both") begin
      $display("CANNOT RUN: +reset=%s is not hist, bus or both", reset_kind);
      $finish;
    end
    scan = $test$plusargs("scan_mode");
    void'($value$plusargs("phase_first=%f", phase_first));
    void'($value$plusargs("phase_last=%f", phase_last));
    void'($value$plusargs("phase_step=%f", phase_step));
    void'($value$plusargs("fine_step=%f", fine_step));
    void'($value$plusargs("alignments=%d", alignments));
    $sdf_annotate(sdf_file, dut);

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

    // Offsets of the swap edge after an hclk edge, spread over one hist_clk
    // period on the 0.1 ns grid on which they occur
    for (int align = 0; align < alignments; align++) begin
      real offset;
      offset = 0.05 + 0.1 * ((align * 87) / alignments);
      if (reset_kind == "both") begin
        foreach (both_lags[lag]) for (int order = 0; order < 3; order++) sweep(offset, both_lags[lag], order);
      end else begin
        sweep(offset, 0.0, 0);
      end

      // The idle pair has no edge of its own, so one hclk period covers it
      for (real phase = 0.0; phase < hclk_period; phase += 4.0 * phase_step) begin
        cut_swap(offset, 1'b0, phase, reset_kind == "both" ? 2.5 : 0.0, 2, outcome);
      end
    end

    names = "";
    foreach (outcomes[name]) names = {names, $sformatf(" %s %0d", name, outcomes[name])};
    $display("outcomes:%s", names);
    if (pulses == 0) $display("pulses: none on sweep_done_hclk in the window");
    else $display("pulses: %0d on sweep_done_hclk of %.4f to %.4f ns, %s", pulses, narrowest, widest,
                  end_count > CLOCKED_ENDS ? "ends moved by the reset phase" : $sformatf("%0d fixed ends", end_count));
    $display("partial status sets: %0d", partial_sets);
    $display("sets under HIST_RESET: %0d", reset_sets);
    $display("crossing after the reset: %0d faults", faults);
    if (scan) $display("scan mode: %0d resets late or not clearing both halves", scan_faults);
    $display("metastable first flops: %0d samples inside the setup or hold window took the %s value",
             first_flop_events, keep_old_value ? "old" : "new");

    if (start_faults > 0) begin
      $display("SDF SWEEP FAIL: a start state was not reached");
    end else if (faults + cleared_faults > 0) begin
      $display("SDF SWEEP FAIL: the crossing did not settle or clear after a reset");
    end else if (expect_result == "scan" && scan_faults > 0) begin
      $display("SDF SWEEP FAIL: a reset in scan mode did not act at once on both halves");
    end else if (expect_result == "clean" && reset_kind != "both" && end_count > CLOCKED_ENDS) begin
      $display("SDF SWEEP FAIL: pulses of sweep_done_hclk that the reset phase moves");
    end else if (expect_result == "clean" && partial_sets + reset_sets > 0) begin
      $display("SDF SWEEP FAIL: status sets without a whole swap, or sets under HIST_RESET");
    end else begin
      $display("SDF SWEEP PASS");
    end
    $finish;
  end

endmodule
