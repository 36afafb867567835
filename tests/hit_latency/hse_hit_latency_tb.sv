// ============================================================================
// hse_hit_latency_tb.sv
// Hit latency from lane acceptance to counter write
// ============================================================================

`timescale 1ns/1ps

// Whole cycles added between the crossbar and the bank pipes, for the self-test
`ifndef EXTRA_STAGES
`define EXTRA_STAGES 0
`endif

module hse_hit_latency_tb;

  import hse_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LATENCY_LIMIT = 7;
  localparam int  EXTRA_STAGES  = `EXTRA_STAGES;
  localparam int  LOST_CYCLES   = 200;
  localparam int  COUNTERS      = BANKS * WORDS * 2;
  localparam int  PHASES        = 8;
  localparam int  SHOWN_ERRORS  = 20;
  localparam real DRIVE_NS      = 0.5;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic rst_n;

  initial begin
    period_ns = 8.70;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Units from the lanes to the counters
  // ==========================================================================

  logic                        accept_en;
  logic [SLOTS-1:0][COL_W-1:0] win_first;
  logic [SLOTS-1:0][COL_W-1:0] win_last;
  logic [SLOTS-1:0]            win_enable;

  logic [LANES-1:0]            hit_valid;
  logic [LANES-1:0]            hit_ready;
  logic [LANES-1:0][COL_W-1:0] hit_col;
  logic [LANES-1:0][ROW_W-1:0] hit_row;
  logic [LANES-1:0]            hit_wave_end;
  logic [LANES-1:0]            hit_frame_end;

  logic [LANES-1:0]             fifo_valid;
  logic [LANES-1:0][COL_W-1:0]  fifo_col;
  logic [LANES-1:0][ROW_W-1:0]  fifo_row;
  logic [LANES-1:0]             fifo_wave_end;
  logic [LANES-1:0]             fifo_frame_end;
  logic [LANES-1:0]             fifo_ready;

  logic [LANES-1:0]             head_valid;
  logic [LANES-1:0]             head_hit;
  logic [LANES-1:0][BANK_W-1:0] head_bank;
  logic [LANES-1:0][WORD_W-1:0] head_word;
  logic [LANES-1:0]             head_half;
  logic [LANES-1:0]             head_wave_end;
  logic [LANES-1:0]             head_frame_end;
  logic [LANES-1:0]             head_ready;
  logic [LANES-1:0]             drop_pulse;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    hse_lane_in u_lane_in (
      .clk           (clk),
      .rst_n         (rst_n),
      .accept_en     (accept_en),
      .stop          (1'b0),
      .in_valid      (hit_valid[lane]),
      .in_col        (hit_col[lane]),
      .in_row        (hit_row[lane]),
      .in_wave_end   (hit_wave_end[lane]),
      .in_frame_end  (hit_frame_end[lane]),
      .in_ready      (hit_ready[lane]),
      .out_valid     (fifo_valid[lane]),
      .out_col       (fifo_col[lane]),
      .out_row       (fifo_row[lane]),
      .out_wave_end  (fifo_wave_end[lane]),
      .out_frame_end (fifo_frame_end[lane]),
      .out_ready     (fifo_ready[lane])
    );

    hse_slot_map u_slot_map (
      .clk           (clk),
      .rst_n         (rst_n),
      .win_first     (win_first),
      .win_last      (win_last),
      .win_enable    (win_enable),
      .count_enable  (1'b1),
      .in_valid      (fifo_valid[lane]),
      .in_col        (fifo_col[lane]),
      .in_row        (fifo_row[lane]),
      .in_wave_end   (fifo_wave_end[lane]),
      .in_frame_end  (fifo_frame_end[lane]),
      .in_ready      (fifo_ready[lane]),
      .out_valid     (head_valid[lane]),
      .out_hit       (head_hit[lane]),
      .out_bank      (head_bank[lane]),
      .out_word      (head_word[lane]),
      .out_half      (head_half[lane]),
      .out_wave_end  (head_wave_end[lane]),
      .out_frame_end (head_frame_end[lane]),
      .out_ready     (head_ready[lane]),
      .drop_pulse    (drop_pulse[lane])
    );

  end

  logic [BANKS-1:0]             req_valid;
  logic [BANKS-1:0][WORD_W-1:0] req_word;
  logic [BANKS-1:0][INC_W-1:0]  req_inc_lo;
  logic [BANKS-1:0][INC_W-1:0]  req_inc_hi;
  logic [LANES-1:0]             frame_done;
  logic                         xbar_busy;
  logic [INC_W-1:0]             hit_inc;
  logic                         wave_pulse;

  // No frame-end beats are sent, so the lanes are never released
  hse_xbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_hit       (head_hit),
    .head_bank      (head_bank),
    .head_word      (head_word),
    .head_half      (head_half),
    .head_wave_end  (head_wave_end),
    .head_frame_end (head_frame_end),
    .head_ready     (head_ready),
    .lane_release   (1'b0),
    .req_valid      (req_valid),
    .req_word       (req_word),
    .req_inc_lo     (req_inc_lo),
    .req_inc_hi     (req_inc_hi),
    .frame_done     (frame_done),
    .busy           (xbar_busy),
    .hit_inc        (hit_inc),
    .wave_pulse     (wave_pulse)
  );

  // ---- Requests into the bank pipes ----------------------------------------

  logic [BANKS-1:0]             pipe_valid;
  logic [BANKS-1:0][WORD_W-1:0] pipe_word;
  logic [BANKS-1:0][INC_W-1:0]  pipe_inc_lo;
  logic [BANKS-1:0][INC_W-1:0]  pipe_inc_hi;

  if (EXTRA_STAGES == 0) begin : g_direct

    assign pipe_valid  = req_valid;
    assign pipe_word   = req_word;
    assign pipe_inc_lo = req_inc_lo;
    assign pipe_inc_hi = req_inc_hi;

  end else begin : g_delay

    // The self-test's wrong wiring, which the latency check must catch
    logic [EXTRA_STAGES-1:0][BANKS-1:0]             delay_valid;
    logic [EXTRA_STAGES-1:0][BANKS-1:0][WORD_W-1:0] delay_word;
    logic [EXTRA_STAGES-1:0][BANKS-1:0][INC_W-1:0]  delay_inc_lo;
    logic [EXTRA_STAGES-1:0][BANKS-1:0][INC_W-1:0]  delay_inc_hi;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_valid  <= '0;
        delay_word   <= '0;
        delay_inc_lo <= '0;
        delay_inc_hi <= '0;
      end else begin
        delay_valid[0]  <= req_valid;
        delay_word[0]   <= req_word;
        delay_inc_lo[0] <= req_inc_lo;
        delay_inc_hi[0] <= req_inc_hi;
        for (int k = 1; k < EXTRA_STAGES; k++) begin
          delay_valid[k]  <= delay_valid[k-1];
          delay_word[k]   <= delay_word[k-1];
          delay_inc_lo[k] <= delay_inc_lo[k-1];
          delay_inc_hi[k] <= delay_inc_hi[k-1];
        end
      end
    end

    assign pipe_valid  = delay_valid[EXTRA_STAGES-1];
    assign pipe_word   = delay_word[EXTRA_STAGES-1];
    assign pipe_inc_lo = delay_inc_lo[EXTRA_STAGES-1];
    assign pipe_inc_hi = delay_inc_hi[EXTRA_STAGES-1];

  end

  // ---- Bank pipes and counter macros ---------------------------------------

  logic [BANKS-1:0]             sweep_rd;
  logic [WORD_W-1:0]            sweep_addr;
  logic [BANKS-1:0]             clear_wr;
  logic [WORD_W-1:0]            clear_addr;

  logic [BANKS-1:0]             ram_a_men;
  logic [BANKS-1:0]             ram_a_ren;
  logic [BANKS-1:0][WORD_W-1:0] ram_a_addr;
  logic [BANKS-1:0][DATA_W-1:0] ram_a_dout;
  logic [BANKS-1:0]             ram_b_men;
  logic [BANKS-1:0]             ram_b_wen;
  logic [BANKS-1:0][WORD_W-1:0] ram_b_addr;
  logic [BANKS-1:0][DATA_W-1:0] ram_b_din;
  logic [BANKS-1:0][DATA_W-1:0] cap_data;
  logic [BANKS-1:0]             bank_busy;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    hse_bank_pipe u_bank_pipe (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (pipe_valid[bank]),
      .req_word   (pipe_word[bank]),
      .req_inc_lo (pipe_inc_lo[bank]),
      .req_inc_hi (pipe_inc_hi[bank]),
      .sweep_rd   (sweep_rd[bank]),
      .sweep_addr (sweep_addr),
      .clear_wr   (clear_wr[bank]),
      .clear_addr (clear_addr),
      .ram_a_men  (ram_a_men[bank]),
      .ram_a_ren  (ram_a_ren[bank]),
      .ram_a_addr (ram_a_addr[bank]),
      .ram_a_dout (ram_a_dout[bank]),
      .ram_b_men  (ram_b_men[bank]),
      .ram_b_wen  (ram_b_wen[bank]),
      .ram_b_addr (ram_b_addr[bank]),
      .ram_b_din  (ram_b_din[bank]),
      .cap_data   (cap_data[bank]),
      .busy       (bank_busy[bank])
    );

    hse_count_ram u_count_ram (
      .clk    (clk),
      .a_men  (ram_a_men[bank]),
      .a_ren  (ram_a_ren[bank]),
      .a_addr (ram_a_addr[bank]),
      .a_dout (ram_a_dout[bank]),
      .b_men  (ram_b_men[bank]),
      .b_wen  (ram_b_wen[bank]),
      .b_addr (ram_b_addr[bank]),
      .b_din  (ram_b_din[bank])
    );

  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int error_count;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= SHOWN_ERRORS)
      $display("FAIL %0.1f ns %s", $realtime, message);
  endfunction

  // Own generator, so that every simulator draws the same traffic
  logic [63:0] random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % unsigned'(limit));
  endfunction

  // ==========================================================================
  // Reference mapping and counts
  // ==========================================================================

  int reference [SLOTS][ROWS];

  function automatic int window_slot(input int col);
    for (int k = 0; k < SLOTS; k++)
      if (win_enable[k] && col >= int'(win_first[k]) && col <= int'(win_last[k]))
        return k;
    return -1;
  endfunction

  function automatic int counter_key(input int bank, input int word, input int half);
    return (bank * WORDS + word) * 2 + half;
  endfunction

  // ==========================================================================
  // Hit tracking
  // ==========================================================================

  // Each accepted hit is followed in lane order to its crossbar grant and
  // then in counter order to the port B write that adds it. In free flow a
  // hit is accepted while at most one beat of its lane, the one accepted an
  // edge earlier, is still ahead of the crossbar. A hit is marked as
  // conflicted when more beats were ahead of it, which is a backlog that an
  // earlier stall left in the FIFO, or when its lane's crossbar head stalls
  // at any later edge before the hit is granted.
  typedef struct {
    int     lane;
    int     phase;
    longint accepted;
    longint granted;
    longint written;
    int     bank;
    int     word;
    int     half;
    bit     conflict;
  } hit_t;

  hit_t   hits [$];
  int     lane_pending [LANES][$];
  int     counter_pending [COUNTERS][$];
  longint edge_count;
  longint last_accept_edge;
  int     unwritten;
  int     phase_now;
  bit     counting;
  logic [LANES-1:0] taken;

  logic [DATA_W-1:0] shadow [BANKS][WORDS];
  bit                cleared [BANKS][WORDS];

  longint stall_cycles [LANES];
  int     phase_hits      [PHASES];
  int     phase_free      [PHASES];
  int     phase_conflict  [PHASES];
  int     phase_worst     [PHASES];
  int     phase_worst_conflict [PHASES];
  int     worst_latency;
  int     worst_conflict_latency;
  int     late_hits;

  function automatic void note_acceptances();
    hit_t hit;
    int   slot;
    int   row;
    for (int lane = 0; lane < LANES; lane++) begin
      taken[lane] = hit_valid[lane] & hit_ready[lane];
      if (!taken[lane])
        continue;
      if (hit_wave_end[lane] || hit_frame_end[lane]) begin
        lane_pending[lane].push_back(-1);
        continue;
      end
      slot = window_slot(int'(hit_col[lane]));
      row  = int'(hit_row[lane]);
      if (slot < 0) begin
        fail($sformatf("lane %0d hit at column %0d lies in no window", lane, hit_col[lane]));
        continue;
      end
      hit.lane     = lane;
      hit.phase    = phase_now;
      hit.accepted = edge_count;
      hit.granted  = -1;
      hit.written  = -1;
      hit.bank     = ((row >> 1) & 7) ^ (slot & 7);
      hit.word     = slot * 16 + (row >> 4);
      hit.half     = row & 1;
      hit.conflict = (lane_pending[lane].size() > 1);
      lane_pending[lane].push_back(hits.size());
      hits.push_back(hit);
      reference[slot][row]++;
      unwritten++;
      last_accept_edge = edge_count;
    end
  endfunction

  function automatic void note_stalls();
    for (int lane = 0; lane < LANES; lane++)
      if (head_valid[lane] && !head_ready[lane]) begin
        stall_cycles[lane]++;
        for (int k = 0; k < lane_pending[lane].size(); k++)
          if (lane_pending[lane][k] >= 0)
            hits[lane_pending[lane][k]].conflict = 1'b1;
      end
  endfunction

  function automatic void note_grants();
    int id;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!(head_valid[lane] && head_ready[lane]))
        continue;
      if (lane_pending[lane].size() == 0) begin
        fail($sformatf("lane %0d granted with no beat accepted", lane));
        continue;
      end
      id = lane_pending[lane].pop_front();
      if (id < 0) begin
        if (head_hit[lane])
          fail($sformatf("lane %0d: hit granted where a marker was due", lane));
        continue;
      end
      if (!head_hit[lane] || int'(head_bank[lane]) != hits[id].bank ||
          int'(head_word[lane]) != hits[id].word || int'(head_half[lane]) != hits[id].half) begin
        fail($sformatf("lane %0d hit %0d reached the crossbar as bank %0d word %0d half %0d, expected %0d %0d %0d",
                       lane, id, head_bank[lane], head_word[lane], head_half[lane],
                       hits[id].bank, hits[id].word, hits[id].half));
        continue;
      end
      hits[id].granted = edge_count;
      counter_pending[counter_key(hits[id].bank, hits[id].word, hits[id].half)].push_back(id);
    end
  endfunction

  function automatic void count_written(input int id);
    int latency;
    latency = int'(edge_count - hits[id].accepted);
    hits[id].written = edge_count;
    unwritten--;
    phase_hits[hits[id].phase]++;
    if (hits[id].conflict) begin
      phase_conflict[hits[id].phase]++;
      if (latency > phase_worst_conflict[hits[id].phase])
        phase_worst_conflict[hits[id].phase] = latency;
      if (latency > worst_conflict_latency)
        worst_conflict_latency = latency;
      return;
    end
    phase_free[hits[id].phase]++;
    if (latency > phase_worst[hits[id].phase])
      phase_worst[hits[id].phase] = latency;
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > LATENCY_LIMIT) begin
      late_hits++;
      fail($sformatf("lane %0d hit %0d accepted at edge %0d written at edge %0d, %0d cycles",
                     hits[id].lane, id, hits[id].accepted, edge_count, latency));
    end
  endfunction

  function automatic void note_writes();
    int word;
    int key;
    int added;
    logic [COUNT_W-1:0] old_count;
    logic [COUNT_W-1:0] new_count;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!(ram_b_men[bank] && ram_b_wen[bank]))
        continue;
      word = int'(ram_b_addr[bank]);
      if (!counting) begin
        if (ram_b_din[bank] !== '0)
          fail($sformatf("init write of bank %0d word %0d is not zero", bank, word));
        cleared[bank][word] = 1'b1;
        shadow[bank][word]  = ram_b_din[bank];
        continue;
      end
      if (^ram_b_din[bank] === 1'bx) begin
        fail($sformatf("bank %0d word %0d written with unknown data", bank, word));
        continue;
      end
      added = 0;
      for (int half = 0; half < 2; half++) begin
        old_count = shadow[bank][word][COUNT_W*half +: COUNT_W];
        new_count = ram_b_din[bank][COUNT_W*half +: COUNT_W];
        key       = counter_key(bank, word, half);
        if (new_count < old_count) begin
          fail($sformatf("bank %0d word %0d half %0d fell from %0d to %0d", bank, word, half,
                         old_count, new_count));
          continue;
        end
        for (int n = 0; n < int'(new_count) - int'(old_count); n++) begin
          if (counter_pending[key].size() == 0) begin
            fail($sformatf("bank %0d word %0d half %0d went from %0d to %0d with %0d hits granted",
                           bank, word, half, old_count, new_count, n));
            break;
          end
          count_written(counter_pending[key].pop_front());
        end
        added += int'(new_count) - int'(old_count);
      end
      if (added == 0)
        fail($sformatf("bank %0d word %0d written without a change", bank, word));
      shadow[bank][word] = ram_b_din[bank];
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      edge_count++;
      note_stalls();
      note_grants();
      note_acceptances();
      note_writes();
      if (drop_pulse != '0)
        fail($sformatf("hit dropped by the slot map, lanes %b", drop_pulse));
    end
  end

  // ==========================================================================
  // Lane driver
  // ==========================================================================

  typedef enum logic [1:0] {
    BEAT_HIT,
    BEAT_WAVE,
    BEAT_IDLE
  } beat_kind_t;

  typedef struct {
    beat_kind_t kind;
    int         col;
    int         row;
  } beat_t;

  beat_t lane_queue [LANES][$];

  function automatic void push_hit(input int lane, input int col, input int row);
    beat_t beat;
    beat.kind = BEAT_HIT;
    beat.col  = col;
    beat.row  = row;
    lane_queue[lane].push_back(beat);
  endfunction

  function automatic void push_beat(input int lane, input beat_kind_t kind);
    beat_t beat;
    beat.kind = kind;
    beat.col  = random_below(1024);
    beat.row  = random_below(ROWS);
    lane_queue[lane].push_back(beat);
  endfunction

  // A presented beat is held until it is taken
  function automatic void lane_step();
    beat_t beat;
    for (int lane = 0; lane < LANES; lane++) begin
      if (hit_valid[lane] && !taken[lane])
        continue;
      hit_valid[lane]     = 1'b0;
      hit_wave_end[lane]  = 1'b0;
      hit_frame_end[lane] = 1'b0;
      if (lane_queue[lane].size() == 0)
        continue;
      beat = lane_queue[lane].pop_front();
      hit_col[lane] = COL_W'(beat.col);
      hit_row[lane] = ROW_W'(beat.row);
      if (beat.kind == BEAT_IDLE)
        continue;
      hit_valid[lane]    = 1'b1;
      hit_wave_end[lane] = (beat.kind == BEAT_WAVE);
    end
    taken = '0;
  endfunction

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() != 0)
        return 1'b0;
    return hit_valid == '0;
  endfunction

  initial begin : lane_driver
    hit_valid     = '0;
    hit_col       = '0;
    hit_row       = '0;
    hit_wave_end  = '0;
    hit_frame_end = '0;
    taken         = '0;
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      lane_step();
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // Zero every word through the clear port, as the init pass does
  task automatic clear_counters();
    counting = 1'b0;
    for (int word = 0; word < WORDS; word++) begin
      clear_wr   = '1;
      clear_addr = WORD_W'(word);
      next_cycle();
    end
    clear_wr = '0;
    repeat (4) next_cycle();
    for (int bank = 0; bank < BANKS; bank++)
      for (int word = 0; word < WORDS; word++)
        if (!cleared[bank][word])
          fail($sformatf("bank %0d word %0d not cleared", bank, word));
    counting = 1'b1;
  endtask

  // A phase ends once every beat is taken and every hit is written
  task automatic finish_phase(input string name, input bit conflict_free);
    int lost;
    last_accept_edge = edge_count;
    while (!lanes_empty() || unwritten != 0) begin
      next_cycle();
      if (edge_count - last_accept_edge > longint'(LOST_CYCLES))
        break;
    end
    lost = 0;
    foreach (hits[id])
      if (hits[id].phase == phase_now && hits[id].written < 0) begin
        lost++;
        if (lost <= 5)
          fail($sformatf("%s: lane %0d hit %0d accepted at edge %0d never counted (granted at %0d)",
                         name, hits[id].lane, id, hits[id].accepted, hits[id].granted));
      end
    if (!lanes_empty())
      fail($sformatf("%s: lanes still hold beats after %0d cycles", name, LOST_CYCLES));
    $display("NOTE %s: %0d hits, %0d conflict-free (worst %0d cycles), %0d after a conflict (worst %0d cycles)",
             name, phase_hits[phase_now], phase_free[phase_now], phase_worst[phase_now],
             phase_conflict[phase_now], phase_worst_conflict[phase_now]);
    if (phase_hits[phase_now] == 0)
      fail($sformatf("%s: no hit counted", name));
    if (conflict_free && phase_conflict[phase_now] != 0)
      fail($sformatf("%s: %0d hits met a conflict in traffic meant to be free of them",
                     name, phase_conflict[phase_now]));
    if (!conflict_free && phase_conflict[phase_now] == 0)
      fail($sformatf("%s: the traffic raised no conflict", name));
    repeat (4) next_cycle();
    phase_now++;
  endtask

  // Read every word through port A and compare it with the reference
  task automatic check_counters();
    int slot;
    int row;
    int expected;
    int actual;
    int wrong;
    wrong = 0;
    for (int word = 0; word < WORDS; word++) begin
      sweep_rd   = '1;
      sweep_addr = WORD_W'(word);
      next_cycle();
      sweep_rd = '0;
      next_cycle();
      for (int bank = 0; bank < BANKS; bank++) begin
        if (cap_data[bank] !== shadow[bank][word]) begin
          wrong++;
          fail($sformatf("bank %0d word %0d reads 0x%08h, last written 0x%08h", bank, word,
                         cap_data[bank], shadow[bank][word]));
        end
        for (int half = 0; half < 2; half++) begin
          slot     = word >> 4;
          row      = ((word & 15) << 4) | (((bank ^ slot) & 7) << 1) | half;
          expected = reference[slot][row];
          actual   = int'(cap_data[bank][COUNT_W*half +: COUNT_W]);
          if (actual != expected) begin
            wrong++;
            fail($sformatf("slot %0d row %0d counts %0d, reference %0d", slot, row, actual, expected));
          end
        end
      end
    end
    $display("NOTE counters read back: %0d words, %0d mismatches", BANKS * WORDS, wrong);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Column within the 32-column window of a slot
  function automatic int slot_col(input int slot, input int offset);
    return 32 * slot + (offset % 32);
  endfunction

  function automatic void one_lane_one_counter(input int lane, input int slot, input int row,
                                               input int count);
    for (int n = 0; n < count; n++)
      push_hit(lane, slot_col(slot, 3), row);
  endfunction

  function automatic void all_lanes_one_counter(input int slot, input int row, input int count);
    for (int lane = 0; lane < LANES; lane++)
      for (int n = 0; n < count; n++)
        push_hit(lane, slot_col(slot, 8 * lane + n), row);
  endfunction

  // Lanes 0 and 1 on the low half, lanes 2 and 3 on the high half
  function automatic void all_lanes_two_halves(input int slot, input int row, input int count);
    for (int lane = 0; lane < LANES; lane++)
      for (int n = 0; n < count; n++)
        push_hit(lane, slot_col(slot, lane), (row & ~1) | (lane / 2));
  endfunction

  // One hit per cycle on one counter, each from the next lane in turn
  function automatic void lanes_in_turn(input int slot, input int row, input int rounds);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < lane; n++)
        push_beat(lane, BEAT_IDLE);
      for (int n = 0; n < rounds; n++) begin
        push_hit(lane, slot_col(slot, 5 * lane), row);
        for (int k = 1; k < LANES; k++)
          push_beat(lane, BEAT_IDLE);
      end
    end
  endfunction

  // In cycle c lane i targets bank (2i + c) mod 8, so the four lanes never
  // share a bank and each lane visits every bank every eight cycles
  function automatic void every_bank(input int cycles);
    int bank;
    int slot;
    int group;
    int half;
    int offset;
    for (int c = 0; c < cycles; c++)
      for (int lane = 0; lane < LANES; lane++) begin
        bank   = (2 * lane + c) % BANKS;
        slot   = random_below(SLOTS);
        group  = random_below(16);
        half   = random_below(2);
        offset = random_below(32);
        push_hit(lane, slot_col(slot, offset), 16 * group + 2 * ((bank ^ slot) & 7) + half);
      end
  endfunction

  function automatic void random_traffic(input int beats);
    int pick;
    int col;
    int row;
    for (int lane = 0; lane < LANES; lane++)
      for (int n = 0; n < beats; n++) begin
        pick = random_below(100);
        col  = random_below(1024);
        row  = random_below(ROWS);
        if (pick < 8)
          push_beat(lane, BEAT_IDLE);
        else if (pick < 11)
          push_beat(lane, BEAT_WAVE);
        else
          push_hit(lane, col, row);
      end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int seed;
    error_count            = 0;
    edge_count             = 0;
    last_accept_edge       = 0;
    unwritten              = 0;
    phase_now              = 0;
    counting               = 1'b0;
    worst_latency          = 0;
    worst_conflict_latency = 0;
    late_hits              = 0;
    for (int lane = 0; lane < LANES; lane++)
      stall_cycles[lane] = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_hits[phase]           = 0;
      phase_free[phase]           = 0;
      phase_conflict[phase]       = 0;
      phase_worst[phase]          = 0;
      phase_worst_conflict[phase] = 0;
    end
    foreach (reference[slot, row])
      reference[slot][row] = 0;
    foreach (cleared[bank, word])
      cleared[bank][word] = 1'b0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    repeat (8) void'(random32());

    // 32 regions of 32 columns
    for (int k = 0; k < SLOTS; k++) begin
      win_first[k] = COL_W'(32 * k);
      win_last[k]  = COL_W'(32 * k + 31);
    end
    win_enable = '1;

    rst_n      = 1'b0;
    accept_en  = 1'b0;
    sweep_rd   = '0;
    sweep_addr = '0;
    clear_wr   = '0;
    clear_addr = '0;
    $display("NOTE hit path from lanes to counter writes, %0d extra stages, hist_clk %0.2f ns",
             EXTRA_STAGES, period_ns);
    repeat (3) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    clear_counters();
    accept_en = 1'b1;
    next_cycle();
    if (hit_ready != '1)
      fail($sformatf("hit_ready %b after the clear", hit_ready));

    one_lane_one_counter(1, 5, 77, 48);
    finish_phase("one lane, one counter", 1'b1);

    all_lanes_one_counter(12, 200, 40);
    finish_phase("four lanes, one counter", 1'b1);

    all_lanes_two_halves(30, 18, 40);
    finish_phase("four lanes, two halves", 1'b1);

    lanes_in_turn(7, 131, 24);
    finish_phase("lanes in turn, one counter", 1'b1);

    every_bank(96);
    finish_phase("every bank", 1'b1);

    random_traffic(600);
    finish_phase("random, with conflicts", 1'b0);

    accept_en = 1'b0;
    repeat (4) next_cycle();
    check_counters();

    for (int lane = 0; lane < LANES; lane++)
      $display("NOTE lane %0d: crossbar head stalled %0d cycles", lane, stall_cycles[lane]);
    $display("NOTE worst latency of a conflict-free hit: %0d cycles from acceptance to the write edge",
             worst_latency);
    $display("NOTE worst latency of a hit after a conflict: %0d cycles", worst_conflict_latency);
    if (error_count == 0) begin
      $display("RESULT hit latency: passed, worst %0d cycles (limit %0d)", worst_latency, LATENCY_LIMIT);
    end else begin
      $display("RESULT hit latency: FAIL, worst %0d cycles (limit %0d), %0d hits late, %0d errors",
               worst_latency, LATENCY_LIMIT, late_hits, error_count);
      $error("hit latency check failed");
    end
    $finish;
  end

endmodule
