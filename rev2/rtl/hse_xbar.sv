// ----------------------------------------------------------------------------
// hse_xbar.sv
// Four-to-eight lane crossbar with bank arbitration
// ----------------------------------------------------------------------------

module hse_xbar
  import hse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LANES-1:0]             head_valid,
  input  logic [LANES-1:0]             head_hit,
  input  logic [LANES-1:0][BANK_W-1:0] head_bank,
  input  logic [LANES-1:0][WORD_W-1:0] head_word,
  input  logic [LANES-1:0]             head_half,
  input  logic [LANES-1:0]             head_wave_end,
  input  logic [LANES-1:0]             head_frame_end,
  output logic [LANES-1:0]             head_ready,
  input  logic                         lane_release,
  output logic [BANKS-1:0]             req_valid,
  output logic [BANKS-1:0][WORD_W-1:0] req_word,
  output logic [BANKS-1:0][INC_W-1:0]  req_inc_lo,
  output logic [BANKS-1:0][INC_W-1:0]  req_inc_hi,
  output logic [LANES-1:0]             frame_done,
  output logic                         busy,
  output logic [INC_W-1:0]             hit_inc,
  output logic                         wave_pulse
);

  // --------------------------------------------------------------------------
  // Lane requests
  // --------------------------------------------------------------------------

  logic [LANES-1:0]            lane_open;
  logic [LANES-1:0]            marker_take;
  logic [BANKS-1:0][LANES-1:0] want;

  assign lane_open   = head_valid & ~frame_done;
  assign marker_take = lane_open & ~head_hit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        want[b][i] = lane_open[i] & head_hit[i] & (head_bank[i] == BANK_W'(b));
      end
    end
  end

  // Word equality between lanes is formed beside the arbiter, not after it,
  // to keep the grant-to-ready path short.
  logic [LANES-1:0][LANES-1:0] same_word;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        same_word[i][j] = (head_word[i] == head_word[j]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Raster order of the lanes
  // --------------------------------------------------------------------------

  // A lane whose head lies in a lower slot lags in raster order and is served
  // first. This keeps the lanes in one column region, where their hits merge
  // or fall into different banks. The compare uses the heads of the previous
  // cycle to keep it off the grant path.
  logic [LANES-1:0][LANES-1:0] earlier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earlier <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          earlier[i][j] <= (head_word[i][WORD_W-1 -: SLOT_W] < head_word[j][WORD_W-1 -: SLOT_W]);
        end
      end
    end
  end

  // A hit that has lost its bank for WAIT_LIMIT cycles in a row is served
  // ahead of the raster order. Each other lane can then pass it only once,
  // which bounds every wait at WAIT_LIMIT + LANES - 1 cycles.
  localparam int WAIT_LIMIT = 8;
  localparam int WAIT_W     = 4;

  logic [LANES-1:0][WAIT_W-1:0] waited;
  logic [LANES-1:0]             urgent;
  logic [LANES-1:0]             hit_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (lane_open[i] & head_hit[i] & ~hit_take[i]) begin
          waited[i] <= waited[i] + WAIT_W'(1);
        end else begin
          waited[i] <= '0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      urgent[i] = (waited[i] >= WAIT_W'(WAIT_LIMIT));
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration per bank
  // --------------------------------------------------------------------------

  // Lane i precedes lane j by urgency, then by raster order, then by the
  // round-robin order of the bank. Each level is a strict order, so exactly
  // one of the lanes that want a bank is granted.
  logic [BANKS-1:0][1:0]                  pointer;
  logic [BANKS-1:0][LANES-1:0][LANES-1:0] precedes;
  logic [BANKS-1:0][LANES-1:0]            grant;
  logic [BANKS-1:0][1:0]                  winner;

  logic [1:0] turn_i;
  logic [1:0] turn_j;

  always_comb begin
    turn_i = '0;
    turn_j = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          turn_i = 2'(i) - pointer[b];
          turn_j = 2'(j) - pointer[b];
          if (urgent[i] != urgent[j]) begin
            precedes[b][i][j] = urgent[i];
          end else if (earlier[i][j] | earlier[j][i]) begin
            precedes[b][i][j] = earlier[i][j];
          end else begin
            precedes[b][i][j] = (turn_i < turn_j);
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        grant[b][i] = want[b][i];
        for (int j = 0; j < LANES; j++) begin
          if (j != i) begin
            grant[b][i] = grant[b][i] & (~want[b][j] | precedes[b][i][j]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      winner[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (grant[b][i]) begin
          winner[b] = 2'(i);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  // Every lane of the bank that targets the winner's word joins the request.
  logic [BANKS-1:0][LANES-1:0]  merged;
  logic [BANKS-1:0][WORD_W-1:0] grant_word;
  logic [BANKS-1:0][INC_W-1:0]  inc_lo;
  logic [BANKS-1:0][INC_W-1:0]  inc_hi;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_word[b] = '0;
      inc_lo[b]     = '0;
      inc_hi[b]     = '0;
      for (int i = 0; i < LANES; i++) begin
        merged[b][i] = want[b][i] & |(grant[b] & same_word[i]);
        if (grant[b][i]) begin
          grant_word[b] = grant_word[b] | head_word[i];
        end
        inc_lo[b] = inc_lo[b] + {{(INC_W - 1){1'b0}}, merged[b][i] & ~head_half[i]};
        inc_hi[b] = inc_hi[b] + {{(INC_W - 1){1'b0}}, merged[b][i] & head_half[i]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane handshake
  // --------------------------------------------------------------------------

  logic [INC_W-1:0] hit_count;

  always_comb begin
    hit_take  = '0;
    hit_count = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        hit_take[i] = hit_take[i] | merged[b][i];
      end
      hit_count = hit_count + {{(INC_W - 1){1'b0}}, hit_take[i]};
    end
  end

  assign head_ready = marker_take | hit_take;

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid  <= '0;
      req_word   <= '0;
      req_inc_lo <= '0;
      req_inc_hi <= '0;
      pointer    <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        req_valid[b]  <= |want[b];
        req_word[b]   <= grant_word[b];
        req_inc_lo[b] <= inc_lo[b];
        req_inc_hi[b] <= inc_hi[b];
        if (|want[b]) begin
          pointer[b] <= winner[b] + 2'd1;
        end
      end
    end
  end

  assign busy = |req_valid;

  // --------------------------------------------------------------------------
  // Frame markers and events
  // --------------------------------------------------------------------------

  // Waveform ends are counted on lane 0 only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= '0;
      hit_inc    <= '0;
      wave_pulse <= 1'b0;
    end else begin
      if (lane_release) begin
        frame_done <= '0;
      end else begin
        frame_done <= frame_done | (marker_take & head_frame_end);
      end
      hit_inc    <= hit_count;
      wave_pulse <= marker_take[0] & head_wave_end[0];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  ready_needs_head : assert property (
    @(posedge clk) disable iff (!rst_n)
    (head_ready & ~(head_valid & ~frame_done)) == '0
  );

  release_only_when_done : assert property (
    @(posedge clk) disable iff (!rst_n)
    lane_release |-> frame_done == '1
  );

  generate
    for (genvar i = 0; i < LANES; i++) begin : g_wait_check
      wait_bound : assert property (
        @(posedge clk) disable iff (!rst_n)
        waited[i] <= WAIT_W'(WAIT_LIMIT + LANES - 1)
      );
    end
  endgenerate

  generate
    for (genvar b = 0; b < BANKS; b++) begin : g_grant_check
      one_grant : assert property (
        @(posedge clk) disable iff (!rst_n)
        (|want[b]) |-> $onehot(grant[b])
      );
    end
  endgenerate

  // Each request carries between one and four merged hits.
  generate
    for (genvar b = 0; b < BANKS; b++) begin : g_request_check
      request_increment : assert property (
        @(posedge clk) disable iff (!rst_n)
        req_valid[b] |-> ({1'b0, req_inc_lo[b]} + {1'b0, req_inc_hi[b]}) inside {[1:4]}
      );
    end
  endgenerate

endmodule
