// ============================================================================
// hse_tb.sv
// Self-checking top-level testbench of hse
// ============================================================================

`timescale 1ns/1ps

module hse_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES          = 4;
  localparam int SLOTS          = 32;
  localparam int ROWS           = 256;
  localparam int WINDOWS        = 32;
  localparam int RESULT_WORDS   = 128;
  localparam int RING           = 8;
  localparam int COUNT_MAX      = 65535;
  localparam int INIT_CYCLES    = 512;
  localparam int SWEEP_READS    = 1024;
  localparam int INIT_SLACK     = 40;
  localparam int LANE_STORE     = 6;
  localparam int RELEASE_SLACK  = 6;
  localparam int CONFLICT_SLACK = 24;
  localparam int FAIR_WAIT      = 32;
  localparam int CASE_WORDS     = 1 << 18;

  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_START_NS  = 3.3;
  localparam real RESET_MIN_NS   = 320.0;
  localparam real LANE_DRIVE_NS  = 0.5;
  localparam real AHB_DRIVE_NS   = 1.0;
  localparam real AHB_RELEASE_NS = 0.5;

  // Register map
  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] REG_LINK_STATUS  = 12'h010;
  localparam logic [11:0] REG_FRAME_COUNT  = 12'h014;
  localparam logic [11:0] REG_WAVE_COUNT   = 12'h018;
  localparam logic [11:0] REG_HIT_COUNT    = 12'h01C;
  localparam logic [11:0] REG_DROP_COUNT   = 12'h020;
  localparam logic [11:0] REG_STALL_COUNT  = 12'h024;
  localparam logic [11:0] REG_SWEEP_CYCLES = 12'h028;
  localparam logic [11:0] REG_FRACTION     = 12'h040;
  localparam logic [11:0] REG_WINDOW       = 12'h080;
  localparam logic [11:0] REG_RESULT       = 12'h800;

  // Register fields
  localparam int CTRL_ENABLE    = 0;
  localparam int CTRL_CLEAR     = 1;
  localparam int CTRL_HOLD      = 2;
  localparam int CTRL_CLEAR_REQ = 3;

  localparam int STATUS_INIT_BUSY    = 0;
  localparam int STATUS_SWEEP_BUSY   = 1;
  localparam int STATUS_CLEAR_BUSY   = 2;
  localparam int STATUS_SWAP_PENDING = 3;
  localparam int STATUS_FRONT        = 4;
  localparam int STATUS_FRAME_ENABLE = 5;

  localparam logic [31:0] WINDOW_MASK = 32'h83FF_03FF;
  localparam logic [31:0] WINDOW_ON   = 32'h8000_0000;

  localparam logic [15:0] FRACTION_RESET [4] = '{16'h4000, 16'h8000, 16'hC000, 16'hFFFF};

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real hist_period_ns;
  logic hist_clk;
  logic hclk;
  logic hist_rst_n;
  logic hresetn;

  logic [LANES-1:0]    hit_valid;
  logic [LANES-1:0]    hit_ready;
  logic [10*LANES-1:0] hit_col;
  logic [8*LANES-1:0]  hit_row;
  logic [LANES-1:0]    hit_wave_end;
  logic [LANES-1:0]    hit_frame_end;
  logic                hsel;
  logic [11:0]         haddr;
  logic [1:0]          htrans;
  logic                hwrite;
  logic [2:0]          hsize;
  logic                hready;
  logic [31:0]         hwdata;
  logic [31:0]         hrdata;
  logic                hreadyout;
  logic                hresp;
  logic                irq;
  logic                scan_en;
  logic                scan_mode;
  logic [7:0]          scan_in;
  logic [7:0]          scan_out;

  initial begin
    hist_period_ns = 8.70;
    void'($value$plusargs("period_ns=%f", hist_period_ns));
    hist_clk = 1'b0;
    forever #(hist_period_ns / 2.0) hist_clk = ~hist_clk;
  end

  // hclk starts off the hist_clk grid so that the two clocks never share an edge
  initial begin
    hclk = 1'b0;
    #(HCLK_START_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  hse dut (
    .hist_clk      (hist_clk),
    .hist_rst_n    (hist_rst_n),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_col       (hit_col),
    .hit_row       (hit_row),
    .hit_wave_end  (hit_wave_end),
    .hit_frame_end (hit_frame_end),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string  test_name;
  int     error_count;
  longint check_count;
  real    watchdog_ns;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %0.1f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void check_value(input string what, input logic [31:0] actual,
                                      input logic [31:0] expected);
    check_count++;
    if (actual !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, actual, expected));
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.1f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same traffic
  logic [63:0] random_state;
  int          run_seed;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % unsigned'(limit));
  endfunction

  function automatic void random_seed(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'h0000_0100_0000_01B3;
    if (random_state == 64'h0)
      random_state = 64'h1;
    repeat (8) void'(random32());
  endfunction

  // ==========================================================================
  // Lane drivers
  // ==========================================================================

  typedef enum logic [2:0] {
    BEAT_HIT,
    BEAT_WAVE,
    BEAT_FRAME,
    BEAT_FRAME_WAVE,
    BEAT_IDLE
  } beat_kind_t;

  typedef struct packed {
    beat_kind_t kind;
    logic [9:0] col;
    logic [7:0] row;
  } beat_t;

  beat_t            lane_queue [LANES][$];
  beat_t            lane_beat  [LANES];
  logic [LANES-1:0] edge_valid;
  logic [LANES-1:0] edge_ready;
  bit               lane_hold;
  bit               lane_withdraw;

  longint hist_cycle;
  longint stall_cycles;
  longint hits_accepted;
  longint first_beat_cycle;
  longint last_hit_cycle;
  longint lane_beats        [LANES];
  longint lane_hits         [LANES];
  longint lane_marker_cycle [LANES];
  longint lane_hit_cycle    [LANES];
  longint lane_marker_gap   [LANES];
  int     lane_after_marker [LANES];

  // Longest run of edges at which a lane presented a beat that was not taken
  bit     fair_watch;
  int     fair_run   [LANES];
  int     fair_worst [LANES];

  always @(posedge hist_clk) begin
    edge_valid <= hit_valid;
    edge_ready <= hit_ready;
  end

  function automatic beat_t make_hit(input int col, input int row);
    beat_t beat;
    beat.kind = BEAT_HIT;
    beat.col  = 10'(col);
    beat.row  = 8'(row);
    return beat;
  endfunction

  function automatic beat_t make_marker(input beat_kind_t kind);
    beat_t beat;
    beat.kind = kind;
    beat.col  = 10'(random32());
    beat.row  = 8'(random32());
    return beat;
  endfunction

  function automatic void push_hit(input int lane, input int col, input int row);
    lane_queue[lane].push_back(make_hit(col, row));
  endfunction

  function automatic void push_marker(input int lane, input beat_kind_t kind);
    lane_queue[lane].push_back(make_marker(kind));
  endfunction

  function automatic void push_idle(input int lane, input int cycles);
    repeat (cycles) lane_queue[lane].push_back(make_marker(BEAT_IDLE));
  endfunction

  function automatic void push_frame_end_all();
    for (int lane = 0; lane < LANES; lane++)
      push_marker(lane, BEAT_FRAME);
  endfunction

  // Idle lanes carry random fields so that the design is seen to ignore them
  function automatic void lane_load(input int lane);
    beat_t beat;
    hit_valid[lane]       = 1'b0;
    hit_wave_end[lane]    = random32() % 2 == 0;
    hit_frame_end[lane]   = random32() % 2 == 0;
    hit_col[10*lane +: 10] = 10'(random32());
    hit_row[8*lane +: 8]   = 8'(random32());
    if (lane_hold || lane_queue[lane].size() == 0)
      return;
    beat = lane_queue[lane].pop_front();
    if (beat.kind == BEAT_IDLE)
      return;
    lane_beat[lane]        = beat;
    hit_valid[lane]        = 1'b1;
    hit_col[10*lane +: 10] = beat.col;
    hit_row[8*lane +: 8]   = beat.row;
    hit_wave_end[lane]     = beat.kind == BEAT_WAVE || beat.kind == BEAT_FRAME_WAVE;
    hit_frame_end[lane]    = beat.kind == BEAT_FRAME || beat.kind == BEAT_FRAME_WAVE;
  endfunction

  // Rasterizer restart: presented beats are withdrawn at the next step, only under hist reset
  function automatic void lane_flush();
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].delete();
    lane_withdraw = 1'b1;
  endfunction

  // Source stop: queued beats are dropped, a presented beat stays until taken
  function automatic void lane_stop();
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].delete();
  endfunction

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() != 0)
        return 1'b0;
    return hit_valid == '0;
  endfunction

  function automatic void lane_step();
    logic [LANES-1:0] accepted;
    accepted = edge_valid & edge_ready;
    if ((edge_valid & ~edge_ready) != '0 && hist_rst_n && !lane_withdraw)
      stall_cycles++;
    if (!hist_rst_n && hit_ready != '0)
      fail($sformatf("hit_ready = %b while hist_rst_n is asserted", hit_ready));
    if (fair_watch)
      for (int lane = 0; lane < LANES; lane++) begin
        fair_run[lane] = (edge_valid[lane] && !edge_ready[lane]) ? fair_run[lane] + 1 : 0;
        if (fair_run[lane] > fair_worst[lane])
          fair_worst[lane] = fair_run[lane];
      end
    for (int lane = 0; lane < LANES; lane++) begin
      if (accepted[lane] && !lane_withdraw)
        sb_accept(lane, lane_beat[lane]);
      if (!hit_valid[lane] || accepted[lane] || lane_withdraw)
        lane_load(lane);
    end
    lane_withdraw = 1'b0;
  endfunction

  initial begin : lane_driver
    hist_cycle = 0;
    lane_withdraw = 1'b0;
    fair_watch = 1'b0;
    hit_valid = '0;
    hit_col = '0;
    hit_row = '0;
    hit_wave_end = '0;
    hit_frame_end = '0;
    forever begin
      @(posedge hist_clk);
      #(LANE_DRIVE_NS);
      hist_cycle++;
      lane_step();
    end
  end

  // ==========================================================================
  // AHB-Lite manager and a second subordinate
  // ==========================================================================

  typedef struct {
    int          id;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    int          idle_before;
    bit          idle_select;
    logic [1:0]  idle_trans;
    bit          other;
    int          other_waits;
  } ahb_request_t;

  typedef struct {
    int          id;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;
    longint      start_cycle;
    longint      done_cycle;
  } ahb_response_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_DUT,
    OWNER_OTHER
  } owner_t;

  ahb_request_t  ahb_queue [$];
  ahb_response_t ahb_done  [int];
  int            ahb_next_id;
  longint        hclk_cycle;
  longint        hist_transfers;
  event          ahb_stepped;

  owner_t        data_owner;
  logic          other_ready;
  logic          edge_hready;
  logic          edge_hreadyout;
  logic          edge_hresp;
  logic [31:0]   edge_hrdata;

  bit            address_busy;
  ahb_request_t  address_request;
  longint        address_cycle;
  bit            address_idle_select;
  bit            data_busy;
  ahb_request_t  data_request;
  longint        data_cycle;
  bit            data_idle;
  int            data_waits;
  bit            data_error_seen;
  int            idle_left;
  bit            idle_left_select;
  logic [1:0]    idle_left_trans;
  int            other_left;

  assign hready = (data_owner == OWNER_OTHER) ? other_ready :
                  (data_owner == OWNER_DUT)   ? hreadyout   : 1'b1;

  always @(posedge hclk) begin
    edge_hready    <= hready;
    edge_hreadyout <= hreadyout;
    edge_hresp     <= hresp;
    edge_hrdata    <= hrdata;
  end

  function automatic bit hclk_register(input logic [11:0] addr);
    return addr == REG_IRQ_STATUS || addr == REG_IRQ_ENABLE || addr == REG_LINK_STATUS;
  endfunction

  function automatic bit mapped_register(input logic [11:0] addr);
    if (addr[1:0] != 2'b00)
      return 1'b0;
    if (addr <= REG_SWEEP_CYCLES)
      return 1'b1;
    if (addr >= REG_FRACTION && addr < REG_FRACTION + 12'h010)
      return 1'b1;
    if (addr >= REG_WINDOW && addr < REG_WINDOW + 12'h080)
      return 1'b1;
    return addr >= REG_RESULT && addr < REG_RESULT + 12'h200;
  endfunction

  function automatic ahb_request_t word_request(input bit write, input logic [11:0] addr,
                                                input logic [31:0] wdata);
    ahb_request_t request;
    request.id          = 0;
    request.write       = write;
    request.addr        = addr;
    request.wdata       = wdata;
    request.size        = SIZE_WORD;
    request.trans       = TRANS_NONSEQ;
    request.idle_before = 0;
    request.idle_select = 1'b0;
    request.idle_trans  = TRANS_IDLE;
    request.other       = 1'b0;
    request.other_waits = 0;
    return request;
  endfunction

  function automatic void ahb_finish(input ahb_request_t request, input logic [31:0] rdata,
                                     input bit error, input bit aborted, input longint start);
    ahb_response_t response;
    response.id          = request.id;
    response.rdata       = rdata;
    response.error       = error;
    response.aborted     = aborted;
    response.waits       = data_waits;
    response.start_cycle = start;
    response.done_cycle  = hclk_cycle;
    ahb_done[request.id] = response;
    if (!request.other && !aborted && !error && !hclk_register(request.addr))
      hist_transfers++;
  endfunction

  function automatic void drive_idle(input bit select, input logic [1:0] trans);
    hsel   = select;
    htrans = trans;
    haddr  = 12'(random32());
    hwrite = random32() % 2 == 0;
    hsize  = 3'(random32());
  endfunction

  function automatic void drive_request(input ahb_request_t request);
    hsel   = !request.other;
    htrans = request.trans;
    haddr  = request.addr;
    hwrite = request.write;
    hsize  = request.size;
  endfunction

  function automatic void ahb_abort_all();
    if (data_busy)
      ahb_finish(data_request, 32'h0, 1'b0, 1'b1, data_cycle);
    if (address_busy)
      ahb_finish(address_request, 32'h0, 1'b0, 1'b1, address_cycle);
    data_busy = 1'b0;
    address_busy = 1'b0;
    address_idle_select = 1'b0;
    data_idle = 1'b0;
    idle_left = 0;
    data_owner = OWNER_NONE;
    other_ready = 1'b1;
    drive_idle(1'b0, TRANS_IDLE);
    hwdata = random32();
  endfunction

  function automatic void ahb_step();
    hclk_cycle++;

    // Reset
    if (!hresetn) begin
      ahb_abort_all();
      hist_transfers = 0;
      return;
    end

    // Data phase
    if (data_busy) begin
      if (edge_hready) begin
        if (data_owner == OWNER_DUT) begin
          if (edge_hresp && !data_error_seen)
            fail($sformatf("ERROR at 0x%03h without its first cycle", data_request.addr));
          if (!edge_hresp && data_error_seen)
            fail($sformatf("first ERROR cycle at 0x%03h ended OKAY", data_request.addr));
          ahb_finish(data_request, edge_hrdata, edge_hresp, 1'b0, data_cycle);
        end else begin
          ahb_finish(data_request, 32'h0, 1'b0, 1'b0, data_cycle);
        end
        data_busy = 1'b0;
      end else begin
        data_waits++;
        if (data_owner == OWNER_DUT) begin
          if (data_error_seen)
            fail($sformatf("ERROR at 0x%03h longer than two cycles", data_request.addr));
          data_error_seen = edge_hresp;
        end else if (other_left > 0) begin
          other_left--;
        end
      end
    end else if (data_idle) begin
      if (!edge_hreadyout || edge_hresp)
        fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
      data_idle = 1'b0;
    end

    // Address phase
    if (edge_hready) begin
      if (address_busy) begin
        data_busy       = 1'b1;
        data_request    = address_request;
        data_cycle      = address_cycle;
        data_waits      = 0;
        data_error_seen = 1'b0;
        data_owner      = address_request.other ? OWNER_OTHER : OWNER_DUT;
        other_left      = address_request.other_waits;
        address_busy    = 1'b0;
      end else if (address_idle_select) begin
        data_idle  = 1'b1;
        data_owner = OWNER_DUT;
      end else begin
        data_owner = OWNER_NONE;
      end
      address_idle_select = 1'b0;
    end
    other_ready = !(data_busy && data_owner == OWNER_OTHER && other_left > 0);

    if (!address_busy) begin
      address_idle_select = 1'b0;
      if (idle_left > 0) begin
        idle_left--;
        drive_idle(idle_left_select, idle_left_trans);
        address_idle_select = idle_left_select;
      end else if (ahb_queue.size() > 0 && ahb_queue[0].idle_before > 0) begin
        idle_left        = ahb_queue[0].idle_before - 1;
        idle_left_select = ahb_queue[0].idle_select;
        idle_left_trans  = ahb_queue[0].idle_trans;
        ahb_queue[0].idle_before = 0;
        drive_idle(idle_left_select, idle_left_trans);
        address_idle_select = idle_left_select;
      end else if (ahb_queue.size() > 0) begin
        address_request = ahb_queue.pop_front();
        address_busy    = 1'b1;
        address_cycle   = hclk_cycle;
        drive_request(address_request);
      end else begin
        drive_idle(1'b0, TRANS_IDLE);
      end
    end

    hwdata = (data_busy && data_request.write) ? data_request.wdata : random32();
  endfunction

  initial begin : ahb_manager
    hclk_cycle = 0;
    hist_transfers = 0;
    ahb_next_id = 1;
    data_owner = OWNER_NONE;
    other_ready = 1'b1;
    address_busy = 1'b0;
    data_busy = 1'b0;
    data_idle = 1'b0;
    idle_left = 0;
    address_idle_select = 1'b0;
    drive_idle(1'b0, TRANS_IDLE);
    hwdata = '0;
    forever begin
      @(posedge hclk);
      #(AHB_DRIVE_NS);
      ahb_step();
      ->ahb_stepped;
    end
  end

  function automatic int ahb_issue(input ahb_request_t request);
    request.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  logic [31:0] shadow_ctrl;
  logic [15:0] shadow_fraction [4];
  logic [31:0] shadow_window   [WINDOWS];
  logic        shadow_irq_enable;

  function automatic void shadow_hist_defaults();
    shadow_ctrl = '0;
    for (int k = 0; k < 4; k++)
      shadow_fraction[k] = FRACTION_RESET[k];
    for (int k = 0; k < WINDOWS; k++)
      shadow_window[k] = '0;
  endfunction

  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr == REG_CTRL) begin
      if (data[CTRL_ENABLE] != shadow_ctrl[CTRL_ENABLE])
        sb_enable_written(data[CTRL_ENABLE]);
      shadow_ctrl = data & 32'h7;
    end else if (addr == REG_IRQ_ENABLE) begin
      shadow_irq_enable = data[0];
    end else if (addr >= REG_FRACTION && addr < REG_FRACTION + 12'h010) begin
      shadow_fraction[(addr - REG_FRACTION) >> 2] = data[15:0];
    end else if (addr >= REG_WINDOW && addr < REG_WINDOW + 12'h080) begin
      shadow_window[(addr - REG_WINDOW) >> 2] = data & WINDOW_MASK;
    end
  endfunction

  function automatic logic [31:0] shadow_read(input logic [11:0] addr);
    if (addr == REG_CTRL)
      return shadow_ctrl;
    if (addr == REG_IRQ_ENABLE)
      return {31'h0, shadow_irq_enable};
    if (addr >= REG_FRACTION && addr < REG_FRACTION + 12'h010)
      return {16'h0, shadow_fraction[(addr - REG_FRACTION) >> 2]};
    if (addr >= REG_WINDOW && addr < REG_WINDOW + 12'h080)
      return shadow_window[(addr - REG_WINDOW) >> 2];
    return 32'h0;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    int frame;
    bit value;
  } enable_step_t;

  int unsigned  model_count [SLOTS][ROWS];
  int unsigned  pend_count  [RING][SLOTS][ROWS];
  int unsigned  pend_hits   [RING];
  int unsigned  pend_drops  [RING];
  int unsigned  pend_waves  [RING];
  int unsigned  pend_beats  [RING];
  int           lane_frame  [LANES];
  int           frames_ended;
  longint       last_frame_end_cycle;
  logic [31:0]  model_hit_count;
  logic [31:0]  model_drop_count;
  logic [31:0]  model_frame_count;
  logic [31:0]  model_wave_count;
  logic [31:0]  exp_words [RING][RESULT_WORDS];
  bit           exp_valid [RING];
  bit           sb_blind;
  enable_step_t enable_steps [$];

  logic [31:0]  front_words [RESULT_WORDS];
  bit           front_known;
  bit           front_bit;
  int           done_frames;

  int unsigned  work_count [SLOTS][ROWS];
  logic [31:0]  work_words [RESULT_WORDS];
  logic [31:0]  dut_words  [RESULT_WORDS];

  function automatic int window_slot(input int col);
    for (int k = 0; k < WINDOWS; k++)
      if (shadow_window[k][31] && col >= int'(shadow_window[k][9:0]) &&
          col <= int'(shadow_window[k][25:16]))
        return k;
    return -1;
  endfunction

  function automatic bit frame_enable(input int frame);
    bit value;
    value = 1'b0;
    foreach (enable_steps[i])
      if (enable_steps[i].frame <= frame)
        value = enable_steps[i].value;
    return value;
  endfunction

  // A new ENABLE reaches the frame in progress only while none of its beats is in
  function automatic void sb_enable_written(input bit value);
    enable_step_t step;
    step.frame = frames_ended;
    if (pend_beats[frames_ended % RING] != 0)
      step.frame = frames_ended + 1;
    step.value = value;
    enable_steps.push_back(step);
  endfunction

  function automatic void clear_pending(input int ring);
    for (int slot = 0; slot < SLOTS; slot++)
      for (int row = 0; row < ROWS; row++)
        pend_count[ring][slot][row] = 0;
    pend_hits[ring]  = 0;
    pend_drops[ring] = 0;
    pend_waves[ring] = 0;
    pend_beats[ring] = 0;
  endfunction

  function automatic logic [3:0][15:0] fraction_word();
    return {shadow_fraction[3], shadow_fraction[2], shadow_fraction[1], shadow_fraction[0]};
  endfunction

  function automatic void clear_model_counts();
    for (int slot = 0; slot < SLOTS; slot++)
      for (int row = 0; row < ROWS; row++)
        model_count[slot][row] = 0;
  endfunction

  function automatic void sb_hist_reset();
    clear_model_counts();
    for (int ring = 0; ring < RING; ring++) begin
      clear_pending(ring);
      exp_valid[ring] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_frame[lane] = 0;
      lane_after_marker[lane] = 0;
    end
    frames_ended         = 0;
    last_frame_end_cycle = 0;
    model_hit_count      = 0;
    model_drop_count     = 0;
    model_frame_count    = 0;
    model_wave_count     = 0;
    stall_cycles         = 0;
    done_frames          = 0;
    sb_blind             = 1'b0;
    enable_steps.delete();
    shadow_hist_defaults();
    for (int i = 0; i < RESULT_WORDS; i++)
      front_words[i] = 32'h0;
    front_known = 1'b1;
    front_bit   = 1'b0;
  endfunction

  function automatic void sb_end_frame();
    int frame;
    int ring;
    frame = frames_ended;
    ring  = frame % RING;
    if (frame_enable(frame)) begin
      for (int slot = 0; slot < SLOTS; slot++)
        for (int row = 0; row < ROWS; row++)
          if (pend_count[ring][slot][row] != 0) begin
            if (model_count[slot][row] + pend_count[ring][slot][row] > COUNT_MAX)
              model_count[slot][row] = COUNT_MAX;
            else
              model_count[slot][row] += pend_count[ring][slot][row];
          end
      model_hit_count  += pend_hits[ring];
      model_drop_count += pend_drops[ring];
    end
    model_wave_count = pend_waves[ring];
    model_frame_count++;

    for (int slot = 0; slot < SLOTS; slot++)
      for (int row = 0; row < ROWS; row++)
        work_count[slot][row] = model_count[slot][row];
    compute_results(fraction_word());
    for (int i = 0; i < RESULT_WORDS; i++)
      exp_words[ring][i] = work_words[i];
    exp_valid[ring] = !sb_blind;

    if (shadow_ctrl[CTRL_CLEAR])
      clear_model_counts();
    clear_pending(ring);
    frames_ended++;
    last_frame_end_cycle = hist_cycle;
  endfunction

  function automatic void sb_accept(input int lane, input beat_t beat);
    int ring;
    int slot;
    ring = lane_frame[lane] % RING;
    lane_beats[lane]++;
    lane_after_marker[lane]++;
    pend_beats[ring]++;
    if (first_beat_cycle < 0)
      first_beat_cycle = hist_cycle;
    case (beat.kind)
      BEAT_HIT: begin
        hits_accepted++;
        lane_hits[lane]++;
        last_hit_cycle = hist_cycle;
        lane_hit_cycle[lane] = hist_cycle;
        slot = window_slot(int'(beat.col));
        if (slot < 0) begin
          pend_drops[ring]++;
        end else begin
          pend_count[ring][slot][beat.row]++;
          pend_hits[ring]++;
        end
      end
      BEAT_WAVE: begin
        if (lane == 0)
          pend_waves[ring]++;
      end
      default: begin
        if (lane == 0 && beat.kind == BEAT_FRAME_WAVE)
          pend_waves[ring]++;
        lane_frame[lane]++;
        lane_marker_cycle[lane] = hist_cycle;
        lane_marker_gap[lane] = hist_cycle - lane_hit_cycle[lane];
        lane_after_marker[lane] = 0;
        if (lane_frame[lane] - frames_ended >= RING - 1)
          fail($sformatf("lane %0d ran %0d frames ahead", lane, lane_frame[lane] - frames_ended));
        while (lane_frame[0] > frames_ended && lane_frame[1] > frames_ended &&
               lane_frame[2] > frames_ended && lane_frame[3] > frames_ended)
          sb_end_frame();
      end
    endcase
  endfunction

  function automatic bit lanes_aligned();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_frame[lane] != frames_ended)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void reset_measures();
    hits_accepted    = 0;
    first_beat_cycle = -1;
    last_hit_cycle   = -1;
  endfunction

  // ==========================================================================
  // Statistics model
  // ==========================================================================

  function automatic logic [63:0] integer_sqrt(input logic [127:0] value);
    logic [127:0] remainder;
    logic [127:0] root;
    logic [127:0] place;
    remainder = value;
    root      = '0;
    place     = 128'h1 << 126;
    while (place > remainder)
      place = place >> 2;
    while (place != 0) begin
      if (remainder >= root + place) begin
        remainder = remainder - (root + place);
        root      = (root >> 1) + place;
      end else begin
        root = root >> 1;
      end
      place = place >> 2;
    end
    return root[63:0];
  endfunction

  // Result words of every slot from work_count
  function automatic void compute_results(input logic [3:0][15:0] fraction);
    longint       count;
    longint       s0;
    longint       s1;
    longint       s2;
    longint       cumulative;
    longint       threshold;
    longint       difference;
    logic [127:0] radicand;
    logic [63:0]  root;
    int           peak_row;
    longint       peak_count;
    bit           saturated;
    logic [7:0]   percentile [4];
    logic [15:0]  mean;
    logic [15:0]  sigma;
    for (int slot = 0; slot < SLOTS; slot++) begin
      s0 = 0;
      s1 = 0;
      s2 = 0;
      peak_row = 0;
      peak_count = 0;
      saturated = 1'b0;
      for (int row = 0; row < ROWS; row++) begin
        count = longint'(work_count[slot][row]);
        s0 += count;
        s1 += count * row;
        s2 += count * row * row;
        if (count > peak_count) begin
          peak_count = count;
          peak_row   = row;
        end
        if (count == COUNT_MAX)
          saturated = 1'b1;
      end

      if (s0 == 0) begin
        work_words[4 * slot]     = 32'h0100_0000;
        work_words[4 * slot + 1] = 32'h0;
        work_words[4 * slot + 2] = 32'h0;
        work_words[4 * slot + 3] = 32'h0;
        continue;
      end

      for (int k = 0; k < 4; k++) begin
        threshold = ((s0 * longint'(fraction[k])) >>> 16) + 1;
        cumulative = 0;
        percentile[k] = 8'h0;
        for (int row = 0; row < ROWS; row++) begin
          cumulative += longint'(work_count[slot][row]);
          if (cumulative >= threshold) begin
            percentile[k] = 8'(row);
            break;
          end
        end
      end

      mean       = 16'((s1 * 256) / s0);
      difference = s0 * s2 - s1 * s1;
      radicand   = 128'(difference) << 16;
      root       = integer_sqrt(radicand);
      sigma      = 16'(longint'(root) / s0);

      work_words[4 * slot]     = {6'h0, saturated, 1'b0, 24'(s0)};
      work_words[4 * slot + 1] = {8'h0, 16'(peak_count), 8'(peak_row)};
      work_words[4 * slot + 2] = {percentile[3], percentile[2], percentile[1], percentile[0]};
      work_words[4 * slot + 3] = {sigma, mean};
    end
  endfunction

  function automatic void clear_work();
    for (int slot = 0; slot < SLOTS; slot++)
      for (int row = 0; row < ROWS; row++)
        work_count[slot][row] = 0;
  endfunction

  // ==========================================================================
  // Sweeps and results
  // ==========================================================================

  longint sweep_done_cycle;

  function automatic void compare_words(input string what,
                                       input logic [31:0] expected [RESULT_WORDS]);
    int shown;
    shown = 0;
    for (int i = 0; i < RESULT_WORDS; i++) begin
      check_count++;
      if (dut_words[i] !== expected[i]) begin
        if (shown < 6)
          fail($sformatf("%s RESULT[%0d] (slot %0d word %0d): read 0x%08h, expected 0x%08h",
                         what, i, i / 4, i % 4, dut_words[i], expected[i]));
        else
          error_count++;
        shown++;
      end
    end
  endfunction

  function automatic void take_front(input int frame);
    int ring;
    ring = frame % RING;
    front_known = exp_valid[ring];
    for (int i = 0; i < RESULT_WORDS; i++)
      front_words[i] = exp_words[ring][i];
    front_bit = !front_bit;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint hist_release_cycle;
  logic   hist_reset_level;
  logic   ahb_reset_level;
  logic   scan_mode_level;
  event   reset_changed;

  // Design inputs are only ever written by module processes, never by the class below,
  // because the simulator then misses the logic that depends on them.
  initial begin : reset_driver
    hist_rst_n = 1'b0;
    hresetn    = 1'b0;
    forever begin
      @(reset_changed);
      hist_rst_n = hist_reset_level;
      hresetn    = ahb_reset_level;
      scan_mode  = scan_mode_level;
    end
  end

  function automatic void hist_reset_assert();
    hist_reset_level = 1'b0;
    ->reset_changed;
    hist_transfers = 0;
    lane_hold = 1'b1;
    sb_hist_reset();
    lane_flush();
  endfunction

  function automatic void hist_reset_release();
    hist_reset_level   = 1'b1;
    ->reset_changed;
    hist_release_cycle = hist_cycle;
  endfunction

  function automatic void ahb_reset_assert();
    ahb_reset_level = 1'b0;
    ->reset_changed;
    shadow_irq_enable = 1'b0;
  endfunction

  function automatic void ahb_reset_drop();
    ahb_reset_level = 1'b1;
    ->reset_changed;
  endfunction

  function automatic void scan_mode_set(input bit value);
    scan_mode_level = value;
    ->reset_changed;
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  localparam int TRACE_FRAMES  = 3;
  localparam int TRACE_WAVES   = 16;
  localparam int TRACE_COLUMNS = 1024;

  function automatic int trace_row(input int frame, input int wave, input int col);
    real center;
    real amplitude;
    real period;
    real phase;
    real value;
    center    = 60.0 + 9.0 * ((wave * 7 + frame * 3) % 16);
    amplitude = 16.0 + 4.0 * (wave % 6);
    period    = 170.0 + 29.0 * wave;
    phase     = 0.13 * frame + 0.37 * wave;
    value     = center + amplitude * $sin(6.283185307 * (real'(col) / period + phase));
    value     = value + real'(random_below(3) - 1);
    if (value < 0.0)
      value = 0.0;
    if (value > 255.0)
      value = 255.0;
    return int'(value);
  endfunction

  // Each column draws the vertical run from the previous column's row
  function automatic int queue_trace_frame(input int frame);
    int hits;
    int previous;
    int row;
    int lane;
    hits = 0;
    for (int wave = 0; wave < TRACE_WAVES; wave++) begin
      previous = trace_row(frame, wave, 0);
      for (int col = 0; col < TRACE_COLUMNS; col++) begin
        row  = trace_row(frame, wave, col);
        lane = col % LANES;
        if (row == previous) begin
          push_hit(lane, col, row);
          hits++;
        end else if (row > previous) begin
          for (int r = previous + 1; r <= row; r++) begin
            push_hit(lane, col, r);
            hits++;
          end
        end else begin
          for (int r = previous - 1; r >= row; r--) begin
            push_hit(lane, col, r);
            hits++;
          end
        end
        previous = row;
      end
      for (int l = 0; l < LANES; l++)
        push_marker(l, wave == TRACE_WAVES - 1 ? BEAT_FRAME_WAVE : BEAT_WAVE);
    end
    return hits;
  endfunction

  // Lane i only ever uses banks 2i and 2i+1, so lanes never meet in a bank
  function automatic void queue_peak_frame(input int hits_per_lane);
    int slot;
    int bank;
    int row;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < hits_per_lane; j++) begin
        slot = random_below(SLOTS);
        bank = 2 * lane + j % 2;
        row  = 16 * random_below(16) + 2 * (bank ^ (slot % 8)) + random_below(2);
        push_hit(lane, 32 * slot + random_below(32), row);
      end
    end
    push_frame_end_all();
  endfunction

  // Random hits over every column, dealt by column modulo 4, a few waveform ends on lane 0
  function automatic void queue_small_frame(input int hits_per_lane, input bit with_marker);
    for (int lane = 0; lane < LANES; lane++)
      for (int j = 0; j < hits_per_lane; j++) begin
        push_hit(lane, LANES * random_below(TRACE_COLUMNS / LANES) + lane, random_below(ROWS));
        if (lane == 0 && j % 40 == 39)
          push_marker(0, BEAT_WAVE);
      end
    if (with_marker)
      push_frame_end_all();
  endfunction

  function automatic void push_repeat(input int lane, input int col, input int row,
                                     input int count);
    repeat (count) push_hit(lane, col, row);
  endfunction

  function automatic int slot_col(input int slot, input int lane);
    return 32 * slot + (7 * lane + 3) % 32;
  endfunction

  function automatic int longest_queue();
    int longest;
    longest = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() > longest)
        longest = lane_queue[lane].size();
    return longest;
  endfunction

  function automatic void queue_random_columns(input int hits);
    int col;
    for (int j = 0; j < hits; j++) begin
      col = random_below(TRACE_COLUMNS);
      if (j % 7 == 0)
        col = (j % 2 == 0) ? 0 : TRACE_COLUMNS - 1;
      push_hit(col % LANES, col, random_below(ROWS));
    end
  endfunction

  // ==========================================================================
  // Statistics cases
  // ==========================================================================

  logic [31:0] case_words [CASE_WORDS];

  // ==========================================================================
  // Sweep phases and ramps
  // ==========================================================================

  localparam int AT_SWEEP_START    = 8;
  localparam int DURING_READS      = 150;
  localparam int AFTER_FIRST_WRITE = 300;
  localparam int IN_POST           = SWEEP_READS + 10;
  localparam int SWEEP_QUIET       = SWEEP_READS + 700;

  // Lane i counts rows 0 .. rows-1 of slot i once each, in order
  function automatic void queue_row_ramps(input int rows);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < rows; row++)
        push_hit(lane, 32 * lane + row % 32, row);
  endfunction

  // ==========================================================================
  // Transfer lists
  // ==========================================================================

  typedef struct {
    ahb_request_t request;
    bit           error;
    bit           check_data;
    logic [31:0]  data;
  } ahb_case_t;

  function automatic ahb_case_t ahb_case(input bit write, input logic [11:0] addr,
                                         input logic [31:0] data, input bit error);
    ahb_case_t item;
    item.request    = word_request(write, addr, data);
    item.error      = error;
    item.check_data = !write && !error;
    item.data       = data;
    return item;
  endfunction

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  function automatic void queue_random_traffic(input int beats_per_lane);
    int pick;
    for (int lane = 0; lane < LANES; lane++)
      for (int j = 0; j < beats_per_lane; j++) begin
        pick = random_below(100);
        if (pick < 70)
          push_hit(lane, random_below(TRACE_COLUMNS), random_below(ROWS));
        else if (pick < 75)
          push_marker(lane, BEAT_WAVE);
        else if (pick < 76)
          push_marker(lane, random_below(2) == 0 ? BEAT_FRAME : BEAT_FRAME_WAVE);
        else
          push_idle(lane, 1);
      end
  endfunction

  function automatic void queue_random_transfers(input int count);
    ahb_request_t request;
    logic [11:0] readable [6];
    readable = '{REG_STATUS, REG_HIT_COUNT, REG_STALL_COUNT, REG_IRQ_STATUS, REG_LINK_STATUS,
                 REG_WINDOW + 12'h040};
    for (int j = 0; j < count; j++) begin
      case (random_below(8))
        0: request = word_request(1'b1, REG_CTRL, random32() & 32'hF);
        1: request = word_request(1'b1, REG_FRACTION + 12'(4 * random_below(4)), random32());
        2: request = word_request(1'b1, REG_WINDOW + 12'(4 * random_below(WINDOWS)), random32());
        3: request = word_request(1'b1, REG_IRQ_ENABLE, random32());
        4: request = word_request(1'b1, REG_IRQ_STATUS, 32'h1);
        5: request = word_request(1'b0, readable[random_below(6)], 32'h0);
        6: request = word_request(1'b0, REG_RESULT + 12'(4 * random_below(RESULT_WORDS)), 32'h0);
        default: begin
          request = word_request(random_below(2) == 0, 12'h100 + 12'(4 * random_below(64)), 32'h0);
          request.size = 3'(random_below(2));
        end
      endcase
      request.idle_before = random_below(3);
      void'(ahb_issue(request));
    end
  endfunction

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  // Every task sits in one class because the simulator would otherwise inline
  // each timed task into every caller and build one enormous function.
  class test_runner;

    // ------------------------------------------------------------------------
    // Waits
    // ------------------------------------------------------------------------

    task automatic wait_hist_cycles(input longint cycles);
      longint target;
      target = hist_cycle + cycles;
      while (hist_cycle < target)
        @(posedge hist_clk);
      #(LANE_DRIVE_NS + 0.1);
    endtask

    task automatic wait_hist_until(input longint cycle);
      while (hist_cycle < cycle)
        @(posedge hist_clk);
      #(LANE_DRIVE_NS + 0.1);
    endtask

    task automatic wait_until_ns(input real moment);
      if (moment > $realtime)
        #(moment - $realtime);
    endtask

    task automatic wait_lanes_idle(input string what, input longint timeout_cycles = 200000);
      longint limit;
      limit = hist_cycle + timeout_cycles;
      while (!lanes_empty() && hist_cycle < limit)
        @(posedge hist_clk);
      if (!lanes_empty())
        fail($sformatf("lanes still busy after %0d cycles: %s", timeout_cycles, what));
      wait_hist_cycles(12);
    endtask

    // ------------------------------------------------------------------------
    // AHB transfers
    // ------------------------------------------------------------------------

    task automatic ahb_wait(input int id, output ahb_response_t response);
      longint limit;
      limit = hclk_cycle + 4000;
      while (!ahb_done.exists(id) && hclk_cycle < limit)
        @(ahb_stepped);
      if (!ahb_done.exists(id)) begin
        fail($sformatf("AHB transfer %0d never completed", id));
        response.id = id;
        response.rdata = 'x;
        response.error = 1'b0;
        response.aborted = 1'b1;
        response.waits = 0;
        return;
      end
      response = ahb_done[id];
      ahb_done.delete(id);
    endtask

    task automatic ahb_transfer(input ahb_request_t request, output ahb_response_t response);
      int id;
      id = ahb_issue(request);
      ahb_wait(id, response);
    endtask

    task automatic ahb_word(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output ahb_response_t response);
      ahb_transfer(word_request(write, addr, wdata), response);
    endtask

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
      ahb_response_t response;
      ahb_word(1'b0, addr, 32'h0, response);
      if (response.aborted)
        fail($sformatf("read of 0x%03h aborted", addr));
      else if (response.error)
        fail($sformatf("read of 0x%03h answered ERROR", addr));
      data = response.rdata;
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
      ahb_response_t response;
      ahb_word(1'b1, addr, data, response);
      if (response.aborted)
        fail($sformatf("write of 0x%03h aborted", addr));
      else if (response.error)
        fail($sformatf("write of 0x%03h answered ERROR", addr));
      else
        shadow_write(addr, data);
    endtask

    task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected,
                              input string what);
      logic [31:0] data;
      reg_read(addr, data);
      check_value(what, data, expected);
    endtask

    task automatic reg_expect_masked(input logic [11:0] addr, input logic [31:0] mask,
                                     input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      check_value(what, data & mask, expected & mask);
    endtask

    task automatic write_ctrl(input bit enable, input bit clear, input bit hold);
      reg_write(REG_CTRL, {29'h0, hold, clear, enable});
    endtask

    task automatic write_regions();
      for (int k = 0; k < WINDOWS; k++)
        reg_write(REG_WINDOW + 12'(4 * k), WINDOW_ON | (32'(32 * k + 31) << 16) | 32'(32 * k));
    endtask

    task automatic write_window(input int k, input bit enable, input int first, input int last);
      reg_write(REG_WINDOW + 12'(4 * k), {enable, 5'h0, 10'(last), 6'h0, 10'(first)});
    endtask

    task automatic write_fraction(input int k, input logic [15:0] value);
      reg_write(REG_FRACTION + 12'(4 * k), {16'h0, value});
    endtask

    task automatic check_config(input string what);
      reg_expect_masked(REG_CTRL, 32'hFFFF_FFF7, shadow_ctrl, {what, " CTRL"});
      for (int k = 0; k < 4; k++)
        reg_expect(REG_FRACTION + 12'(4 * k), {16'h0, shadow_fraction[k]},
                   $sformatf("%s FRACTION[%0d]", what, k));
      for (int k = 0; k < WINDOWS; k++)
        reg_expect(REG_WINDOW + 12'(4 * k), shadow_window[k], $sformatf("%s WINDOW[%0d]", what, k));
      reg_expect(REG_IRQ_ENABLE, {31'h0, shadow_irq_enable}, {what, " IRQ_ENABLE"});
    endtask

    task automatic wait_link_up(input string what);
      logic [31:0] data;
      int tries;
      tries = 0;
      data = 32'h1;
      while (data[0] && tries < 100) begin
        reg_read(REG_LINK_STATUS, data);
        tries++;
      end
      if (data[0])
        fail({"LINK_STATUS.HIST_RESET stuck at 1: ", what});
    endtask

    // ------------------------------------------------------------------------
    // Sweeps and results
    // ------------------------------------------------------------------------

    task automatic read_result_words(input int first, input int count);
      int ids [RESULT_WORDS];
      ahb_response_t response;
      for (int i = first; i < first + count; i++)
        ids[i] = ahb_issue(word_request(1'b0, REG_RESULT + 12'(4 * i), 32'h0));
      for (int i = first; i < first + count; i++) begin
        ahb_wait(ids[i], response);
        if (response.error || response.aborted)
          fail($sformatf("RESULT[%0d] read failed", i));
        dut_words[i] = response.rdata;
      end
    endtask

    task automatic read_results();
      read_result_words(0, RESULT_WORDS);
    endtask

    task automatic check_front(input string what);
      read_results();
      if (front_known)
        compare_words(what, front_words);
    endtask

    task automatic wait_irq(input longint timeout_cycles, output bit seen);
      longint limit;
      limit = hist_cycle + timeout_cycles;
      while (irq !== 1'b1 && hist_cycle < limit)
        @(posedge hclk);
      seen = irq === 1'b1;
      #(AHB_DRIVE_NS + 0.1);
    endtask

    task automatic clear_irq(input string what);
      reg_write(REG_IRQ_STATUS, 32'h1);
      repeat (2) @(posedge hclk);
      #(AHB_DRIVE_NS + 0.1);
      check(irq === 1'b0, {"irq still high after IRQ_STATUS was cleared: ", what});
      reg_expect(REG_IRQ_STATUS, 32'h0, {what, " IRQ_STATUS after clear"});
    endtask

    // Next sweep-done: the front now holds the oldest frame not yet seen
    task automatic wait_sweep(input string what, input longint timeout_cycles = 60000);
      bit seen;
      wait_irq(timeout_cycles, seen);
      if (!seen) begin
        fail({"no sweep-done interrupt: ", what});
        return;
      end
      sweep_done_cycle = hist_cycle;
      if (done_frames >= frames_ended)
        fail($sformatf("sweep-done with no frame ended: %s", what));
      take_front(done_frames);
      done_frames++;
      clear_irq(what);
    endtask

    task automatic check_sweep(input string what, input longint timeout_cycles = 60000);
      wait_sweep(what, timeout_cycles);
      check_front(what);
      check_after_swap(what);
    endtask

    // Counters compared only once every accepted beat has left the lanes
    task automatic check_counters(input string what);
      int open_frame;
      wait_lanes_idle(what);
      if (!lanes_aligned()) begin
        fail({"counters checked with a frame half ended: ", what});
        return;
      end
      reg_expect(REG_FRAME_COUNT, model_frame_count, {what, " FRAME_COUNT"});
      reg_expect(REG_WAVE_COUNT, model_wave_count, {what, " WAVE_COUNT"});
      open_frame = frames_ended % RING;
      reg_expect(REG_HIT_COUNT,
                 model_hit_count + (frame_enable(frames_ended) ? pend_hits[open_frame] : 0),
                 {what, " HIT_COUNT"});
      reg_expect(REG_DROP_COUNT,
                 model_drop_count + (frame_enable(frames_ended) ? pend_drops[open_frame] : 0),
                 {what, " DROP_COUNT"});
      reg_expect(REG_STALL_COUNT, 32'(stall_cycles), {what, " STALL_COUNT"});
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // hresetn is released just after an hclk edge, as the bus does
    task automatic ahb_reset_release();
      @(posedge hclk);
      #(AHB_RELEASE_NS);
      ahb_reset_drop();
    endtask

    task automatic hist_reset_pulse(input real length_ns);
      hist_reset_assert();
      #(length_ns);
      hist_reset_release();
    endtask

    // Asserted just after an hclk edge and held for exactly 16 hclk cycles
    task automatic ahb_reset_pulse();
      @(posedge hclk);
      #(AHB_RELEASE_NS);
      ahb_reset_assert();
      repeat (15) @(posedge hclk);
      ahb_reset_release();
    endtask

    task automatic wait_init_done(input string what);
      longint limit;
      longint rise;
      limit = hist_cycle + 4 * INIT_CYCLES;
      while (hit_ready !== 4'hF && hist_cycle < limit) begin
        @(posedge hist_clk);
        #(LANE_DRIVE_NS + 0.1);
        if (hit_ready != 4'h0 && hit_ready != 4'hF)
          fail($sformatf("hit_ready lanes rose apart after reset: %b", hit_ready));
      end
      if (hit_ready !== 4'hF) begin
        fail({"hit_ready did not rise after the init pass: ", what});
      end else begin
        rise = hist_cycle - hist_release_cycle;
        if (rise < INIT_CYCLES)
          fail($sformatf("hit_ready rose %0d cycles after reset release, inside the init pass: %s",
                         rise, what));
        if (rise > INIT_CYCLES + INIT_SLACK)
          fail($sformatf("hit_ready rose only %0d cycles after reset release: %s", rise, what));
      end
      lane_hold = 1'b0;
    endtask

    task automatic check_hist_defaults(input string what);
      shadow_hist_defaults();
      check_hist_state(what);
    endtask

    task automatic bring_up();
      hist_reset_assert();
      ahb_reset_assert();
      #(RESET_MIN_NS + 7.3);
      ahb_reset_release();
      #(3.1);
      hist_reset_release();
      wait_link_up("bring-up");
      wait_init_done("bring-up");
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
      reg_expect(REG_LINK_STATUS, 32'h0, "LINK_STATUS after reset");
    endtask

    // Reset, 32 regions of 32 columns, interrupt on, counting with clear-on-sweep
    task automatic standard_setup(input bit clear);
      bring_up();
      write_regions();
      reg_write(REG_IRQ_ENABLE, 32'h1);
      write_ctrl(1'b1, clear, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Frames and status
    // ------------------------------------------------------------------------

    task automatic wait_frames_ended(input int count, input string what,
                                     input longint timeout_cycles = 200000);
      longint limit;
      limit = hist_cycle + timeout_cycles;
      while (frames_ended < count && hist_cycle < limit)
        @(posedge hist_clk);
      #(LANE_DRIVE_NS + 0.1);
      if (frames_ended < count)
        fail($sformatf("frame %0d never ended: %s", count - 1, what));
    endtask

    task automatic expect_no_irq(input longint cycles, input string what);
      longint limit;
      limit = hist_cycle + cycles;
      while (hist_cycle < limit) begin
        @(posedge hclk);
        if (irq !== 1'b0) begin
          fail({"unexpected sweep-done interrupt: ", what});
          return;
        end
      end
    endtask

    task automatic expect_status(input logic [3:0] markers, input bit frame_enabled,
                                 input string what);
      reg_expect(REG_STATUS, {20'h0, markers, 2'b00, frame_enabled, front_bit, 4'h0},
                 {what, " STATUS"});
    endtask

    // ------------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------------

    task automatic test_workload();
      longint queued;
      longint frame_start;
      longint stalls;
      logic [31:0] sweep_cycles;
      watchdog_ns = 3.0e6;
      standard_setup(1'b1);
      reset_measures();
      sweep_done_cycle = hist_cycle;

      queued = 0;
      for (int frame = 0; frame < TRACE_FRAMES; frame++)
        queued += queue_trace_frame(frame);
      note($sformatf("%0d hits in %0d frames", queued, TRACE_FRAMES));

      for (int frame = 0; frame < TRACE_FRAMES; frame++) begin
        frame_start = sweep_done_cycle;
        stalls = stall_cycles;
        check_sweep($sformatf("workload frame %0d", frame), 100000);
        note($sformatf("frame %0d: done after %0d cycles, frame-end beats at %0d %0d %0d %0d, %0d stalls",
                       frame, sweep_done_cycle - frame_start, lane_marker_cycle[0] - frame_start,
                       lane_marker_cycle[1] - frame_start, lane_marker_cycle[2] - frame_start,
                       lane_marker_cycle[3] - frame_start, stall_cycles - stalls));
        reg_expect(REG_WAVE_COUNT, TRACE_WAVES, $sformatf("workload frame %0d WAVE_COUNT", frame));
        reg_expect(REG_FRAME_COUNT, frame + 1, $sformatf("workload frame %0d FRAME_COUNT", frame));
      end
      check(hits_accepted == queued, "not every queued workload hit was accepted");

      reg_read(REG_SWEEP_CYCLES, sweep_cycles);
      check_counters("workload");
      if (sweep_done_cycle > first_beat_cycle)
        $display("FIGURE hits_per_kcycle %0d",
                 hits_accepted * 1000 / (sweep_done_cycle - first_beat_cycle));
      $display("FIGURE sweep_cycles %0d", sweep_cycles);
    endtask

    // ------------------------------------------------------------------------
    // Run: peak
    // ------------------------------------------------------------------------

    task automatic test_peak();
      longint rate;
      longint lowest;
      watchdog_ns = 1.0e6;
      standard_setup(1'b1);
      lowest = -1;
      for (int frame = 0; frame < 2; frame++) begin
        reset_measures();
        queue_peak_frame(2500);
        check_sweep($sformatf("peak frame %0d", frame));
        rate = hits_accepted * 1000 / (last_hit_cycle - first_beat_cycle + 1);
        note($sformatf("frame %0d: %0d hits in %0d cycles", frame, hits_accepted,
                       last_hit_cycle - first_beat_cycle + 1));
        if (lowest < 0 || rate < lowest)
          lowest = rate;
      end
      check_counters("peak");
      $display("FIGURE peak_hits_per_kcycle %0d", lowest);
    endtask

    // ------------------------------------------------------------------------
    // Bank fairness
    // ------------------------------------------------------------------------

    task automatic fair_start();
      for (int lane = 0; lane < LANES; lane++) begin
        fair_run[lane]   = 0;
        fair_worst[lane] = 0;
      end
      fair_watch = 1'b1;
    endtask

    task automatic fair_stop(input string what);
      fair_watch = 1'b0;
      note($sformatf("%s: longest waits %0d %0d %0d %0d", what, fair_worst[0], fair_worst[1],
                     fair_worst[2], fair_worst[3]));
      for (int lane = 0; lane < LANES; lane++)
        check(fair_worst[lane] <= FAIR_WAIT,
              $sformatf("%s: lane %0d not ready for %0d cycles in a row", what, lane,
                        fair_worst[lane]));
    endtask

    // The lanes of the mask target different words of one bank in one slot, so that
    // only the round-robin order decides between them. When the first lane has sent
    // all its hits, every other must have sent at least half of its own.
    task automatic contend_bank(input int bank, input logic [LANES-1:0] lanes, input int hits,
                                input string what);
      int     slot;
      int     row;
      longint start [LANES];
      longint limit;
      bit     shares_seen;
      bit     all_sent;
      slot = (5 * bank + 3) % SLOTS;
      for (int lane = 0; lane < LANES; lane++) begin
        start[lane] = lane_hits[lane];
        if (lanes[lane])
          for (int j = 0; j < hits; j++) begin
            row = 16 * (4 * lane + j % 4) + 2 * (bank ^ (slot % 8)) + (j / 4) % 2;
            push_hit(lane, slot_col(slot, lane), row);
          end
      end
      fair_start();

      limit = hist_cycle + 20 * hits;
      shares_seen = 1'b0;
      all_sent = 1'b0;
      while (!all_sent && hist_cycle < limit) begin
        @(posedge hist_clk);
        #(LANE_DRIVE_NS + 0.1);
        all_sent = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
          if (lanes[lane] && lane_hits[lane] - start[lane] < hits)
            all_sent = 1'b0;
        for (int lane = 0; lane < LANES; lane++)
          if (!shares_seen && lanes[lane] && lane_hits[lane] - start[lane] == hits) begin
            shares_seen = 1'b1;
            for (int other = 0; other < LANES; other++)
              if (lanes[other])
                check(2 * (lane_hits[other] - start[other]) >= hits,
                      $sformatf("%s: lane %0d had sent %0d hits when lane %0d had sent all %0d",
                                what, other, lane_hits[other] - start[other], lane, hits));
          end
      end

      check(all_sent, {what, ": lanes never sent all their hits"});
      wait_lanes_idle(what);
      fair_stop(what);
    endtask

    // ------------------------------------------------------------------------
    // Run: merge
    // ------------------------------------------------------------------------

    task automatic test_merge();
      int cells_slot [8];
      int cells_row  [8];
      int pick;
      watchdog_ns = 2.0e6;
      standard_setup(1'b1);

      // Four lanes on one counter
      for (int lane = 0; lane < LANES; lane++)
        push_repeat(lane, slot_col(3, lane), 77, 250);
      wait_lanes_idle("four lanes on one counter");

      // Two lanes on each half of one word
      for (int lane = 0; lane < LANES; lane++)
        push_repeat(lane, slot_col(5, lane), lane < 2 ? 40 : 41, 250);
      wait_lanes_idle("two lanes on each half");

      // Three lanes on one counter, one on the other half
      for (int lane = 0; lane < LANES; lane++)
        push_repeat(lane, slot_col(9, lane), lane < 3 ? 200 : 201, 250);
      wait_lanes_idle("three lanes and the other half");

      // Two lanes merged while two others use other banks
      push_repeat(0, slot_col(11, 0), 60, 250);
      push_repeat(1, slot_col(11, 1), 60, 250);
      push_repeat(2, slot_col(11, 2), 62, 250);
      push_repeat(3, slot_col(12, 3), 60, 250);
      wait_lanes_idle("two merged, two apart");

      // Back-to-back on one counter, and alternating halves of one word
      push_repeat(2, slot_col(14, 2), 3, 600);
      for (int j = 0; j < 600; j++)
        push_hit(1, slot_col(15, 1), 8 + j % 2);
      wait_lanes_idle("back-to-back");

      // Four words of bank 1: one grant a cycle, shared fairly
      contend_bank(1, 4'b1111, 200, "four lanes on bank 1");

      // Three lanes and two lanes on every bank
      for (int bank = 0; bank < 8; bank++) begin
        contend_bank(bank, 4'b0111, 64, $sformatf("three lanes on bank %0d", bank));
        contend_bank(bank, bank % 2 == 0 ? 4'b0101 : 4'b1010, 64,
                     $sformatf("two lanes on bank %0d", bank));
      end

      // Conflict and merge together in bank 0, across three slots
      fair_start();
      push_repeat(0, slot_col(8, 0), 0, 200);
      push_repeat(1, slot_col(8, 1), 0, 200);
      push_repeat(2, slot_col(0, 2), 0, 200);
      push_repeat(3, slot_col(16, 3), 16, 200);
      wait_lanes_idle("conflict and merge");
      fair_stop("conflict and merge");

      // Random traffic over a few colliding counters
      cells_slot = '{1, 1, 1, 9, 2, 3, 3, 17};
      cells_row  = '{10, 11, 26, 10, 12, 100, 101, 10};
      for (int lane = 0; lane < LANES; lane++)
        for (int j = 0; j < 1500; j++) begin
          pick = random_below(8);
          push_hit(lane, slot_col(cells_slot[pick], lane), cells_row[pick]);
          if (random_below(5) == 0)
            push_idle(lane, 1 + random_below(3));
        end
      push_frame_end_all();
      check_sweep("merge frame 0");
      check_counters("merge frame 0");

      // Saturation: one counter passes 65535 four hits a cycle, its other half keeps counting
      write_ctrl(1'b1, 1'b0, 1'b0);
      for (int lane = 0; lane < LANES; lane++)
        for (int j = 0; j < 16600; j++)
          push_hit(lane, slot_col(20, lane), (lane == 0 && j % 64 == 63) ? 100 : 101);
      push_frame_end_all();
      check_sweep("merge saturation", 100000);

      // Saturated counter keeps its value into the next frame
      for (int lane = 0; lane < LANES; lane++) begin
        push_repeat(lane, slot_col(20, lane), 101, 25);
        push_repeat(lane, slot_col(20, lane), 100, 25);
      end
      wait_lanes_idle("saturated counter again");
      write_ctrl(1'b1, 1'b1, 1'b0);
      push_frame_end_all();
      check_sweep("merge saturated twice");

      queue_small_frame(100, 1'b1);
      check_sweep("merge after clear");
      check_counters("merge");
    endtask

    // ------------------------------------------------------------------------
    // Run: windows
    // ------------------------------------------------------------------------

    task automatic test_windows();
      int first;
      int last;
      watchdog_ns = 2.0e6;
      bring_up();
      reg_write(REG_IRQ_ENABLE, 32'h1);
      write_ctrl(1'b1, 1'b1, 1'b0);

      // One-column windows, the outer columns included
      write_window(0, 1'b1, 0, 0);
      for (int k = 1; k < WINDOWS - 1; k++)
        write_window(k, 1'b1, 33 * k + 7, 33 * k + 7);
      write_window(WINDOWS - 1, 1'b1, TRACE_COLUMNS - 1, TRACE_COLUMNS - 1);
      for (int col = 0; col < TRACE_COLUMNS; col++)
        for (int j = 0; j < 2; j++)
          push_hit(col % LANES, col, random_below(ROWS));
      push_frame_end_all();
      check_sweep("one-column windows");
      check_counters("one-column windows");

      // Overlaps, disabled windows and an empty range
      write_window(0, 1'b1, 100, 199);
      write_window(1, 1'b1, 150, 299);
      write_window(2, 1'b0, 0, 1023);
      write_window(3, 1'b1, 250, 260);
      write_window(4, 1'b1, 500, 400);
      write_window(5, 1'b1, 600, 700);
      write_window(6, 1'b1, 600, 700);
      write_window(7, 1'b1, 1000, 1023);
      write_window(8, 1'b0, 0, 0);
      write_window(9, 1'b1, 350, 350);
      for (int k = 10; k < WINDOWS; k++)
        write_window(k, 1'b0, 0, 1023);
      queue_random_columns(3000);
      push_frame_end_all();
      check_sweep("overlapping windows");
      check_counters("overlapping windows");

      // Random windows, some empty, with a catch-all at the lowest priority
      for (int k = 0; k < WINDOWS - 1; k++) begin
        first = random_below(TRACE_COLUMNS);
        last  = first + random_below(90);
        if (random_below(8) == 0)
          last = first - 1 - random_below(20);
        if (last > TRACE_COLUMNS - 1)
          last = TRACE_COLUMNS - 1;
        if (last < 0)
          last = 0;
        write_window(k, random_below(10) < 8, first, last);
      end
      write_window(WINDOWS - 1, 1'b1, 0, TRACE_COLUMNS - 1);
      queue_random_columns(3000);
      push_frame_end_all();
      check_sweep("random windows with catch-all");
      check_counters("random windows");

      // Regions with one region switched off
      write_regions();
      write_window(10, 1'b0, 320, 351);
      queue_random_columns(3000);
      push_frame_end_all();
      check_sweep("regions with a gap");
      check_counters("regions with a gap");
    endtask

    // ------------------------------------------------------------------------
    // Run: stats
    // ------------------------------------------------------------------------

    task automatic test_stats();
      int          position;
      int          cases;
      int          longest;
      logic [31:0] records;
      logic [31:0] record;
      logic [31:0] repeats;
      logic [15:0] fraction;
      logic [31:0] file_words [RESULT_WORDS];
      string       what;
      watchdog_ns = 6.0e6;

      // The file ends with 0xFFFFFFFF, so an unread file yields no case and fails
      for (int i = 0; i < CASE_WORDS; i++)
        case_words[i] = 32'hFFFF_FFFF;
      $readmemh("tests/cases/stats_cases.mem", case_words);

      standard_setup(1'b1);
      position = 0;
      cases    = 0;
      forever begin
        if (position + 5 >= CASE_WORDS) begin
          fail("statistics cases run past the end of the buffer");
          break;
        end
        records = case_words[position];
        if (records == 32'hFFFF_FFFF)
          break;
        what = $sformatf("stats case %0d", cases);
        if (records > 32'd100000 ||
            position + 5 + 2 * int'(records) + RESULT_WORDS >= CASE_WORDS) begin
          fail($sformatf("%s: bad record count %0d", what, records));
          break;
        end

        for (int k = 0; k < 4; k++) begin
          check(case_words[position + 1 + k][31:16] == 16'h0,
                {what, ": fraction word out of range"});
          fraction = case_words[position + 1 + k][15:0];
          if (fraction != shadow_fraction[k])
            write_fraction(k, fraction);
        end
        position += 5;

        for (int r = 0; r < int'(records); r++) begin
          record  = case_words[position];
          repeats = case_words[position + 1];
          position += 2;
          if (record[31:26] != 6'h0 || record[15:8] != 8'h0 || repeats > 32'd200000) begin
            fail($sformatf("%s: malformed hit record 0x%08h x %0d", what, record, repeats));
            return;
          end
          push_repeat(int'(record[25:16]) % LANES, int'(record[25:16]), int'(record[7:0]), int'(repeats));
        end
        for (int i = 0; i < RESULT_WORDS; i++)
          file_words[i] = case_words[position + i];
        position += RESULT_WORDS;

        longest = longest_queue();
        push_frame_end_all();
        check_sweep(what, 2 * longest + 20000);
        compare_words({what, " against the reference model"}, file_words);
        for (int i = 0; i < RESULT_WORDS; i++)
          if (front_words[i] !== file_words[i])
            fail($sformatf("%s: reference model and bench disagree on word %0d: 0x%08h, 0x%08h",
                           what, i, file_words[i], front_words[i]));
        cases++;
      end
      check(cases > 0, "no statistics case was read from tests/cases/stats_cases.mem");
      note($sformatf("%0d statistics cases", cases));
      for (int k = 0; k < 4; k++)
        if (shadow_fraction[k] != FRACTION_RESET[k])
          write_fraction(k, FRACTION_RESET[k]);
      back_to_back_frames(8);
      check_counters("stats");
    endtask

    // Short frames queued together, so that every sweep waits only for the one before.
    // Sixteen words of each front are read before the next swap, the last front in full.
    task automatic back_to_back_frames(input int frames);
      bit seen;
      int first;
      int col;
      for (int frame = 0; frame < frames; frame++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          col = 32 * slot + (frame + 3 * slot) % 32;
          push_hit(col % LANES, col, random_below(ROWS));
        end
        push_frame_end_all();
      end
      for (int frame = 0; frame < frames; frame++) begin
        wait_irq(4 * SWEEP_READS + 4000, seen);
        if (!seen) begin
          fail($sformatf("back-to-back frame %0d: no sweep-done interrupt", frame));
          return;
        end
        take_front(done_frames);
        done_frames++;
        clear_irq("back-to-back frames");
        first = 16 * (frame % 8);
        read_result_words(first, 16);
        for (int i = first; i < first + 16; i++)
          check_value($sformatf("back-to-back frame %0d RESULT[%0d]", frame, i), dut_words[i],
                      front_words[i]);
      end
      check_front("last back-to-back frame");
      check_after_swap("last back-to-back frame");
    endtask

    // ------------------------------------------------------------------------
    // Run: clearhold
    // ------------------------------------------------------------------------

    task automatic small_frame_to_end(input string what);
      int target;
      target = frames_ended + 1;
      queue_small_frame(100, 1'b1);
      wait_frames_ended(target, what);
    endtask

    task automatic check_after_swap(input string what);
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      check(status[STATUS_FRONT] == front_bit, {what, ": STATUS.FRONT did not follow the swap"});
      check(status[STATUS_SWAP_PENDING] == 1'b0, {what, ": STATUS.SWAP_PENDING still set"});
      reg_expect(REG_SWEEP_CYCLES, SWEEP_READS, {what, " SWEEP_CYCLES"});
    endtask

    task automatic expect_swap_pending(input bit pending, input string what);
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      check(status[STATUS_SWAP_PENDING] == pending,
            $sformatf("%s: STATUS.SWAP_PENDING = %0d, expected %0d", what,
                      status[STATUS_SWAP_PENDING], pending));
      check(status[STATUS_FRONT] == front_bit, {what, ": STATUS.FRONT moved"});
    endtask

    task automatic request_clear(input string what);
      logic [31:0] data;
      reg_write(REG_CTRL, shadow_ctrl | (32'h1 << CTRL_CLEAR_REQ));
      reg_read(REG_CTRL, data);
      check(data[CTRL_CLEAR_REQ], {what, ": CTRL.CLEAR_REQ did not read 1 after the request"});
      check_value({what, " CTRL"}, data & 32'h7, shadow_ctrl);
    endtask

    task automatic wait_clear_done(input string what, input longint issued_cycle);
      logic [31:0] data;
      int tries;
      tries = 0;
      data = 32'h1 << CTRL_CLEAR_REQ;
      while (data[CTRL_CLEAR_REQ] && tries < 400) begin
        reg_read(REG_CTRL, data);
        tries++;
      end
      if (data[CTRL_CLEAR_REQ])
        fail({what, ": CTRL.CLEAR_REQ never returned to 0"});
      else
        check(hist_cycle - issued_cycle >= INIT_CYCLES,
              $sformatf("%s: clear pass ended %0d cycles after the request", what, hist_cycle - issued_cycle));
      reg_expect_masked(REG_STATUS, 32'h1 << STATUS_CLEAR_BUSY, 32'h0, {what, " STATUS.CLEAR_BUSY"});
    endtask

    // A clear pass cuts each ramp once: rows below the cut are gone, the rest counted
    task automatic check_ramp_cut(input int rows, input int low [LANES], input int high [LANES],
                                  input bit allow_uncut, input string what);
      int cut [LANES];
      bit uncut;
      read_results();
      uncut = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        cut[lane] = dut_words[4 * lane][24] ? rows : int'(dut_words[4 * lane + 2][7:0]);
        if (cut[lane] != 0)
          uncut = 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++)
        if (!(allow_uncut && uncut) && (cut[lane] < low[lane] || cut[lane] > high[lane]))
          fail($sformatf("%s: lane %0d cut at hit %0d, outside %0d .. %0d", what, lane, cut[lane],
                         low[lane], high[lane]));
      note($sformatf("%s: cuts %0d %0d %0d %0d", what, cut[0], cut[1], cut[2], cut[3]));

      clear_work();
      for (int lane = 0; lane < LANES; lane++)
        for (int row = cut[lane]; row < rows; row++)
          work_count[lane][row] = 1;
      compute_results(fraction_word());
      compare_words(what, work_words);
      for (int i = 0; i < RESULT_WORDS; i++)
        front_words[i] = work_words[i];
      front_known = 1'b1;
    endtask

    // The request is sent request_at cycles after the ramps are queued
    task automatic ramp_clear(input int rows, input int request_at, input bit allow_uncut,
                              input string what);
      int start [LANES];
      int low   [LANES];
      int high  [LANES];
      longint issued;
      for (int lane = 0; lane < LANES; lane++)
        start[lane] = int'(lane_hits[lane]);
      queue_row_ramps(rows);
      push_frame_end_all();
      wait_hist_cycles(request_at);

      for (int lane = 0; lane < LANES; lane++) begin
        low[lane] = int'(lane_hits[lane]) - start[lane] - LANE_STORE;
        if (low[lane] < 0)
          low[lane] = 0;
      end
      issued = hist_cycle;
      reg_write(REG_CTRL, shadow_ctrl | (32'h1 << CTRL_CLEAR_REQ));
      for (int lane = 0; lane < LANES; lane++)
        high[lane] = int'(lane_hits[lane]) - start[lane];

      wait_sweep(what);
      check_ramp_cut(rows, low, high, allow_uncut, what);
      check_after_swap(what);
      wait_clear_done(what, issued);
    endtask

    task automatic test_clearhold();
      longint issued;
      logic [31:0] data;
      bit seen;
      watchdog_ns = 4.0e6;
      standard_setup(1'b0);

      // CLEAR is sampled once, at sweep start
      queue_small_frame(100, 1'b1);
      check_sweep("clear off");

      write_ctrl(1'b1, 1'b1, 1'b0);
      queue_small_frame(100, 1'b1);
      check_sweep("clear set before the sweep");

      small_frame_to_end("clear cleared during reads");
      wait_hist_until(last_frame_end_cycle + DURING_READS);
      write_ctrl(1'b1, 1'b0, 1'b0);
      check_sweep("clear cleared during reads");

      small_frame_to_end("clear set during reads");
      wait_hist_until(last_frame_end_cycle + DURING_READS);
      write_ctrl(1'b1, 1'b1, 1'b0);
      check_sweep("clear set during reads");

      small_frame_to_end("clear cleared in post-processing");
      wait_hist_until(last_frame_end_cycle + IN_POST);
      write_ctrl(1'b1, 1'b0, 1'b0);
      check_sweep("clear cleared in post-processing");

      queue_small_frame(100, 1'b1);
      check_sweep("clear set after completion");
      write_ctrl(1'b1, 1'b1, 1'b0);
      queue_small_frame(100, 1'b1);
      check_sweep("clear taken by the next sweep");

      // HOLD before the sweep: the swap waits until HOLD clears
      write_ctrl(1'b1, 1'b1, 1'b1);
      small_frame_to_end("hold set before the sweep");
      expect_no_irq(SWEEP_QUIET, "hold set before the sweep");
      expect_swap_pending(1'b1, "held swap");
      check_front("front kept while held");
      write_ctrl(1'b1, 1'b1, 1'b0);
      check_sweep("held swap taken when hold clears");

      // HOLD set during reads, then dropped by the next sweep's first result
      small_frame_to_end("hold set during reads");
      wait_hist_until(last_frame_end_cycle + DURING_READS);
      write_ctrl(1'b1, 1'b1, 1'b1);
      expect_no_irq(SWEEP_QUIET, "hold set during reads");
      expect_swap_pending(1'b1, "swap held from the reads");
      small_frame_to_end("next sweep with a swap held");
      wait_hist_until(last_frame_end_cycle + AFTER_FIRST_WRITE);
      reg_expect_masked(REG_STATUS, 32'h1 << STATUS_SWEEP_BUSY, 32'h1 << STATUS_SWEEP_BUSY,
                        "STATUS.SWEEP_BUSY during reads");
      expect_swap_pending(1'b0, "held swap dropped by the next sweep");
      read_result_words(0, 8);
      for (int i = 0; i < 8; i++)
        check_value($sformatf("front RESULT[%0d] while the next sweep writes", i), dut_words[i],
                    front_words[i]);
      write_ctrl(1'b1, 1'b1, 1'b0);
      while (hist_cycle < last_frame_end_cycle + SWEEP_READS - 20) begin
        @(posedge hclk);
        if (irq !== 1'b0) begin
          fail("dropped swap taken when hold cleared during reads");
          break;
        end
      end
      done_frames++;
      check_sweep("sweep after a dropped swap");

      // HOLD cleared after the next sweep starts, before its first result word: the swap is taken
      write_ctrl(1'b1, 1'b1, 1'b1);
      small_frame_to_end("hold kept into the next sweep");
      expect_no_irq(SWEEP_QUIET, "hold kept into the next sweep");
      expect_swap_pending(1'b1, "swap held into the next sweep");
      small_frame_to_end("next sweep with the swap still held");
      wait_hist_until(last_frame_end_cycle + AT_SWEEP_START);
      write_ctrl(1'b1, 1'b1, 1'b0);
      wait_sweep("held swap taken at the start of the next sweep");
      read_result_words(0, 8);
      for (int i = 0; i < 8; i++)
        check_value($sformatf("front RESULT[%0d] after a swap taken in the next sweep", i),
                    dut_words[i], front_words[i]);
      check_after_swap("held swap taken at the start of the next sweep");
      check_sweep("sweep after a swap taken at its start");

      // HOLD set in post-processing: the swap goes first or waits, never both
      small_frame_to_end("hold set in post-processing");
      wait_hist_until(last_frame_end_cycle + IN_POST);
      write_ctrl(1'b1, 1'b1, 1'b1);
      wait_hist_cycles(600);
      if (irq === 1'b1) begin
        note("swap came before HOLD in post-processing");
        check_sweep("swap before hold");
        write_ctrl(1'b1, 1'b1, 1'b0);
        expect_no_irq(600, "hold cleared with nothing held");
      end else begin
        note("swap held by HOLD set in post-processing");
        expect_swap_pending(1'b1, "swap held from post-processing");
        write_ctrl(1'b1, 1'b1, 1'b0);
        check_sweep("swap held from post-processing");
      end

      // HOLD cleared in post-processing: exactly one swap
      write_ctrl(1'b1, 1'b1, 1'b1);
      small_frame_to_end("hold cleared in post-processing");
      wait_hist_until(last_frame_end_cycle + IN_POST);
      write_ctrl(1'b1, 1'b1, 1'b0);
      check_sweep("hold cleared in post-processing");
      expect_no_irq(600, "second swap after hold cleared in post-processing");

      // HOLD set after completion and cleared again before the next sweep
      write_ctrl(1'b1, 1'b1, 1'b1);
      write_ctrl(1'b1, 1'b1, 1'b0);
      queue_small_frame(100, 1'b1);
      check_sweep("hold toggled between sweeps");

      // Clear request while idle
      write_ctrl(1'b1, 1'b0, 1'b0);
      queue_small_frame(100, 1'b1);
      check_sweep("counts before an idle clear");
      issued = hist_cycle;
      request_clear("idle clear");
      wait_clear_done("idle clear", issued);
      clear_model_counts();
      queue_small_frame(100, 1'b1);
      check_sweep("after an idle clear");

      // Clear request with hits in flight
      write_fraction(0, 16'h0);
      write_ctrl(1'b1, 1'b1, 1'b0);
      ramp_clear(200, 60, 1'b0, "clear request in mid-frame");

      // Clear request while a sweep runs: the sweep goes first
      write_fraction(0, 16'h4000);
      write_ctrl(1'b1, 1'b0, 1'b0);
      small_frame_to_end("clear request during a sweep");
      wait_hist_until(last_frame_end_cycle + DURING_READS);
      issued = hist_cycle;
      request_clear("clear request during a sweep");
      write_ctrl(1'b1, 1'b0, 1'b0);
      reg_expect_masked(REG_CTRL, 32'h1 << CTRL_CLEAR_REQ, 32'h1 << CTRL_CLEAR_REQ,
                        "CTRL.CLEAR_REQ kept when 0 is written");
      check_sweep("sweep ahead of a clear request");
      wait_clear_done("clear request during a sweep", issued);
      clear_model_counts();
      write_ctrl(1'b1, 1'b1, 1'b0);
      queue_small_frame(100, 1'b1);
      check_sweep("after the clear that followed a sweep");

      // Clear request around the last markers, a cycle apart: sweep first, or ramps cut
      write_fraction(0, 16'h0);
      for (int offset = 104; offset <= 120; offset++)
        ramp_clear(120, offset, 1'b1, $sformatf("clear request %0d cycles into a frame of 120",
                                                offset));
      write_fraction(0, 16'h4000);
      queue_small_frame(100, 1'b1);
      check_sweep("after the clear at the frame end");
      check_counters("clearhold");
    endtask

    // ------------------------------------------------------------------------
    // Run: ahb
    // ------------------------------------------------------------------------

    // Issued back to back; writes update the shadow once answered OKAY
    task automatic run_cases(ref ahb_case_t items [$], input string what);
      int ids [$];
      ahb_response_t response;
      foreach (items[i])
        ids.push_back(ahb_issue(items[i].request));
      foreach (items[i]) begin
        ahb_wait(ids[i], response);
        if (items[i].request.other)
          continue;
        if (response.error != items[i].error || response.aborted)
          fail($sformatf("%s item %0d (0x%03h): ERROR = %0d, expected %0d", what, i,
                         items[i].request.addr, response.error, items[i].error));
        else if (items[i].check_data)
          check_value($sformatf("%s item %0d (0x%03h)", what, i, items[i].request.addr),
                      response.rdata, items[i].data);
        if (items[i].request.write && !response.error && !response.aborted)
          shadow_write(items[i].request.addr, items[i].request.wdata);
      end
    endtask

    task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size,
                                input string what);
      ahb_request_t request;
      ahb_response_t response;
      request = word_request(write, addr, 32'hFFFF_FFFF);
      request.size = size;
      ahb_transfer(request, response);
      check(response.error && !response.aborted,
            $sformatf("%s: %s of 0x%03h with size %0d not refused", what, write ? "write" : "read",
                      addr, size));
      check(response.waits == 1,
            $sformatf("%s: ERROR at 0x%03h after %0d cycles, not at once", what, addr, response.waits));
    endtask

    task automatic expect_waits(input bit write, input logic [11:0] addr, input bit hclk_side,
                                input string what);
      ahb_response_t response;
      logic [31:0] data;
      data = write ? shadow_read(addr) : 32'h0;
      ahb_word(write, addr, data, response);
      check(!response.error && !response.aborted, {what, ": refused"});
      if (hclk_side)
        check(response.waits == 0, $sformatf("%s: %0d wait states on an hclk register", what,
                                             response.waits));
      else
        check(response.waits >= 1, {what, ": hist register answered without a wait state"});
    endtask

    task automatic test_ahb();
      ahb_case_t     items [$];
      ahb_case_t     item;
      logic [31:0]   data;
      logic [31:0]   value;
      logic [11:0]   address;
      logic [11:0]   unmapped [12];
      logic [11:0]   read_only [8];
      logic [31:0]   status;
      longint        limit;
      watchdog_ns = 1.5e6;
      bring_up();
      check_hist_defaults("reset");

      // Every writable register and its unused bits
      reg_write(REG_CTRL, 32'hFFFF_FFF7);
      reg_expect(REG_CTRL, 32'h7, "CTRL unused bits");
      reg_write(REG_CTRL, 32'h0);
      reg_expect(REG_CTRL, 32'h0, "CTRL cleared");
      for (int k = 0; k < 4; k++) begin
        reg_write(REG_FRACTION + 12'(4 * k), 32'hFFFF_FFFF);
        reg_expect(REG_FRACTION + 12'(4 * k), 32'h0000_FFFF, $sformatf("FRACTION[%0d] unused bits", k));
        write_fraction(k, 16'(random32()));
      end
      for (int k = 0; k < WINDOWS; k++) begin
        reg_write(REG_WINDOW + 12'(4 * k), 32'hFFFF_FFFF);
        reg_expect(REG_WINDOW + 12'(4 * k), WINDOW_MASK, $sformatf("WINDOW[%0d] unused bits", k));
        reg_write(REG_WINDOW + 12'(4 * k), random32());
      end
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
      reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE bit 0 clear");
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE unused bits");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      check_config("after writes");

      // Wait states
      expect_waits(1'b0, REG_CTRL, 1'b0, "CTRL read");
      expect_waits(1'b1, REG_WINDOW + 12'h010, 1'b0, "WINDOW write");
      expect_waits(1'b0, REG_RESULT + 12'h01C, 1'b0, "RESULT read");
      expect_waits(1'b0, REG_IRQ_STATUS, 1'b1, "IRQ_STATUS read");
      expect_waits(1'b1, REG_IRQ_STATUS, 1'b1, "IRQ_STATUS write");
      expect_waits(1'b0, REG_IRQ_ENABLE, 1'b1, "IRQ_ENABLE read");
      expect_waits(1'b1, REG_IRQ_ENABLE, 1'b1, "IRQ_ENABLE write");
      expect_waits(1'b0, REG_LINK_STATUS, 1'b1, "LINK_STATUS read");
      expect_waits(1'b1, REG_LINK_STATUS, 1'b1, "LINK_STATUS write");

      // Sizes other than a word
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        expect_error(1'b0, REG_CTRL, 3'(size), "size");
        expect_error(1'b1, REG_FRACTION + 12'h004, 3'(size), "size");
        expect_error(1'b1, REG_IRQ_ENABLE, 3'(size), "size");
        expect_error(1'b0, REG_IRQ_STATUS, 3'(size), "size");
        expect_error(1'b0, REG_RESULT + 12'h010, 3'(size), "size");
      end

      // Unaligned addresses
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1'b0, REG_CTRL + 12'(offset), SIZE_WORD, "unaligned");
        expect_error(1'b1, REG_CTRL + 12'(offset), SIZE_WORD, "unaligned");
        expect_error(1'b1, REG_IRQ_ENABLE + 12'(offset), SIZE_WORD, "unaligned");
        expect_error(1'b1, REG_WINDOW + 12'h01C + 12'(offset), SIZE_WORD, "unaligned");
        expect_error(1'b0, REG_RESULT + 12'(offset), SIZE_WORD, "unaligned");
      end

      // Addresses outside the map
      unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h050, 12'h07C, 12'h100,
                   12'h104, 12'h3F0, 12'h7FC, 12'hA00, 12'hC00, 12'hFFC};
      foreach (unmapped[i]) begin
        expect_error(1'b0, unmapped[i], SIZE_WORD, "unmapped");
        expect_error(1'b1, unmapped[i], SIZE_WORD, "unmapped");
      end

      // Results are read-only
      expect_error(1'b1, REG_RESULT, SIZE_WORD, "RESULT write");
      expect_error(1'b1, REG_RESULT + 12'h1FC, SIZE_WORD, "RESULT write");
      reg_expect(REG_RESULT, 32'h0, "RESULT[0] after refused write");
      reg_expect(REG_RESULT + 12'h1FC, 32'h0, "RESULT[127] after refused write");
      check_config("after refused transfers");

      // Read-only registers ignore writes
      read_only = '{REG_STATUS, REG_LINK_STATUS, REG_FRAME_COUNT, REG_WAVE_COUNT,
                    REG_HIT_COUNT, REG_DROP_COUNT, REG_STALL_COUNT, REG_SWEEP_CYCLES};
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'hFFFF_FFFF);
        reg_expect(read_only[i], 32'h0, $sformatf("read-only 0x%03h after a write", read_only[i]));
      end

      // Back-to-back transfers, a refused one among them
      value = random32();
      items.delete();
      items.push_back(ahb_case(1'b1, REG_WINDOW + 12'h00C, value, 1'b0));
      item = ahb_case(1'b0, REG_WINDOW + 12'h00C, value & WINDOW_MASK, 1'b0);
      item.request.trans = TRANS_SEQ;
      items.push_back(item);
      items.push_back(ahb_case(1'b1, REG_IRQ_ENABLE, 32'h1, 1'b0));
      items.push_back(ahb_case(1'b0, REG_IRQ_ENABLE, 32'h1, 1'b0));
      items.push_back(ahb_case(1'b0, 12'h100, 32'h0, 1'b1));
      items.push_back(ahb_case(1'b1, REG_WINDOW + 12'h010, ~value, 1'b0));
      items.push_back(ahb_case(1'b0, REG_WINDOW + 12'h010, ~value & WINDOW_MASK, 1'b0));
      item = ahb_case(1'b1, REG_FRACTION + 12'h008, 32'h1234, 1'b1);
      item.request.size = 3'b001;
      items.push_back(item);
      items.push_back(ahb_case(1'b0, REG_FRACTION + 12'h008, {16'h0, shadow_fraction[2]}, 1'b0));
      items.push_back(ahb_case(1'b1, REG_IRQ_ENABLE, 32'h0, 1'b0));
      items.push_back(ahb_case(1'b0, REG_LINK_STATUS, 32'h0, 1'b0));
      items.push_back(ahb_case(1'b0, REG_WINDOW + 12'h00C, value & WINDOW_MASK, 1'b0));
      items.push_back(ahb_case(1'b0, REG_RESULT + 12'h014, 32'h0, 1'b0));
      items.push_back(ahb_case(1'b1, REG_CTRL, 32'h5, 1'b0));
      items.push_back(ahb_case(1'b0, REG_CTRL, 32'h5, 1'b0));
      items.push_back(ahb_case(1'b1, REG_CTRL, 32'h0, 1'b0));
      run_cases(items, "back-to-back");

      // IDLE and BUSY cycles, selected, between transfers
      value = random32() & WINDOW_MASK;
      items.delete();
      item = ahb_case(1'b1, REG_WINDOW + 12'h024, value, 1'b0);
      item.request.idle_before = 3;
      item.request.idle_select = 1'b1;
      items.push_back(item);
      item = ahb_case(1'b0, REG_WINDOW + 12'h024, value, 1'b0);
      item.request.idle_before = 2;
      item.request.idle_select = 1'b1;
      item.request.idle_trans  = TRANS_BUSY;
      items.push_back(item);
      item = ahb_case(1'b0, REG_IRQ_ENABLE, 32'h0, 1'b0);
      item.request.idle_before = 1;
      item.request.idle_select = 1'b1;
      items.push_back(item);
      item = ahb_case(1'b1, REG_IRQ_ENABLE, 32'h1, 1'b0);
      item.request.idle_before = 2;
      item.request.idle_select = 1'b1;
      item.request.idle_trans  = TRANS_BUSY;
      items.push_back(item);
      run_cases(items, "idle and busy cycles");
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // Another subordinate holds hready low while this one is addressed
      value = random32() & WINDOW_MASK;
      items.delete();
      item = ahb_case(1'b1, REG_WINDOW + 12'h02C, 32'h81C3_0077, 1'b0);
      item.request.other = 1'b1;
      item.request.other_waits = 3;
      items.push_back(item);
      items.push_back(ahb_case(1'b1, REG_WINDOW + 12'h02C, value, 1'b0));
      item = ahb_case(1'b0, REG_CTRL, 32'h0, 1'b0);
      item.request.other = 1'b1;
      item.request.other_waits = 2;
      items.push_back(item);
      items.push_back(ahb_case(1'b0, REG_WINDOW + 12'h02C, value, 1'b0));
      item = ahb_case(1'b1, REG_IRQ_ENABLE, 32'h1, 1'b0);
      item.request.other = 1'b1;
      item.request.other_waits = 4;
      items.push_back(item);
      items.push_back(ahb_case(1'b1, REG_IRQ_ENABLE, 32'h0, 1'b0));
      items.push_back(ahb_case(1'b0, REG_IRQ_ENABLE, 32'h0, 1'b0));
      item = ahb_case(1'b1, REG_CTRL, 32'h7, 1'b0);
      item.request.other = 1'b1;
      items.push_back(item);
      items.push_back(ahb_case(1'b0, REG_CTRL, 32'h0, 1'b0));
      item = ahb_case(1'b1, REG_FRACTION, 32'h0000_1357, 1'b0);
      item.request.other = 1'b1;
      item.request.other_waits = 5;
      items.push_back(item);
      item = ahb_case(1'b0, REG_FRACTION, {16'h0, shadow_fraction[0]}, 1'b0);
      item.request.trans = TRANS_SEQ;
      items.push_back(item);
      run_cases(items, "hready from another subordinate");
      check_config("after transfers to another subordinate");

      // Interrupt: set by a sweep, gated by its enable, cleared by writing one
      write_regions();
      for (int k = 0; k < 4; k++)
        write_fraction(k, FRACTION_RESET[k]);
      write_ctrl(1'b1, 1'b1, 1'b0);
      queue_small_frame(20, 1'b1);
      limit = hist_cycle + 8000;
      data = 32'h0;
      while (!data[0] && hist_cycle < limit) begin
        reg_read(REG_IRQ_STATUS, data);
        check(irq === 1'b0, "irq raised with IRQ_ENABLE clear");
      end
      check(data[0], "IRQ_STATUS.SWEEP_DONE never set");
      take_front(done_frames);
      done_frames++;
      check_front("sweep without interrupt enable");
      reg_read(REG_STATUS, status);
      check(status[STATUS_FRONT] == front_bit, "STATUS.FRONT after the first swap");
      reg_write(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      repeat (2) @(posedge hclk);
      #(AHB_DRIVE_NS + 0.1);
      check(irq === 1'b1, "irq not raised by IRQ_ENABLE");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      repeat (2) @(posedge hclk);
      #(AHB_DRIVE_NS + 0.1);
      check(irq === 1'b0, "irq not dropped by IRQ_ENABLE");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      repeat (2) @(posedge hclk);
      #(AHB_DRIVE_NS + 0.1);
      check(irq === 1'b1, "irq not raised again by IRQ_ENABLE");
      clear_irq("write one to clear");

      queue_small_frame(20, 1'b1);
      check_sweep("sweep with interrupt enabled");
      check_counters("ahb");
    endtask

    // ------------------------------------------------------------------------
    // Run: reset_hist
    // ------------------------------------------------------------------------

    // Back to back, so that all of them fit inside the shortest reset
    task automatic refused_in_reset(input string what);
      ahb_case_t items [$];
      int ids [$];
      ahb_response_t response;
      items.push_back(ahb_case(1'b0, REG_LINK_STATUS, 32'h1, 1'b0));
      items.push_back(ahb_case(1'b0, REG_CTRL, 32'h0, 1'b1));
      items.push_back(ahb_case(1'b1, REG_WINDOW + 12'h008, 32'hFFFF_FFFF, 1'b1));
      items.push_back(ahb_case(1'b0, REG_RESULT + 12'h008, 32'h0, 1'b1));
      items.push_back(ahb_case(1'b0, REG_IRQ_ENABLE, {31'h0, shadow_irq_enable}, 1'b0));
      items.push_back(ahb_case(1'b1, REG_FRACTION, 32'h0000_0123, 1'b1));
      foreach (items[i])
        ids.push_back(ahb_issue(items[i].request));
      foreach (items[i]) begin
        ahb_wait(ids[i], response);
        check(response.error == items[i].error && !response.aborted,
              $sformatf("%s: transfer to 0x%03h during hist reset: ERROR = %0d", what,
                        items[i].request.addr, response.error));
        check(response.waits == (items[i].error ? 1 : 0),
              $sformatf("%s: transfer to 0x%03h during hist reset took %0d wait cycles", what,
                        items[i].request.addr, response.waits));
        if (items[i].check_data)
          check_value($sformatf("%s: 0x%03h during hist reset", what, items[i].request.addr),
                      response.rdata, items[i].data);
      end
    endtask

    // Reset of exactly 320 ns, released just before the transfer that follows it
    task automatic hist_reset_with_accesses(input string what);
      ahb_response_t response;
      logic [31:0]   data;
      logic [15:0]   value;
      real           asserted;
      int            write_id;
      int            read_id;
      int            hclk_id;
      longint        released;

      @(posedge hclk);
      #(AHB_RELEASE_NS + 0.1);
      asserted = $realtime;
      hist_reset_assert();
      refused_in_reset(what);
      if ($realtime - asserted > RESET_MIN_NS - 2.0)
        fail({what, ": accesses in reset took longer than the reset"});
      wait_until_ns(asserted + RESET_MIN_NS);

      // Transfers in the first hclk cycle after the release
      value    = 16'h5A5A;
      write_id = ahb_issue(word_request(1'b1, REG_FRACTION + 12'h00C, {16'h0, value}));
      read_id  = ahb_issue(word_request(1'b0, REG_CTRL, 32'h0));
      hclk_id  = ahb_issue(word_request(1'b0, REG_IRQ_ENABLE, 32'h0));
      hist_reset_release();
      released = hist_cycle;

      ahb_wait(write_id, response);
      check(!response.aborted, {what, ": first write after release aborted"});
      if (!response.error)
        shadow_fraction[3] = value;
      note($sformatf("%s: write in the first cycle after release %s", what,
                     response.error ? "refused" : "taken"));
      ahb_wait(read_id, response);
      if (!response.error && !response.aborted)
        check_value({what, " CTRL read right after release"}, response.rdata, 32'h0);
      ahb_wait(hclk_id, response);
      check(!response.error && response.waits == 0, {what, ": IRQ_ENABLE right after release"});
      check_value({what, " IRQ_ENABLE right after release"}, response.rdata, {31'h0, shadow_irq_enable});

      wait_link_up(what);
      reg_read(REG_STATUS, data);
      if (hist_cycle - released < INIT_CYCLES - 100) begin
        check(data[STATUS_INIT_BUSY], {what, ": STATUS.INIT_BUSY clear during the init pass"});
        check(hit_ready == 4'h0, {what, ": hit_ready high during the init pass"});
      end
      read_result_words(0, 8);
      for (int i = 0; i < 8; i++)
        check_value($sformatf("%s RESULT[%0d] during the init pass", what, i), dut_words[i], 32'h0);
      wait_init_done(what);
      check_hist_state(what);
    endtask

    task automatic check_hist_state(input string what);
      reg_expect(REG_CTRL, 32'h0, {what, " CTRL"});
      reg_expect(REG_STATUS, 32'h0, {what, " STATUS"});
      reg_expect(REG_FRAME_COUNT, 32'h0, {what, " FRAME_COUNT"});
      reg_expect(REG_WAVE_COUNT, 32'h0, {what, " WAVE_COUNT"});
      reg_expect(REG_HIT_COUNT, 32'h0, {what, " HIT_COUNT"});
      reg_expect(REG_DROP_COUNT, 32'h0, {what, " DROP_COUNT"});
      reg_expect(REG_STALL_COUNT, 32'h0, {what, " STALL_COUNT"});
      reg_expect(REG_SWEEP_CYCLES, 32'h0, {what, " SWEEP_CYCLES"});
      for (int k = 0; k < 4; k++)
        reg_expect(REG_FRACTION + 12'(4 * k), {16'h0, shadow_fraction[k]},
                   $sformatf("%s FRACTION[%0d]", what, k));
      for (int k = 0; k < WINDOWS; k++)
        reg_expect(REG_WINDOW + 12'(4 * k), 32'h0, $sformatf("%s WINDOW[%0d]", what, k));
      check_front({what, " results after init"});
    endtask

    // scan_mode bypasses the reset synchronizers, so HIST_RESET falls with hist_rst_n.
    // The block returns to functional mode inside a second, ordinary reset.
    task automatic scan_mode_reset(input string what);
      ahb_response_t response;
      real           asserted;
      int            id;

      scan_mode_set(1'b1);
      @(posedge hclk);
      #(AHB_RELEASE_NS + 0.1);
      asserted = $realtime;
      hist_reset_assert();
      refused_in_reset(what);
      wait_until_ns(asserted + RESET_MIN_NS);

      id = ahb_issue(word_request(1'b0, REG_LINK_STATUS, 32'h0));
      hist_reset_release();
      ahb_wait(id, response);
      check(!response.error && !response.aborted && response.waits == 0,
            {what, ": LINK_STATUS read at the release refused or delayed"});
      check_value({what, " LINK_STATUS in the first cycle after the release"}, response.rdata, 32'h0);

      hist_reset_assert();
      scan_mode_set(1'b0);
      #(RESET_MIN_NS);
      hist_reset_release();
      wait_link_up(what);
      wait_init_done(what);
      check_hist_state(what);
    endtask

    task automatic test_reset_hist();
      logic [31:0] data;
      watchdog_ns = 2.0e6;
      standard_setup(1'b1);
      for (int k = 0; k < 4; k++)
        write_fraction(k, 16'(16'h1111 * (k + 3)));

      // Mid-traffic
      queue_small_frame(1500, 1'b0);
      wait_hist_cycles(300);
      hist_reset_with_accesses("hist reset in mid-traffic");
      reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE kept through hist reset");

      // The interrupt enable survives, so a sweep raises irq without touching it
      write_regions();
      write_ctrl(1'b1, 1'b1, 1'b0);
      queue_small_frame(100, 1'b1);
      check_sweep("first sweep after hist reset");
      check_counters("after hist reset");

      // Mid-sweep
      small_frame_to_end("hist reset in mid-sweep");
      wait_hist_until(last_frame_end_cycle + 200);
      hist_reset_with_accesses("hist reset in mid-sweep");
      expect_no_irq(2 * SWEEP_READS, "sweep cut by hist reset");
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a sweep cut by hist reset");

      // Mid-post-processing: the cut sweep may or may not have swapped
      write_regions();
      write_ctrl(1'b1, 1'b1, 1'b0);
      small_frame_to_end("hist reset in post-processing");
      wait_hist_until(last_frame_end_cycle + IN_POST);
      hist_reset_pulse(RESET_MIN_NS);
      wait_link_up("hist reset in post-processing");
      wait_init_done("hist reset in post-processing");
      check_hist_state("hist reset in post-processing");
      reg_read(REG_IRQ_STATUS, data);
      if (data[0])
        clear_irq("sweep finished as hist reset came");

      // A swap held by HOLD is lost with the hist reset, and macro 0 is the front again
      write_regions();
      write_ctrl(1'b1, 1'b1, 1'b1);
      small_frame_to_end("hist reset with a swap held");
      expect_no_irq(SWEEP_QUIET, "swap held before hist reset");
      expect_swap_pending(1'b1, "swap held before hist reset");
      hist_reset_pulse(RESET_MIN_NS);
      wait_link_up("hist reset with a swap held");
      wait_init_done("hist reset with a swap held");
      check_hist_state("hist reset with a swap held");
      expect_no_irq(SWEEP_QUIET, "held swap after hist reset");
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a held swap was reset");

      scan_mode_reset("hist reset in scan mode");

      write_regions();
      write_ctrl(1'b1, 1'b1, 1'b0);
      queue_small_frame(200, 1'b1);
      check_sweep("normal after hist resets");
      check_counters("reset_hist");
    endtask

    // ------------------------------------------------------------------------
    // Run: reset_ahb
    // ------------------------------------------------------------------------

    // Outputs of a subordinate in reset: ready, OKAY, no interrupt
    task automatic hold_ahb_reset(input int cycles, input string what);
      repeat (cycles) begin
        @(posedge hclk);
        #(AHB_RELEASE_NS - 0.2);
        check(hreadyout === 1'b1 && hresp === 1'b0, {what, ": hreadyout low or hresp high in reset"});
        check(irq === 1'b0, {what, ": irq high during hresetn"});
      end
    endtask

    // With sweeps still running behind it, IRQ_STATUS may be set again at once
    task automatic check_irq_cleared(input string what, input bit sweeps_running = 1'b0);
      check(irq === 1'b0, {what, ": irq after hresetn"});
      if (!sweeps_running)
        reg_expect(REG_IRQ_STATUS, 32'h0, {what, " IRQ_STATUS"});
      reg_expect(REG_IRQ_ENABLE, 32'h0, {what, " IRQ_ENABLE"});
      reg_expect(REG_LINK_STATUS, 32'h0, {what, " LINK_STATUS"});
    endtask

    task automatic test_reset_ahb();
      ahb_response_t response;
      logic [31:0]   value;
      logic [31:0]   old;
      logic [31:0]   data;
      int            victim;
      int            first;
      int            second;
      int            third;
      bit            seen;
      watchdog_ns = 1.5e6;
      standard_setup(1'b1);
      for (int k = 0; k < 4; k++)
        write_fraction(k, 16'(random32()));

      // A finished sweep leaves the interrupt pending
      queue_small_frame(60, 1'b1);
      wait_irq(20000, seen);
      check(seen, "no interrupt before hresetn");
      take_front(done_frames);
      done_frames++;
      check_front("frame before hresetn");

      // Traffic keeps running through every hresetn below
      queue_small_frame(1500, 1'b0);
      wait_hist_cycles(200);

      // Mid-transfer, with a read in the first cycle after release
      old    = {16'h0, shadow_fraction[0]};
      value  = {16'h0, 16'(random32())};
      victim = ahb_issue(word_request(1'b1, REG_FRACTION, value));
      repeat (3) @(ahb_stepped);
      @(posedge hclk);
      #(AHB_RELEASE_NS);
      ahb_reset_assert();
      hold_ahb_reset(15, "hresetn mid-transfer");
      first = ahb_issue(word_request(1'b0, REG_WINDOW + 12'h014, 32'h0));
      ahb_reset_release();
      ahb_wait(victim, response);
      check(!response.error, "write cut by hresetn answered ERROR");
      ahb_wait(first, response);
      check(!response.error && !response.aborted, "read in the first cycle after hresetn refused");
      check_value("read in the first cycle after hresetn", response.rdata, shadow_window[5]);
      reg_read(REG_FRACTION, data);
      check(data == old || data == value, "write cut by hresetn left another value");
      shadow_write(REG_FRACTION, data);
      check_irq_cleared("hresetn mid-transfer");
      check_config("hist configuration through hresetn");

      // Write in the first cycle after release
      value = {16'h0, 16'(random32())};
      @(posedge hclk);
      #(AHB_RELEASE_NS);
      ahb_reset_assert();
      hold_ahb_reset(15, "hresetn before a write");
      first = ahb_issue(word_request(1'b1, REG_FRACTION + 12'h00C, value));
      ahb_reset_release();
      ahb_wait(first, response);
      check(!response.error && !response.aborted, "write in the first cycle after hresetn refused");
      shadow_write(REG_FRACTION + 12'h00C, value);
      reg_expect(REG_FRACTION + 12'h00C, value, "write in the first cycle after hresetn");

      // Asserted mid-cycle; read, write and read back to back after release
      value = {16'h0, 16'(random32())};
      @(posedge hclk);
      #(7.3);
      ahb_reset_assert();
      hold_ahb_reset(16, "hresetn asserted mid-cycle");
      first  = ahb_issue(word_request(1'b0, REG_FRACTION + 12'h004, 32'h0));
      second = ahb_issue(word_request(1'b1, REG_FRACTION + 12'h008, value));
      third  = ahb_issue(word_request(1'b0, REG_FRACTION + 12'h008, 32'h0));
      ahb_reset_release();
      ahb_wait(first, response);
      check(!response.error && !response.aborted, "read right after hresetn refused");
      check_value("read right after hresetn", response.rdata, {16'h0, shadow_fraction[1]});
      ahb_wait(second, response);
      check(!response.error && !response.aborted, "write right after hresetn refused");
      shadow_write(REG_FRACTION + 12'h008, value);
      ahb_wait(third, response);
      check_value("read back right after hresetn", response.rdata, value);

      // hclk register in the first cycle
      @(posedge hclk);
      #(AHB_RELEASE_NS);
      ahb_reset_assert();
      hold_ahb_reset(15, "hresetn before an IRQ_ENABLE write");
      first = ahb_issue(word_request(1'b1, REG_IRQ_ENABLE, 32'h1));
      ahb_reset_release();
      ahb_wait(first, response);
      check(!response.error && !response.aborted && response.waits == 0,
            "IRQ_ENABLE write in the first cycle after hresetn");
      shadow_irq_enable = 1'b1;
      reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE written right after hresetn");
      reg_expect(REG_FRACTION, {16'h0, shadow_fraction[0]}, "no late write after hresetn");
      check_config("after hresetn pulses");

      // The frame that ran through the resets is counted in full
      push_frame_end_all();
      check_sweep("frame across hresetn");
      check_counters("reset_ahb");
    endtask

    // ------------------------------------------------------------------------
    // Run: reset_both
    // ------------------------------------------------------------------------

    // Wait states of an undisturbed hist access, register or RESULT
    localparam int HIST_WAITS_MIN = 5;
    localparam int HIST_WAITS_MAX = 7;

    // The host half leaves hresetn through its synchronizer and then raises the link
    localparam int RELEASE_WAITS = 3;

    localparam int CUT_WRITE  = 0;
    localparam int CUT_READ   = 1;
    localparam int CUT_RESULT = 2;

    // A RESULT word whose value differs from the given one, so that stale read data shows
    function automatic int other_result_word(input int word);
      for (int step = 1; step < RESULT_WORDS; step++)
        if (front_words[(word + step) % RESULT_WORDS] !== front_words[word])
          return (word + step) % RESULT_WORDS;
      return (word + 1) % RESULT_WORDS;
    endfunction

    task automatic expect_served(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                 input string what);
      ahb_response_t response;
      ahb_word(write, addr, data, response);
      if (response.aborted || response.error) begin
        fail($sformatf("%s: 0x%03h refused after reset", what, addr));
        return;
      end
      check(response.waits >= HIST_WAITS_MIN && response.waits <= HIST_WAITS_MAX,
            $sformatf("%s: 0x%03h served after %0d wait states", what, addr, response.waits));
      if (write)
        shadow_write(addr, data);
      else
        check_value($sformatf("%s 0x%03h", what, addr), response.rdata, data);
    endtask

    // hresetn is released synchronously, so a mid-cycle start makes it up to one cycle longer
    task automatic reset_in_transfer(input bit hist_side, input int kind, input int parity,
                                     input int offset, input string what);
      ahb_response_t response;
      ahb_response_t next;
      logic [31:0]   value;
      logic [31:0]   old;
      logic [31:0]   data;
      logic [11:0]   target;
      bit            write;
      int            word;
      int            id;
      longint        start;

      if (hist_transfers % 2 != parity)
        reg_read(REG_FRACTION + 12'h008, data);
      write = kind == CUT_WRITE;
      word  = random_below(RESULT_WORDS);
      case (kind)
        CUT_WRITE: target = REG_FRACTION + 12'h004;
        CUT_READ:  target = REG_WINDOW + 12'h01C;
        default:   target = REG_RESULT + 12'(4 * word);
      endcase
      old    = kind == CUT_RESULT ? front_words[word] : shadow_read(target);
      value  = {16'h0, 16'(random32() | 32'h1)};
      if (value == old || value == 32'h8000)
        value = value ^ 32'h2;
      id    = ahb_issue(word_request(write, target, value));
      start = hclk_cycle + 1;
      while (hclk_cycle < start + offset)
        @(ahb_stepped);
      #(0.2 + 1.9 * (offset % 9));

      if (hist_side) begin
        hist_reset_assert();
        #(RESET_MIN_NS);
        hist_reset_release();
      end else begin
        ahb_reset_assert();
        repeat (17) @(posedge hclk);
        #(AHB_RELEASE_NS);
        ahb_reset_drop();
      end
      ahb_wait(id, response);

      if (hist_side) begin
        check(!response.aborted, {what, ": transfer lost across hist reset"});
        if (!write && !response.error)
          check_value({what, " read answered OKAY"}, response.rdata, old);
        wait_link_up(what);
        wait_init_done(what);
        if (kind == CUT_RESULT)
          expect_served(1'b0, target, 32'h0, {what, " RESULT after hist reset"});
        else
          expect_served(1'b0, target, write ? 32'h8000 : 32'h0, {what, " no replay after hist reset"});
      end else begin
        check(!response.error, {what, ": ERROR for a transfer cut by hresetn"});
        if (!write && !response.error && !response.aborted)
          check_value({what, " read answered OKAY"}, response.rdata, old);
        ahb_word(1'b0, target, 32'h0, next);
        data = next.rdata;
        check(!next.error && !next.aborted, {what, ": first read after hresetn refused"});
        check(next.waits >= HIST_WAITS_MIN && next.waits <= HIST_WAITS_MAX + RELEASE_WAITS,
              $sformatf("%s: first read after hresetn served after %0d wait states", what,
                        next.waits));
        if (write && !response.aborted)
          check_value({what, " write answered OKAY"}, data, value);
        else if (write)
          check(data == old || data == value, {what, ": cut write left another value"});
        else
          check_value({what, " read target"}, data, old);
        shadow_write(target, data);
        check_irq_cleared(what);
        reg_write(REG_IRQ_ENABLE, 32'h1);
      end

      // The next accesses are performed once, in the usual wait states, and nothing stale follows
      word = other_result_word(word);
      expect_served(1'b0, REG_RESULT + 12'(4 * word), front_words[word], {what, " next RESULT read"});
      value = {16'h0, 16'(random32())};
      expect_served(1'b1, REG_FRACTION + 12'h004, value, {what, " write after reset"});
      expect_served(1'b0, REG_FRACTION + 12'h004, value, {what, " write after reset"});
      expect_served(1'b1, REG_FRACTION + 12'h00C, {16'h0, 16'(random32())}, {what, " next write"});
      expect_served(1'b0, REG_FRACTION + 12'h004, value, {what, " no late write"});
      if (kind == CUT_READ)
        reg_write(REG_WINDOW + 12'h01C, random32());
      note($sformatf("%s: %s", what, response.aborted ? "aborted" : response.error ? "ERROR" : "OKAY"));
    endtask

    task automatic both_resets(input int order, input string what);
      real started;
      case (order)
        0: begin
          @(posedge hclk);
          #(AHB_RELEASE_NS);
          hist_reset_assert();
          ahb_reset_assert();
          repeat (15) @(posedge hclk);
          ahb_reset_release();
          #(2.7);
          hist_reset_release();
        end
        1: begin
          @(posedge hclk);
          #(4.1);
          started = $realtime;
          hist_reset_assert();
          #(160.0);
          ahb_reset_assert();
          wait_until_ns(started + RESET_MIN_NS);
          hist_reset_release();
          repeat (9) @(posedge hclk);
          #(AHB_RELEASE_NS);
          ahb_reset_drop();
        end
        default: begin
          @(posedge hclk);
          #(AHB_RELEASE_NS);
          ahb_reset_assert();
          repeat (8) @(posedge hclk);
          #(3.7);
          started = $realtime;
          hist_reset_assert();
          repeat (8) @(posedge hclk);
          #(AHB_RELEASE_NS);
          ahb_reset_drop();
          wait_until_ns(started + RESET_MIN_NS);
          hist_reset_release();
        end
      endcase
      ahb_queue.delete();
      wait_link_up(what);
      wait_init_done(what);
      check_irq_cleared(what);
      check_hist_state(what);
    endtask

    // Presented and queued frame-end beats count, so that every lane ends on the same frame
    task automatic align_lanes(input string what);
      int pending [LANES];
      int target;
      for (int round = 0; round < 6; round++) begin
        target = frames_ended;
        for (int lane = 0; lane < LANES; lane++) begin
          pending[lane] = lane_frame[lane];
          if (hit_valid[lane] && lane_beat[lane].kind inside {BEAT_FRAME, BEAT_FRAME_WAVE})
            pending[lane]++;
          for (int j = 0; j < lane_queue[lane].size(); j++)
            if (lane_queue[lane][j].kind inside {BEAT_FRAME, BEAT_FRAME_WAVE})
              pending[lane]++;
          if (pending[lane] > target)
            target = pending[lane];
        end
        for (int lane = 0; lane < LANES; lane++)
          repeat (target - pending[lane]) push_marker(lane, BEAT_FRAME);
        wait_lanes_idle(what, 40000);
        if (lanes_aligned())
          break;
      end
      if (!lanes_aligned())
        fail({"lanes could not be brought to a frame start: ", what});
    endtask

    // hresetn alone leaves the hist side running: end its frames, then clear and count afresh
    task automatic resync_after_ahb_reset(input string what);
      logic [31:0] status;
      enable_step_t step;
      longint issued;
      longint limit;
      lane_stop();
      align_lanes(what);
      write_regions();
      for (int k = 0; k < 4; k++)
        write_fraction(k, FRACTION_RESET[k]);
      write_ctrl(1'b1, 1'b1, 1'b0);
      limit = hist_cycle + 20000;
      status = 32'hFFFF_FFFF;
      while ((status & 32'h0000_0F0E) != 0 && hist_cycle < limit) begin
        wait_hist_cycles(200);
        reg_read(REG_STATUS, status);
      end
      check((status & 32'h0000_0F0E) == 0,
            $sformatf("%s: sweep, clear or swap still pending, STATUS 0x%08h", what, status));
      wait_hist_cycles(400);
      issued = hist_cycle;
      request_clear(what);
      wait_clear_done(what, issued);

      // The clear took every beat already in, and an empty frame makes the next one start
      // with ENABLE sampled as written above.
      clear_pending(frames_ended % RING);
      push_frame_end_all();
      wait_frames_ended(frames_ended + 1, what);
      wait_hist_cycles(SWEEP_QUIET);
      clear_model_counts();

      reg_read(REG_FRAME_COUNT, model_frame_count);
      reg_read(REG_WAVE_COUNT, model_wave_count);
      reg_read(REG_HIT_COUNT, model_hit_count);
      reg_read(REG_DROP_COUNT, model_drop_count);
      reg_read(REG_STATUS, status);
      front_bit   = status[STATUS_FRONT];
      front_known = 1'b0;
      done_frames = frames_ended;
      step.frame  = frames_ended;
      step.value  = 1'b1;
      enable_steps.push_back(step);
      sb_blind = 1'b0;
      reg_write(REG_IRQ_STATUS, 32'h1);
    endtask

    task automatic random_start(input int round);
      int kind;
      string what;
      what = $sformatf("random start %0d", round);
      random_seed(1000 * run_seed + round);
      sb_blind    = 1'b1;
      front_known = 1'b0;
      queue_random_traffic(2500);
      queue_random_transfers(80);
      wait_hist_cycles(300 + random_below(4000));

      kind = round % 4;
      case (kind)
        0: begin
          #(0.1 * real'(random_below(80)));
          hist_reset_pulse(RESET_MIN_NS);
        end
        1: begin
          #(0.1 * real'(random_below(190)));
          ahb_reset_assert();
          repeat (17) @(posedge hclk);
          #(AHB_RELEASE_NS);
          ahb_reset_drop();
        end
        default: both_resets(kind - 1, what);
      endcase
      ahb_queue.delete();
      repeat (40) @(posedge hclk);
      ahb_done.delete();
      note($sformatf("%s: reset kind %0d", what, kind));

      if (kind == 0) begin
        wait_link_up(what);
        wait_init_done(what);
        check_hist_state(what);
        reg_write(REG_IRQ_STATUS, 32'h1);
      end else if (kind == 1) begin
        check_irq_cleared(what, 1'b1);
        resync_after_ahb_reset(what);
      end
      write_regions();
      write_ctrl(1'b1, 1'b1, 1'b0);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      queue_small_frame(100, 1'b1);
      check_sweep({what, " first frame"});
      queue_small_frame(100, 1'b1);
      check_sweep({what, " second frame"});
      check_counters(what);
    endtask

    // The simulator may start every flop and memory at random or at all ones, and the
    // first reset alone must then give the state that the Interface Specification promises
    task automatic check_start_state(input string what);
      check_hist_state(what);
      reg_expect(REG_IRQ_STATUS, 32'h0, {what, " IRQ_STATUS"});
      reg_write(REG_IRQ_ENABLE, 32'h1);
      expect_no_irq(SWEEP_QUIET, {what, ": no sweep has run"});
      reg_expect(REG_IRQ_STATUS, 32'h0, {what, " IRQ_STATUS later"});
      reg_expect(REG_STATUS, 32'h0, {what, " STATUS later"});
    endtask

    task automatic test_reset_both();
      ahb_response_t response;
      int waits [3];
      watchdog_ns = 3.0e6;
      bring_up();
      check_start_state("first reset");
      write_regions();
      write_ctrl(1'b1, 1'b1, 1'b0);

      // Length of each kind of hist access, to sweep the reset over every cycle of it
      ahb_word(1'b1, REG_FRACTION + 12'h004, 32'h8000, response);
      waits[CUT_WRITE] = response.waits;
      ahb_word(1'b0, REG_WINDOW + 12'h01C, 32'h0, response);
      waits[CUT_READ] = response.waits;
      ahb_word(1'b0, REG_RESULT + 12'h010, 32'h0, response);
      waits[CUT_RESULT] = response.waits;
      foreach (waits[kind]) begin
        note($sformatf("hist access kind %0d takes %0d wait cycles", kind, waits[kind]));
        if (waits[kind] < HIST_WAITS_MIN || waits[kind] > HIST_WAITS_MAX) begin
          fail($sformatf("hist access kind %0d took %0d wait cycles", kind, waits[kind]));
          waits[kind] = HIST_WAITS_MAX;
        end
      end

      // RESULT holds a swept frame before hresetn, so that a read cut by it has data to lose
      for (int side = 0; side < 2; side++) begin
        if (side == 1) begin
          write_regions();
          write_ctrl(1'b1, 1'b1, 1'b0);
          queue_small_frame(60, 1'b1);
          check_sweep("RESULT before the hresetn cuts");
        end
        for (int kind = CUT_WRITE; kind <= CUT_RESULT; kind++)
          for (int parity = 0; parity < 2; parity++)
            for (int offset = 0; offset <= waits[kind] + 2; offset++)
              reset_in_transfer(side == 0, kind, parity, offset,
                                $sformatf("%s reset, %s, parity %0d, cycle %0d",
                                          side == 0 ? "hist" : "AHB",
                                          kind == CUT_WRITE ? "write" :
                                          kind == CUT_READ ? "read" : "RESULT read",
                                          parity, offset));
      end

      // Both resets, together and overlapping, then normal work
      for (int order = 0; order < 3; order++) begin
        both_resets(order, $sformatf("both resets, order %0d", order));
        write_regions();
        write_ctrl(1'b1, 1'b1, 1'b0);
        reg_write(REG_IRQ_ENABLE, 32'h1);
        queue_small_frame(60, 1'b1);
        check_sweep($sformatf("after both resets, order %0d", order));
      end

      for (int round = 0; round < 8; round++)
        random_start(round);
    endtask

    // ------------------------------------------------------------------------
    // Run: frame_edge
    // ------------------------------------------------------------------------

    // Until the sweep's last read no lane may pass more beats than it can store. A held
    // lane must then move again soon after the last read, which also bounds the sweep start.
    task automatic check_lanes_blocked(input string what, input int slack);
      int     held [LANES];
      bit     waiting [LANES];
      longint resumed [LANES];
      longint limit;
      wait_hist_until(last_frame_end_cycle + SWEEP_READS - 8);
      for (int lane = 0; lane < LANES; lane++) begin
        held[lane]    = lane_after_marker[lane];
        waiting[lane] = hit_valid[lane] && !hit_ready[lane];
        resumed[lane] = -1;
        check(held[lane] <= LANE_STORE,
              $sformatf("%s: lane %0d took %0d beats after its frame-end beat before release", what,
                        lane, held[lane]));
      end
      limit = last_frame_end_cycle + SWEEP_READS + 7 + slack;
      while (hist_cycle <= limit) begin
        for (int lane = 0; lane < LANES; lane++)
          if (waiting[lane] && resumed[lane] < 0 && lane_after_marker[lane] > held[lane])
            resumed[lane] = hist_cycle;
        @(posedge hist_clk);
        #(LANE_DRIVE_NS + 0.1);
      end
      for (int lane = 0; lane < LANES; lane++)
        if (waiting[lane]) begin
          check(resumed[lane] >= 0,
                $sformatf("%s: lane %0d still held %0d cycles after its frame ended", what, lane,
                          limit - last_frame_end_cycle));
          if (resumed[lane] >= 0)
            note($sformatf("%s: lane %0d moved again %0d cycles after the last frame-end beat", what,
                           lane, resumed[lane] - last_frame_end_cycle));
        end
    endtask

    task automatic test_frame_edge();
      int slot;
      int row;
      int target;
      watchdog_ns = 1.5e6;
      standard_setup(1'b1);

      // Last hit of each lane right before its frame-end beat, next frame right behind
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < 40 + 3 * lane; j++)
          push_hit(lane, LANES * random_below(256) + lane, random_below(ROWS));
        push_idle(lane, 64);
        push_hit(lane, 32 * 31 + lane, 255 - lane);
        push_marker(lane, lane == 0 ? BEAT_FRAME_WAVE : BEAT_FRAME);
        for (int j = 0; j < 20; j++)
          push_hit(lane, j % 2 == 0 ? 32 * 31 + lane : lane, 240 + (j + lane) % 16);
      end
      target = frames_ended + 1;
      wait_frames_ended(target, "last hit before the marker");
      for (int lane = 0; lane < LANES; lane++)
        check(lane_marker_gap[lane] == 1,
              $sformatf("lane %0d frame-end beat taken %0d cycles after its last hit", lane,
                        lane_marker_gap[lane]));
      check_lanes_blocked("last hit before the marker", RELEASE_SLACK);
      check_sweep("last hit before the marker");

      // Last hits into word 0, which the first two sweep reads take from banks 0 to 3 and 4 to 7
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < 30; j++)
          push_hit(lane, LANES * random_below(256) + lane, random_below(ROWS));
        push_hit(lane, lane, 9 + 2 * lane);
        push_hit(lane, lane, 2 * lane);
        push_marker(lane, BEAT_FRAME);
        for (int j = 0; j < 8; j++)
          push_hit(lane, lane, j + 8 * (lane % 2));
      end
      target = frames_ended + 1;
      wait_frames_ended(target, "last hits into the first words read");
      check_lanes_blocked("last hits into the first words read", RELEASE_SLACK);
      check_sweep("last hits into the first words read");

      // Hits queued behind a bank conflict right before the markers
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < 20; j++)
          push_hit(lane, LANES * random_below(256) + lane, random_below(ROWS));
        for (int j = 0; j < 3; j++) begin
          slot = 4 * lane + j;
          row  = 16 * ((lane + 5 * j) % 16) + 2 * (2 ^ (slot % 8));
          push_hit(lane, 32 * slot + 5, row);
        end
        push_marker(lane, BEAT_FRAME);
        for (int j = 0; j < 20; j++)
          push_hit(lane, LANES * random_below(256) + lane, random_below(ROWS));
      end
      target = frames_ended + 1;
      wait_frames_ended(target, "conflict before the markers");
      check_lanes_blocked("conflict before the markers", CONFLICT_SLACK);
      check_sweep("conflict before the markers");

      // Merged hits as the last beats before the markers
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < 30; j++)
          push_hit(lane, LANES * random_below(256) + lane, random_below(ROWS));
        push_repeat(lane, slot_col(7, lane), lane < 2 ? 50 : 51, 4);
        push_marker(lane, BEAT_FRAME);
      end
      check_sweep("merged hits before the markers");

      // One lane ends early and is held while the others finish
      for (int j = 0; j < 10; j++)
        push_hit(0, LANES * random_below(256), random_below(ROWS));
      push_marker(0, BEAT_FRAME_WAVE);
      for (int j = 0; j < 30; j++)
        push_hit(0, LANES * random_below(256), random_below(ROWS));
      for (int lane = 1; lane < LANES; lane++) begin
        for (int j = 0; j < 300; j++)
          push_hit(lane, LANES * random_below(256) + lane, random_below(ROWS));
        push_marker(lane, BEAT_FRAME);
      end
      wait_hist_cycles(200);
      check(frames_ended == done_frames, "frame ended while three lanes were still sending");
      check(lane_after_marker[0] <= LANE_STORE,
            $sformatf("early lane took %0d beats after its frame-end beat", lane_after_marker[0]));
      check(hit_valid[0] && !hit_ready[0], "early lane not held after its frame-end beat");
      reg_expect_masked(REG_STATUS, 32'h0000_0F00, 32'h0000_0100, "STATUS.MARKERS with one lane done");
      target = frames_ended + 1;
      wait_frames_ended(target, "one lane early");
      check_lanes_blocked("one lane early", RELEASE_SLACK);
      check_sweep("one lane early");

      // The held lane's beats land in the next frame
      wait_lanes_idle("held lane drained");
      push_frame_end_all();
      check_sweep("beats held behind an early marker");
      reg_expect(REG_WAVE_COUNT, 32'h0, "WAVE_COUNT of a frame without waveform ends");
      check_counters("frame_edge");
    endtask

    // ------------------------------------------------------------------------
    // Run: enable
    // ------------------------------------------------------------------------

    task automatic test_enable();
      watchdog_ns = 2.0e6;
      bring_up();
      write_regions();
      write_window(5, 1'b0, 160, 191);
      write_window(6, 1'b0, 192, 223);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      write_ctrl(1'b0, 1'b1, 1'b0);

      // Disabled from reset: markers still end frames
      queue_small_frame(100, 1'b1);
      check_sweep("disabled frame");
      check_counters("disabled frame");
      expect_status(4'h0, 1'b0, "disabled frame");

      // Enabled at a frame boundary: follows at once
      write_ctrl(1'b1, 1'b1, 1'b0);
      expect_status(4'h0, 1'b1, "enabled at a boundary");
      queue_small_frame(100, 1'b1);
      check_sweep("enabled at a boundary");
      check_counters("enabled at a boundary");

      // Disabled in mid-frame: this frame still counts
      queue_small_frame(100, 1'b0);
      wait_lanes_idle("first half");
      write_ctrl(1'b0, 1'b1, 1'b0);
      expect_status(4'h0, 1'b1, "disabled in mid-frame");
      queue_small_frame(100, 1'b1);
      check_sweep("disabled in mid-frame");
      check_counters("disabled in mid-frame");
      expect_status(4'h0, 1'b0, "frame after a mid-frame disable");

      // Enabled in mid-frame with two markers out: this frame is still discarded
      queue_small_frame(100, 1'b0);
      push_marker(0, BEAT_FRAME);
      push_marker(2, BEAT_FRAME_WAVE);
      wait_lanes_idle("two markers out");
      expect_status(4'h5, 1'b0, "two markers out");
      write_ctrl(1'b1, 1'b1, 1'b0);
      expect_status(4'h5, 1'b0, "enabled in mid-frame");
      push_hit(1, 33, 7);
      push_hit(3, 35, 9);
      push_marker(1, BEAT_FRAME);
      push_marker(3, BEAT_FRAME);
      check_sweep("enabled in mid-frame");
      check_counters("enabled in mid-frame");
      expect_status(4'h0, 1'b1, "frame after a mid-frame enable");
      queue_small_frame(100, 1'b1);
      check_sweep("frame after a mid-frame enable");

      // Off and on again at a boundary
      write_ctrl(1'b0, 1'b1, 1'b0);
      write_ctrl(1'b1, 1'b1, 1'b0);
      queue_small_frame(100, 1'b1);
      check_sweep("toggled at a boundary");

      // A disabled frame adds nothing to accumulated counts
      write_ctrl(1'b1, 1'b0, 1'b0);
      queue_small_frame(100, 1'b1);
      check_sweep("accumulating");
      write_ctrl(1'b0, 1'b0, 1'b0);
      queue_small_frame(100, 1'b1);
      check_sweep("disabled while accumulating");
      write_ctrl(1'b1, 1'b1, 1'b0);
      queue_small_frame(100, 1'b1);
      check_sweep("enabled after accumulating");
      check_counters("accumulating");

      // Hist reset between the lanes' frame-end beats, then a restart on every lane
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < (lane < 2 ? 50 : 400); j++)
          push_hit(lane, LANES * random_below(256) + lane, random_below(ROWS));
        if (lane < 2)
          push_marker(lane, BEAT_FRAME);
      end
      wait_hist_cycles(150);
      expect_status(4'h3, 1'b1, "reset between markers");
      hist_reset_pulse(RESET_MIN_NS);
      wait_link_up("reset between markers");
      wait_init_done("reset between markers");
      check_hist_state("reset between markers");
      write_regions();
      write_ctrl(1'b1, 1'b1, 1'b0);
      queue_small_frame(100, 1'b1);
      check_sweep("restart after reset between markers");
      check_counters("restart after reset between markers");
    endtask

  endclass

  test_runner runner;

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    watchdog_ns = 1.0e6;
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL %0d errors", error_count);
        $finish;
      end
    end
  end

  initial begin : main
    error_count = 0;
    check_count = 0;
    lane_hold   = 1'b1;
    hist_reset_level = 1'b0;
    ahb_reset_level  = 1'b0;
    scan_mode_level  = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = 8'h0;
    shadow_irq_enable = 1'b0;
    stall_cycles = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_beats[lane] = 0;
      lane_hits[lane] = 0;
      lane_marker_cycle[lane] = 0;
    end
    reset_measures();
    sb_hist_reset();
    runner = new;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    random_seed(run_seed);
    $display("NOTE running %s, hist_clk period %0.2f ns", test_name, hist_period_ns);

    if (test_name == "workload")
      runner.test_workload();
    else if (test_name == "peak")
      runner.test_peak();
    else if (test_name == "merge")
      runner.test_merge();
    else if (test_name == "windows")
      runner.test_windows();
    else if (test_name == "stats")
      runner.test_stats();
    else if (test_name == "clearhold")
      runner.test_clearhold();
    else if (test_name == "ahb")
      runner.test_ahb();
    else if (test_name == "reset_hist")
      runner.test_reset_hist();
    else if (test_name == "reset_ahb")
      runner.test_reset_ahb();
    else if (test_name == "reset_both")
      runner.test_reset_both();
    else if (test_name == "frame_edge")
      runner.test_frame_edge();
    else if (test_name == "enable")
      runner.test_enable();
    else
      fail({"unknown run ", test_name});

    $display("NOTE %0d checks, %0d errors, %0d hist_clk cycles", check_count, error_count, hist_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
