// -----------------------------------------------------------------------------
// rev2_write_tb.sv
// Timed reset sweeps across a 2.0 hist register write
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rev2_write_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // Steps of the reset phase: coarse across the transfer, finer from three ns
  // before the launch to two ns after the register block takes the request
  // (after the response where hist_rst_n is swept), finer again around the
  // launch edge, and finest wherever the outcome changes
  real   coarse_step = 1.0;
  real   middle_step = 0.25;
  real   launch_step = 0.05;
  real   fine_step   = 0.01;
  int    alignments  = 8;
  int    align_first = 0;
  int    align_count = -1;
  string reset_kind  = "bus";
  string sdf_file;
  string expect_result;
  bit    scan;
  bit    hold_wdata;

  // hresetn against hist_rst_n where both are swept (ns), each with the
  // three release orders
  real   both_lags [3] = '{-2.5, 0.0, 2.5};

  `include "cut_harness.svh"

  // WINDOW[31] with every field bit at 1, and CTRL bits in the low nibble,
  // so that a cleared address or data bit shows in some register
  localparam logic [11:0] WRITE_ADDR = 12'h0FC;
  localparam logic [31:0] WRITE_DATA = 32'h83FF_03FF;
  localparam string       WRITE_REGISTER = "u_regs.g_window[31]";

  // A write ahead of the swept one leaves other fields in the crossing
  localparam logic [11:0] FIRST_ADDR = 12'h080;
  localparam logic [31:0] FIRST_DATA = 32'h0155_0155;

  localparam int RESET_CYCLES = 16;

  // ---------------------------------------------------------------------------
  // Transfer record
  // ---------------------------------------------------------------------------

  bit  tracking;
  real launch_edge;
  real capture_edge;

  always @(probe_req_toggle) if (tracking && launch_edge < 0.0) launch_edge = last_hclk_rise;
  always @(posedge probe_request_valid) if (tracking && capture_edge < 0.0) capture_edge = last_hist_rise;

  logic [`WATCH_WIDTH-1:0] reset_state;
  logic [`WATCH_WIDTH-1:0] before_write;
  logic [`WATCH_WIDTH-1:0] after_write;
  logic [`WATCH_WIDTH-1:0] written;

  // The register block seen whole, and seen torn, at the middle of each
  // hist_clk cycle before hist_rst_n falls. The clear then spreads over
  // several ns through the reset tree, and the release check covers the rest.
  bit    seen_whole;
  bit    seen_torn;
  string torn_detail;
  real   hist_fall_time = -1.0e9;

  always @(negedge hist_clk) if (tracking && hist_fall_time < 0.0) begin
    if (watch === written) begin
      seen_whole = 1'b1;
    end else if (watch !== before_write && watch !== reset_state && !seen_torn) begin
      seen_torn = 1'b1;
      torn_detail = $sformatf(" at %.3f ns,%s", $realtime - address_edge, differing(watch, before_write));
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  real bus_at = -1.0;
  real hist_at = -1.0;

  // The bus master is reset with the block, so it drops the transfer. With
  // hold_wdata it keeps HWDATA until the end of the cycle.
  initial forever begin
    wait (bus_at >= 0.0);
    #(bus_at - $realtime);
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = 2'b00;
    hwrite  = 1'b0;
    if (!hold_wdata) hwdata = 32'h0;
    bus_at  = -1.0;
  end

  initial forever begin
    wait (hist_at >= 0.0);
    #(hist_at - $realtime);
    hist_rst_n = 1'b0;
    hist_fall_time = $realtime;
    hist_at = -1.0;
  end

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

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  // A write without reset, OKAY or ERROR, or none where no response came
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, output string response);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = address;
    at_hclk(1);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    response = "none";
    repeat (40) begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        response = hresp === 1'b0 ? "OKAY" : "ERROR";
        break;
      end
    end
    #(hclk_period / 4.0);
    hwdata = 32'h0;
  endtask

  real address_edge;
  real response_edge;
  string response;

  // The write starts at the hclk edge after the alignment. The resets of the
  // run fall at the given phase after that edge, hresetn the lag after
  // hist_rst_n, or never when cut is 0.
  task automatic write_once(input real offset, input bit cut, input real phase, input real lag, input int order);
    bit hist_reset;
    bit bus_reset;
    real last_fall;

    hist_reset = cut && reset_kind != "bus";
    bus_reset  = cut && reset_kind != "hist";
    reset_all();
    reset_state = watch;
    bus_write(FIRST_ADDR, FIRST_DATA, response);
    at_hclk(2);
    if (cut) scan_mode_level = scan;
    align_clocks(offset, 1);
    before_write  = watch;
    address_edge  = last_hclk_rise + hclk_period;
    response_edge = -1.0;
    launch_edge   = -1.0;
    capture_edge  = -1.0;
    seen_whole    = 1'b0;
    seen_torn     = 1'b0;
    hist_fall_time = -1.0e9;
    tracking      = 1'b1;
    response      = "none";
    if (hist_reset) hist_at = address_edge + phase;
    if (bus_reset) bus_at = address_edge + phase + (hist_reset ? lag : 0.0);
    last_fall = address_edge + phase + (hist_reset && bus_reset && lag > 0.0 ? lag : 0.0);

    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'b010;
    haddr  = WRITE_ADDR;
    @(posedge hclk);
    #(hclk_period / 4.0);
    if (hresetn === 1'b1) begin
      hsel   = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = WRITE_DATA;
    end
    repeat (40) begin
      @(posedge hclk);
      if (hresetn !== 1'b1) break;
      if (hreadyout === 1'b1) begin
        response_edge = last_hclk_rise;
        response = hresp === 1'b0 ? "OKAY" : "ERROR";
        break;
      end
    end
    #(hclk_period / 4.0);
    hwdata = 32'h0;

    if (!cut) begin
      at_hclk(10);
      after_write = watch;
      tracking = 1'b0;
      return;
    end

    // The resets run their minimum length. A scan run reads the register
    // block there, and returns to functional mode inside an ordinary reset.
    if ($realtime < last_fall) #(last_fall - $realtime);
    wait (hist_at < 0.0 && bus_at < 0.0);
    at_hclk(RESET_CYCLES);
    if (scan) begin
      after_write = watch;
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
    at_hclk(10);
    if (!scan) after_write = watch;
    tracking = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Outcome
  // ---------------------------------------------------------------------------

  function automatic string differing(input logic [`WATCH_WIDTH-1:0] value, input logic [`WATCH_WIDTH-1:0] reference);
    int    changed = 0;
    string names = "";
    for (int index = 0; index < `WATCH_WIDTH; index++) begin
      if (value[index] !== reference[index]) begin
        changed++;
        if (names.len() < 160) names = {names, " ", watch_name(index)};
      end
    end
    return $sformatf(" %0d bits:%s", changed, names);
  endfunction

  // hresetn alone leaves the register block as it was or with the whole
  // write. A hist reset clears it, so nothing of the write may be left after
  // the release, OKAY needs the write seen whole before, and no cycle may
  // show it torn.
  function automatic string outcome_of(output string detail);
    detail = "";
    if ($isunknown(after_write)) begin
      detail = differing(after_write, written);
      return "unknown";
    end
    if (reset_kind == "bus" || scan) begin
      if (after_write === before_write) return "none";
      if (after_write === written) return "whole";
      detail = differing(after_write, written);
      return "partial";
    end
    if (after_write !== reset_state) begin
      detail = differing(after_write, reset_state);
      return "replayed";
    end
    if (seen_torn) begin
      detail = torn_detail;
      return "torn";
    end
    if (response == "OKAY" && !seen_whole) return "OKAY unwritten";
    if (response == "OKAY") return "OKAY whole";
    if (response == "ERROR") return seen_whole ? "ERROR cleared" : "ERROR none";
    return seen_whole ? "cut cleared" : "cut none";
  endfunction

  function automatic bit is_fault(input string outcome);
    if (outcome == "unknown" || outcome == "partial" || outcome == "replayed" || outcome == "torn"
        || outcome == "OKAY unwritten") return 1'b1;
    return reset_kind == "hist" && outcome.substr(0, 2) == "cut";
  endfunction

  // The write alone must change every bit of WINDOW[31] and nothing else
  function automatic bit reference_good(output string detail);
    detail = "";
    if ($isunknown(written) || $isunknown(before_write)) begin
      detail = "x in the registers";
      return 1'b0;
    end
    for (int index = 0; index < `WATCH_WIDTH; index++) begin
      string name = watch_name(index);
      bit    target = name.substr(0, WRITE_REGISTER.len() - 1) == WRITE_REGISTER;
      if (target && written[index] !== 1'b1) detail = {"not written: ", name};
      if (!target && written[index] !== before_write[index]) detail = {"changed: ", name};
    end
    return detail == "";
  endfunction

  // After the release the crossing takes a write again
  function automatic bit window_written();
    for (int index = 0; index < `WATCH_WIDTH; index++) begin
      string name = watch_name(index);
      if (name.substr(0, WRITE_REGISTER.len() - 1) == WRITE_REGISTER && watch[index] !== 1'b1) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  int    counts [string];
  int    faults;
  int    start_faults;
  int    dead_faults;
  string orders [3] = '{"hist", "bus", "same"};

  task automatic cut_at(input real offset, input real phase, input real lag, input int order, output string outcome);
    string detail;
    string again;
    write_once(offset, 1'b1, phase, lag, order);
    outcome = outcome_of(detail);
    counts[outcome]++;
    if (is_fault(outcome)) faults++;

    // The next write after the release must be taken whole
    bus_write(WRITE_ADDR, WRITE_DATA, again);
    at_hclk(2);
    if (again != "OKAY" || !window_written()) begin
      dead_faults++;
      detail = {detail, $sformatf("  next write %s%s", again, window_written() ? "" : " not taken")};
    end

    $display("%s%s align %5.2f ns  phase %8.3f ns  lag %5.2f  release %s  launch %7.3f  capture %7.3f  %s  %s%s%s",
             reset_kind, scan ? " scan" : "", offset, phase, lag, orders[order],
             launch_edge < 0.0 ? -1.0 : launch_edge - address_edge,
             capture_edge < 0.0 ? -1.0 : capture_edge - address_edge, response, outcome, detail,
             first_flops_taken == "" ? "" : {"  metastable ", first_flops_taken});
    first_flops_taken = "";
  endtask

  task automatic sweep(input real offset, input real launch, input real capture, input real response_time,
                       input real lag, input int order);
    real   phase;
    real   step;
    real   middle_end;
    string previous;
    string outcome;
    previous = "";
    middle_end = reset_kind == "bus" && !scan ? capture + 2.0 : response_time + 2.0;
    phase = -2.0;
    while (phase <= response_time + 2.0) begin
      cut_at(offset, phase, lag, order, outcome);
      if (previous != "" && outcome != previous) begin
        for (real fine = phase - step + fine_step; fine < phase - fine_step / 2.0; fine += fine_step) begin
          string fine_outcome;
          cut_at(offset, fine, lag, order, fine_outcome);
        end
      end
      previous = outcome;
      if (phase >= launch - 2.0 && phase < launch + 0.5) step = launch_step;
      else if (phase >= launch - 3.0 && phase < middle_end) step = middle_step;
      else step = coarse_step;
      phase += step;
    end
  endtask

  initial begin
    string names;
    int    last;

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
    hold_wdata = $test$plusargs("hold_wdata");
    void'($value$plusargs("coarse_step=%f", coarse_step));
    void'($value$plusargs("middle_step=%f", middle_step));
    void'($value$plusargs("launch_step=%f", launch_step));
    void'($value$plusargs("fine_step=%f", fine_step));
    void'($value$plusargs("alignments=%d", alignments));
    void'($value$plusargs("align_first=%d", align_first));
    void'($value$plusargs("align_count=%d", align_count));
    $sdf_annotate(sdf_file, dut);

    reset_all();
    resolving = 1'b1;
    @(posedge hclk);
    @(posedge probe_hclk_leaf);
    $display("hclk insertion delay to u_cdc.done_seen %.4f ns", $realtime - last_hclk_rise);
    if ($realtime - last_hclk_rise < 0.05) begin
      $display("SDF SWEEP FAIL: the clock tree has no delay, so the SDF was not applied");
      $finish;
    end

    // Offsets of the first hist_clk edge after the launch edge, spread over
    // one hist_clk period on the 0.1 ns grid on which they occur
    last = align_count < 0 ? alignments : align_first + align_count;
    if (last > alignments) last = alignments;
    for (int align = align_first; align < last; align++) begin
      real   offset;
      real   launch;
      real   capture;
      real   response_time;
      string detail;

      offset = 0.05 + 0.1 * ((align * 87) / alignments);
      first_flops_taken = "";
      write_once(offset, 1'b0, 0.0, 0.0, 0);
      written = after_write;
      launch = launch_edge - address_edge;
      capture = capture_edge - address_edge;
      response_time = response_edge - address_edge;
      if (!reference_good(detail) || launch_edge < 0.0 || capture_edge < 0.0 || response_edge < 0.0) begin
        $display("FAIL align %.2f ns: the write without reset went wrong (%s, launch %.3f, capture %.3f, response %.3f)",
                 offset, detail, launch, capture, response_time);
        start_faults++;
        continue;
      end
      $display("align %5.2f ns: launch at %.3f ns, register block takes the request at %.3f ns, OKAY at %.3f ns",
               offset, launch, capture, response_time);

      if (reset_kind == "both") begin
        foreach (both_lags[lag]) for (int order = 0; order < 3; order++)
          sweep(offset, launch, capture, response_time, both_lags[lag], order);
      end else begin
        sweep(offset, launch, capture, response_time, 0.0, 0);
      end
    end

    names = "";
    foreach (counts[name]) names = {names, $sformatf(", %0d %s", counts[name], name)};
    $display("writes cut by %s%s%s: %0d alignments of %0d from %0d%s", reset_kind, scan ? " in scan mode" : "",
             hold_wdata ? " with HWDATA held" : "", last - align_first, alignments, align_first, names);
    $display("writes after the release: %0d not taken", dead_faults);
    $display("metastable first flops: %0d samples inside the setup or hold window took the %s value",
             first_flop_events, keep_old_value ? "old" : "new");
    if (start_faults > 0) begin
      $display("SDF SWEEP FAIL: a write without reset went wrong");
    end else if (dead_faults > 0) begin
      $display("SDF SWEEP FAIL: a write after the release was not taken");
    end else if (reset_kind == "bus" && !scan && (counts["whole"] == 0 || counts["none"] == 0)) begin
      $display("SDF SWEEP FAIL: the sweep did not reach both a write taken whole and one not taken");
    end else if (expect_result == "clean" && faults > 0) begin
      $display("SDF SWEEP FAIL: writes torn, replayed, taken in part, answered OKAY untaken, or leaving x");
    end else begin
      $display("SDF SWEEP PASS");
    end
    $finish;
  end

endmodule
