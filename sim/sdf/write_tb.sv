// -----------------------------------------------------------------------------
// write_tb.sv
// Timed bus reset sweep across a hist register write
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module write_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // Steps of the hresetn phase: coarse across the transfer, finer from three
  // ns before the launch to three ns after the register block takes the
  // request, finer again around the launch edge, where u_ahb's clear can cut
  // host_req as the host half takes it, and finest wherever the outcome
  // changes
  real   coarse_step   = 1.0;
  real   middle_step   = 0.25;
  real   launch_step   = 0.05;
  real   fine_step     = 0.01;
  int    alignments    = 8;
  string sdf_file;
  string expect_result;

  `include "cut_harness.svh"

  // WINDOW[31] with every field bit at 1, and CTRL bits in the low nibble,
  // so that a cleared address or data bit shows in some register
  localparam logic [11:0] WRITE_ADDR = 12'h0FC;
  localparam logic [31:0] WRITE_DATA = 32'h83FF_03FF;
  localparam string       WRITE_REGISTER = "u_regs.g_window[31]";

  localparam int RESET_CYCLES = 16;

  // ---------------------------------------------------------------------------
  // Transfer record
  // ---------------------------------------------------------------------------

  bit  tracking;
  real launch_edge;
  real capture_edge;

  // The hclk edge at which the host half takes the request, and the hist_clk
  // edge at which the register block takes it
  always @(probe_req_toggle) if (tracking && launch_edge < 0.0) launch_edge = last_hclk_rise;
  always @(posedge probe_request_valid) if (tracking && capture_edge < 0.0) capture_edge = last_hist_rise;

  // ---------------------------------------------------------------------------
  // Bus reset
  // ---------------------------------------------------------------------------

  real reset_at = -1.0;

  // The bus master is reset with the block, so it drops the transfer
  initial forever begin
    wait (reset_at >= 0.0);
    #(reset_at - $realtime);
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = 2'b00;
    hwrite  = 1'b0;
    hwdata  = 32'h0;
    reset_at = -1.0;
  end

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

  // ---------------------------------------------------------------------------
  // One write
  // ---------------------------------------------------------------------------

  logic [`WATCH_WIDTH-1:0] before_write;
  logic [`WATCH_WIDTH-1:0] after_write;
  logic [`WATCH_WIDTH-1:0] written;

  real address_edge;
  real response_edge;

  // The write starts at the hclk edge after the alignment, and hresetn falls
  // at the given phase after that edge, or never when cut is 0. The offset
  // is that of the first hist_clk edge after the launch edge, one period on.
  task automatic write_once(input real offset, input bit cut, input real phase);
    reset_all();
    align_clocks(offset, 1);
    before_write  = watch;
    address_edge  = last_hclk_rise + hclk_period;
    response_edge = -1.0;
    launch_edge   = -1.0;
    capture_edge  = -1.0;
    tracking      = 1'b1;
    if (cut) reset_at = address_edge + phase;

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
    repeat (20) begin
      @(posedge hclk);
      if (hresetn !== 1'b1) break;
      if (hreadyout === 1'b1) begin
        response_edge = last_hclk_rise;
        break;
      end
    end
    #(hclk_period / 4.0);
    hwdata = 32'h0;

    // The reset runs its minimum length, then the crossing leaves it
    if (cut) begin
      wait (reset_at < 0.0);
      at_hclk(RESET_CYCLES);
      hresetn = 1'b1;
    end
    at_hclk(10);
    after_write = watch;
    tracking = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Outcome
  // ---------------------------------------------------------------------------

  function automatic string outcome_of(output string detail);
    int changed;
    detail = "";
    if ($isunknown(after_write)) begin
      for (int index = 0; index < `WATCH_WIDTH; index++) begin
        if (after_write[index] === 1'bx && detail.len() < 160) detail = {detail, " ", watch_name(index)};
      end
      return "unknown";
    end
    if (after_write === before_write) return "none";
    if (after_write === written) return "whole";
    changed = 0;
    for (int index = 0; index < `WATCH_WIDTH; index++) begin
      if (after_write[index] !== written[index]) begin
        changed++;
        if (detail.len() < 160) detail = {detail, " ", watch_name(index)};
      end
    end
    detail = $sformatf(" %0d bits off the whole write:%s", changed, detail);
    return "partial";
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

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  int  counts [string];
  int  faults;

  task automatic cut_at(input real offset, input real phase, output string outcome);
    string detail;
    write_once(offset, 1'b1, phase);
    outcome = outcome_of(detail);
    counts[outcome]++;
    $display("write align %5.2f ns  hresetn %8.3f ns  start %12.3f ns  launch %7.3f  capture %7.3f  %s%s%s",
             offset, phase, address_edge,
             launch_edge < 0.0 ? -1.0 : launch_edge - address_edge,
             capture_edge < 0.0 ? -1.0 : capture_edge - address_edge, outcome, detail,
             first_flops_taken == "" ? "" : {"  metastable ", first_flops_taken});
    first_flops_taken = "";
  endtask

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("CANNOT RUN: no +sdf=FILE");
      $finish;
    end
    if (!$value$plusargs("expect=%s", expect_result)) expect_result = "clean";
    if (expect_result != "clean" && expect_result != "corrupt") begin
      $display("CANNOT RUN: +expect=%s is neither clean nor corrupt", expect_result);
      $finish;
    end
    void'($value$plusargs("coarse_step=%f", coarse_step));
    void'($value$plusargs("middle_step=%f", middle_step));
    void'($value$plusargs("launch_step=%f", launch_step));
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

    // Offsets of the first hist_clk edge after the launch edge, spread over
    // one hist_clk period on the 0.1 ns grid on which they occur
    for (int align = 0; align < alignments; align++) begin
      real   offset;
      real   launch;
      real   capture;
      real   response;
      real   phase;
      real   step;
      string previous;
      string outcome;
      string detail;

      offset = 0.05 + 0.1 * ((align * 87) / alignments);
      first_flops_taken = "";
      write_once(offset, 1'b0, 0.0);
      written = after_write;
      launch = launch_edge - address_edge;
      capture = capture_edge - address_edge;
      response = response_edge - address_edge;
      if (!reference_good(detail) || launch_edge < 0.0 || capture_edge < 0.0 || response_edge < 0.0) begin
        $display("FAIL align %.2f ns: the write without reset went wrong (%s, launch %.3f, capture %.3f, response %.3f)",
                 offset, detail, launch, capture, response);
        faults++;
        continue;
      end
      $display("align %5.2f ns: launch at %.3f ns, register block takes the request at %.3f ns, OKAY at %.3f ns",
               offset, launch, capture, response);

      previous = "";
      phase = -2.0;
      while (phase <= response + 2.0) begin
        cut_at(offset, phase, outcome);
        if (previous != "" && outcome != previous) begin
          for (real fine = phase - step + fine_step; fine < phase - fine_step / 2.0; fine += fine_step) begin
            string fine_outcome;
            cut_at(offset, fine, fine_outcome);
          end
        end
        previous = outcome;
        if (phase >= launch - 2.0 && phase < launch + 0.5) step = launch_step;
        else if (phase >= launch - 3.0 && phase < capture + 3.0) step = middle_step;
        else step = coarse_step;
        phase += step;
      end
    end

    $display("writes cut by hresetn: %0d none, %0d whole, %0d partial, %0d unknown",
             counts["none"], counts["whole"], counts["partial"], counts["unknown"]);
    $display("metastable first flops: %0d samples inside the setup or hold window took the %s value",
             first_flop_events, keep_old_value ? "old" : "new");
    if (faults > 0) begin
      $display("SDF SWEEP FAIL: a write without reset went wrong");
    end else if (counts["whole"] == 0 || counts["none"] == 0) begin
      $display("SDF SWEEP FAIL: the sweep did not reach both a write taken whole and one not taken");
    end else if (expect_result == "clean" && counts["partial"] + counts["unknown"] > 0) begin
      $display("SDF SWEEP FAIL: writes taken in part or leaving x in the register block");
    end else if (expect_result == "corrupt" && counts["partial"] + counts["unknown"] == 0) begin
      $display("SDF SWEEP FAIL: no write was taken in part or left x");
    end else begin
      $display("SDF SWEEP PASS");
    end
    $finish;
  end

endmodule
