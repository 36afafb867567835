// -----------------------------------------------------------------------------
// hse_frame_enable_tb.sv
// CTRL.ENABLE writes around a frame start
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module hse_frame_enable_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real HIST_PERIOD_NS = 8.70;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_START_NS  = 3.333;
  localparam real DRIVE_NS       = 1.0;
  localparam int  RESET_CYCLES   = 16;
  localparam int  LANES          = 4;
  localparam int  INIT_LIMIT     = 2000;
  localparam int  WAIT_LIMIT     = 200;
  localparam int  SWAP_LIMIT     = 6000;
  localparam int  SHOWN_ERRORS   = 20;

  // A lane that takes no beat for this many cycles is held by a sweep
  localparam int  STALL_CYCLES   = 100;

  // Directed cases, hits per lane
  localparam int  WAITING_HITS   = 4;
  localparam int  LATER_HITS     = 10;
  localparam int  SWAP_DELAY     = 200;

  // Write sweep: hist_clk cycles from the predicted first beat after the
  // release, each offset once in either direction
  localparam int  FRAME_HITS     = 30;
  localparam int  OFFSET_LEAST   = -24;
  localparam int  OFFSET_MOST    = 8;
  localparam int  FIRST_ROW      = 100;
  localparam int  TRIALS         = 2 * (OFFSET_MOST - OFFSET_LEAST + 1);

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_WINDOW     = 12'h080;
  localparam logic [11:0] REG_RESULT     = 12'h800;

  localparam logic [31:0] CTRL_ENABLE    = 32'h1;
  localparam logic [31:0] CTRL_CLEAR     = 32'h2;

  // ===========================================================================
  // Clocks and the design
  // ===========================================================================

  logic        hist_clk;
  logic        hist_rst_n;
  logic        hclk;
  logic        hresetn;
  logic [3:0]  hit_valid;
  logic [3:0]  hit_ready;
  logic [39:0] hit_col;
  logic [31:0] hit_row;
  logic [3:0]  hit_wave_end;
  logic [3:0]  hit_frame_end;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // A single subordinate on the bus sees its own hreadyout as hready
  hse dut (.*, .hready (hreadyout));

  longint hist_cycle;

  initial begin
    hist_clk = 1'b0;
    forever #(HIST_PERIOD_NS / 2.0) hist_clk = ~hist_clk;
  end

  // hclk starts off the hist_clk grid, so that no two edges meet
  initial begin
    hclk = 1'b0;
    #(HCLK_START_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  always @(posedge hist_clk)
    hist_cycle <= hist_cycle + 1;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string case_name;
  int    error_count;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= SHOWN_ERRORS)
      $display("FAIL %s: %s", case_name, message);
  endfunction

  task automatic conclude();
    if (error_count == 0) begin
      $display("RESULT frame enable %s: passed", case_name);
    end else begin
      $display("RESULT frame enable %s: FAIL, %0d errors", case_name, error_count);
      $error("frame enable check failed");
    end
    $finish;
  endtask

  // ===========================================================================
  // AHB-Lite manager
  // ===========================================================================

  // One transfer at a time. The address phase goes out at the next hclk edge,
  // and the data phase lasts until hreadyout is 1.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waits;

    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;

    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;

    waits = 0;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      waits++;
      @(negedge hclk);
    end
    rdata = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("%s of 0x%03h not OKAY after %0d wait states", write ? "write" : "read",
                     address, waits));
    @(posedge hclk);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'h0, data);
  endtask

  // ===========================================================================
  // Hit lanes
  // ===========================================================================

  // Lane i carries column i, which window i holds, so slot i counts lane i
  typedef struct {
    bit frame_end;
    int row;
  } beat_t;

  beat_t  lane_beats [LANES][$];
  longint frame_end_cycle [LANES];
  int     quick_hits [LANES];
  int     release_hits [$];
  bit     streaming;
  longint last_accept;
  longint releases [$];

  function automatic void push_hits(input int lane, input int count, input int first_row, input int rows);
    for (int k = 0; k < count; k++)
      lane_beats[lane].push_back('{frame_end: 1'b0, row: first_row + k % rows});
  endfunction

  function automatic void push_frame_end(input int lane);
    lane_beats[lane].push_back('{frame_end: 1'b1, row: 0});
  endfunction

  // Hits taken soon after the frame-end beat of their lane wait in its FIFO
  // until the release. On lane 0, the first beat taken after a stall marks
  // the release of a sweep.
  function automatic void take(input int lane);
    beat_t beat;
    beat = lane_beats[lane].pop_front();
    if (beat.frame_end) begin
      frame_end_cycle[lane] = hist_cycle;
      quick_hits[lane]      = 0;
    end else if (hist_cycle - frame_end_cycle[lane] < STALL_CYCLES) begin
      quick_hits[lane]++;
    end
    if (lane == 0) begin
      if (streaming && hist_cycle - last_accept > STALL_CYCLES) begin
        releases.push_back(hist_cycle);
        foreach (quick_hits[other])
          release_hits.push_back(quick_hits[other]);
      end
      last_accept = hist_cycle;
    end
  endfunction

  // A streaming lane always offers a beat: frames of FRAME_HITS hits, each
  // ended by a frame-end beat
  always @(posedge hist_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (hit_valid[lane] === 1'b1 && hit_ready[lane] === 1'b1)
        take(lane);

    #(DRIVE_NS);
    for (int lane = 0; lane < LANES; lane++) begin
      if (streaming && lane_beats[lane].size() < 2) begin
        push_hits(lane, FRAME_HITS, FIRST_ROW, 4);
        push_frame_end(lane);
      end
      hit_valid[lane] = lane_beats[lane].size() > 0;
      if (hit_valid[lane]) begin
        hit_frame_end[lane]      = lane_beats[lane][0].frame_end;
        hit_row[8 * lane +: 8]   = 8'(lane_beats[lane][0].row);
      end
    end
  end

  // ===========================================================================
  // Steps
  // ===========================================================================

  task automatic start_block();
    hist_rst_n    = 1'b0;
    hresetn       = 1'b0;
    hsel          = 1'b0;
    haddr         = '0;
    htrans        = 2'b00;
    hwrite        = 1'b0;
    hsize         = 3'b010;
    hwdata        = '0;
    hit_valid     = '0;
    hit_row       = '0;
    hit_wave_end  = '0;
    hit_frame_end = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    for (int lane = 0; lane < LANES; lane++)
      hit_col[10 * lane +: 10] = 10'(lane);

    repeat (RESET_CYCLES + 2) @(posedge hclk);
    hist_rst_n = 1'b1;
    #(DRIVE_NS);
    hresetn = 1'b1;

    // Init pass
    repeat (INIT_LIMIT) begin
      @(posedge hist_clk);
      if (hit_ready === 4'hF)
        break;
    end
    if (hit_ready !== 4'hF) begin
      fail("hit_ready still low after the init pass");
      conclude();
    end

    for (int lane = 0; lane < LANES; lane++)
      reg_write(REG_WINDOW + 12'(4 * lane), {1'b1, 5'h0, 10'(lane), 6'h0, 10'(lane)});
    reg_write(REG_IRQ_ENABLE, 32'h1);
  endtask

  task automatic wait_cycle(input longint cycle);
    while (hist_cycle < cycle)
      @(posedge hist_clk);
  endtask

  // SWEEP_DONE through irq, cleared at once
  task automatic wait_swap(input string what);
    longint limit;
    limit = hist_cycle + SWAP_LIMIT;
    while (irq !== 1'b1 && hist_cycle < limit)
      @(posedge hclk);
    if (irq !== 1'b1) begin
      fail($sformatf("%s: no SWEEP_DONE within %0d cycles", what, SWAP_LIMIT));
      conclude();
    end
    reg_write(REG_IRQ_STATUS, 32'h1);
    repeat (2) @(posedge hclk);
  endtask

  // The case needs hits of every lane waiting behind its frame-end beat
  function automatic void check_waiting(input string what);
    for (int lane = 0; lane < LANES; lane++)
      if (quick_hits[lane] != WAITING_HITS)
        fail($sformatf("%s, lane %0d: %0d hits accepted behind the frame-end beat, expected %0d", what,
                       lane, quick_hits[lane], WAITING_HITS));
  endfunction

  // The same for a release of the sweep, as counted at that release, since
  // the next frame-end beat may already have been taken when it is checked
  function automatic void check_waiting_at(input int index);
    for (int lane = 0; lane < LANES; lane++)
      if (release_hits[LANES * index + lane] != WAITING_HITS)
        fail($sformatf("release %0d, lane %0d: %0d hits accepted behind the frame-end beat, expected %0d",
                       index, lane, release_hits[LANES * index + lane], WAITING_HITS));
  endfunction

  // Every beat of the frame was accepted before the write, so the frame is
  // counted whole or not at all. expected is the S0 of every slot, or -1
  // where either outcome may be right. outcome gives 1 for a frame counted
  // whole, 0 for none of it and -1 for anything else.
  task automatic check_frame(input string what, input int total, input int expected, output int outcome);
    logic [31:0] word;
    int          s0;
    int          first;
    bit          wrong;
    wrong = 1'b0;
    for (int slot = 0; slot < LANES; slot++) begin
      reg_read(REG_RESULT + 12'(16 * slot), word);
      s0 = int'(word[23:0]);
      if (slot == 0)
        first = s0;
      if (s0 > 0 && s0 < total)
        fail($sformatf("%s, slot %0d: S0 = %0d of %0d hits, frame split by the enable write", what,
                       slot, s0, total));
      else if (s0 != 0 && s0 != total)
        fail($sformatf("%s, slot %0d: S0 = %0d with %0d hits in the frame", what, slot, s0, total));
      else if (expected >= 0 && s0 != expected)
        fail($sformatf("%s, slot %0d: S0 = %0d, expected %0d", what, slot, s0, expected));
      else if (s0 != first)
        fail($sformatf("%s, slot %0d: S0 = %0d, unlike slot 0", what, slot, s0));
      else
        continue;
      wrong = 1'b1;
    end
    outcome = wrong ? -1 : first == total ? 1 : 0;
  endtask

  // ===========================================================================
  // Directed cases
  // ===========================================================================

  // Four hits of each lane wait behind its frame-end beat through a sweep.
  // ENABLE is inverted after the swap, and ten more hits end the frame.
  task automatic run_directed(input bit enable_before);
    int outcome;

    reg_write(REG_CTRL, CTRL_CLEAR | (enable_before ? CTRL_ENABLE : 32'h0));
    for (int lane = 0; lane < LANES; lane++) begin
      push_frame_end(lane);
      push_hits(lane, WAITING_HITS, FIRST_ROW, WAITING_HITS);
    end
    wait_swap("first frame");
    check_waiting("first frame");

    repeat (SWAP_DELAY) @(posedge hist_clk);
    reg_write(REG_CTRL, CTRL_CLEAR | (enable_before ? 32'h0 : CTRL_ENABLE));
    for (int lane = 0; lane < LANES; lane++) begin
      push_hits(lane, LATER_HITS, FIRST_ROW, LATER_HITS);
      push_frame_end(lane);
    end
    wait_swap("frame of the write");
    check_frame("frame of the write", WAITING_HITS + LATER_HITS,
                enable_before ? WAITING_HITS + LATER_HITS : 0, outcome);

    for (int lane = 0; lane < LANES; lane++) begin
      push_hits(lane, LATER_HITS, FIRST_ROW, LATER_HITS);
      push_frame_end(lane);
    end
    wait_swap("frame after the write");
    check_frame("frame after the write", LATER_HITS, enable_before ? 0 : LATER_HITS, outcome);
  endtask

  // ===========================================================================
  // Write sweep
  // ===========================================================================

  // The lanes stream, so four hits of every frame wait through the sweep
  // before it. Each trial inverts ENABLE at an offset from the release that
  // starts its frame, predicted from the period of the calibration frames.
  // The offset reported is measured afterwards, from the first beat that the
  // lanes take after the release. The frame must be counted whole or not at
  // all, and the trials of each direction must reach both outcomes.
  task automatic run_sweep();
    longint period;
    longint written [$];
    int     trial_of [int];
    bit     enable;
    int     outcome;
    bit     new_seen [2];
    bit     old_seen [2];
    int     trial;
    int     frame;
    int     offset;

    reg_write(REG_CTRL, CTRL_CLEAR);
    enable      = 1'b0;
    last_accept = hist_cycle;
    streaming   = 1'b1;

    // Calibration: three releases without a write
    for (frame = 0; frame < 3; frame++) begin
      while (releases.size() <= frame)
        @(posedge hist_clk);
      wait_swap($sformatf("calibration frame %0d", frame));
      check_frame($sformatf("calibration frame %0d", frame), FRAME_HITS, 0, outcome);
    end
    period = releases[2] - releases[1];
    $display("note: release period %0d cycles", period);

    // Frame k runs from release k - 1. Its trial's write was made near that
    // release, in the loop pass of frame k - 1.
    trial = 0;
    for (frame = 3; trial < TRIALS || trial_of.exists(frame); frame++) begin
      if (trial < TRIALS) begin
        offset = OFFSET_LEAST + trial / 2;
        wait_cycle(releases[frame - 1] + period + offset);
        written.push_back(hist_cycle);
        enable = !enable;
        reg_write(REG_CTRL, CTRL_CLEAR | (enable ? CTRL_ENABLE : 32'h0));
        trial_of[frame + 1] = trial;
        trial++;
      end

      while (releases.size() <= frame)
        @(posedge hist_clk);
      check_waiting_at(frame);
      wait_swap($sformatf("frame %0d", frame));

      if (trial_of.exists(frame)) begin
        int     index;
        bit     enable_after;
        longint offset_seen;
        string  what;
        index        = trial_of[frame];
        enable_after = index % 2 == 0;
        offset_seen  = written[index] - releases[frame - 1];
        what         = $sformatf("ENABLE %0d->%0d written %0d cycles from the first beat after the release",
                                 !enable_after, enable_after, offset_seen);
        check_frame(what, FRAME_HITS, -1, outcome);
        if (outcome < 0) begin
          $display("trial %0d: %s, frame split", index, what);
        end else if (outcome == int'(enable_after)) begin
          $display("trial %0d: %s, frame takes the new value", index, what);
          new_seen[enable_after] = 1'b1;
        end else begin
          $display("trial %0d: %s, frame keeps the old value", index, what);
          old_seen[enable_after] = 1'b1;
        end
      end else begin
        check_frame($sformatf("frame %0d", frame), FRAME_HITS, 0, outcome);
      end
    end

    for (int value = 0; value < 2; value++)
      if (!new_seen[value] || !old_seen[value])
        fail($sformatf("the writes of ENABLE = %0d reached only one side of the frame start", value));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    real limit_us;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("case=%s", case_name))
      case_name = "forward";
    limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("time-out after %0.0f us", limit_us));
        conclude();
      end
    join_none

    start_block();
    case (case_name)
      "forward": run_directed(1'b0);
      "reverse": run_directed(1'b1);
      "sweep":   run_sweep();
      default:   fail({"no case named ", case_name});
    endcase
    conclude();
  end

endmodule
