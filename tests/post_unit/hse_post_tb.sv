// ============================================================================
// hse_post_tb.sv
// Unit testbench of the slot mean and sigma
// ============================================================================

`timescale 1ns/1ps

module hse_post_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam string       CASE_FILE          = "tests/cases/post_cases.mem";
  localparam int          CASE_WORDS         = 8192;
  localparam int          FIELDS             = 6;
  localparam int          FIELD_BITS[FIELDS] = '{5, 24, 31, 39, 16, 16};
  localparam logic [63:0] END_WORD           = '1;
  localparam int          INTERVAL           = 32;
  localparam int          DRAIN_CYCLES       = 200;
  localparam int          SHOWN_ERRORS       = 20;
  localparam real         PERIOD_NS          = 8.70;
  localparam real         DRIVE_NS           = 0.5;

  // ==========================================================================
  // Clock, reset and unit
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        scan_en;

  logic        in_valid;
  logic [4:0]  in_slot;
  logic [23:0] in_s0;
  logic [30:0] in_s1;
  logic [38:0] in_s2;

  logic        out_valid;
  logic [4:0]  out_slot;
  logic [15:0] out_mean;
  logic [15:0] out_sigma;
  logic        busy;

  assign scan_en = 1'b0;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Connected by name, so that the bench takes the unit with or without its
  // scan_en port
  hse_post dut (.*);

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [63:0] case_words [CASE_WORDS];

  typedef struct {
    int          index;
    logic [4:0]  slot;
    logic [23:0] s0;
    logic [30:0] s1;
    logic [38:0] s2;
    logic [15:0] mean;
    logic [15:0] sigma;
  } post_vector_t;

  post_vector_t vectors[$];
  post_vector_t expected[$];

  int error_count;
  int sent_count;
  int checked_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= SHOWN_ERRORS)
      $display("FAIL %0.1f ns %s", $realtime, message);
  endfunction

  // The file ends with all ones, so an unread file gives no vector
  task automatic read_vectors();
    int           position;
    post_vector_t item;

    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = END_WORD;
    $readmemh(CASE_FILE, case_words);

    position = 0;
    while (case_words[position] !== END_WORD) begin
      if (position + FIELDS >= CASE_WORDS) begin
        fail("vectors run past the end of the buffer");
        return;
      end
      for (int k = 0; k < FIELDS; k++) begin
        if ($isunknown(case_words[position + k]) || case_words[position + k] >> FIELD_BITS[k] != 0) begin
          fail($sformatf("vector %0d is malformed", vectors.size()));
          return;
        end
      end
      item.index = vectors.size();
      item.slot  = case_words[position][4:0];
      item.s0    = case_words[position + 1][23:0];
      item.s1    = case_words[position + 2][30:0];
      item.s2    = case_words[position + 3][38:0];
      item.mean  = case_words[position + 4][15:0];
      item.sigma = case_words[position + 5][15:0];
      vectors.push_back(item);
      position += FIELDS;
    end
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  post_vector_t want;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail($sformatf("out_valid is %b", out_valid));

      if (out_valid === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("out_valid without a vector in flight, slot %0d", out_slot));
        end else begin
          want = expected.pop_front();
          checked_count++;
          if (out_slot !== want.slot || out_mean !== want.mean || out_sigma !== want.sigma)
            fail($sformatf("vector %0d (S0 %0d, S1 %0d, S2 %0d): slot %0d mean 0x%04h sigma 0x%04h, expected slot %0d mean 0x%04h sigma 0x%04h",
                           want.index, want.s0, want.s1, want.s2, out_slot, out_mean, out_sigma,
                           want.slot, want.mean, want.sigma));
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic send(post_vector_t item);
    in_valid = 1'b1;
    in_slot  = item.slot;
    in_s0    = item.s0;
    in_s1    = item.s1;
    in_s2    = item.s2;
    expected.push_back(item);
    sent_count++;
    next_cycle();

    in_valid = 1'b0;
    in_slot  = 'x;
    in_s0    = 'x;
    in_s1    = 'x;
    in_s2    = 'x;
    repeat (INTERVAL - 1) next_cycle();
  endtask

  initial begin
    int drain;

    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_slot  = '0;
    in_s0    = '0;
    in_s1    = '0;
    in_s2    = '0;

    read_vectors();
    $display("NOTE %0d vectors from %s, one every %0d cycles", vectors.size(), CASE_FILE, INTERVAL);

    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    foreach (vectors[i])
      send(vectors[i]);

    // Drain
    drain = 0;
    while (expected.size() > 0 && drain < DRAIN_CYCLES) begin
      next_cycle();
      drain++;
    end
    repeat (2) next_cycle();
    if (expected.size() > 0)
      fail($sformatf("%0d vectors without a result after %0d cycles", expected.size(), DRAIN_CYCLES));
    if (busy !== 1'b0)
      fail($sformatf("busy is %b after the last result", busy));

    if (checked_count == 0)
      fail("no vector was checked");
    if (checked_count != sent_count)
      fail($sformatf("%0d vectors sent, %0d results", sent_count, checked_count));

    if (error_count == 0) begin
      $display("RESULT post unit: passed, %0d vectors checked", checked_count);
    end else begin
      $display("RESULT post unit: FAIL, %0d errors in %0d vectors checked", error_count, checked_count);
      $error("post unit check failed");
    end
    $finish;
  end

endmodule
