// -----------------------------------------------------------------------------
// hse_rev2_reset_tb.sv
// Resets of the revision 2.0 register crossing
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module hse_rev2_reset_tb;

  // ===========================================================================
  // Latency ranges
  // ===========================================================================

  // Each figure is counted in edges of the clock named, over all phases of hclk
  // against hist_clk and both outcomes of every first synchronizer flop. A run
  // fails on a result outside its range. The runs together must reach both
  // ends of every range.
  typedef enum int {
    HIST_RESET_RISE,
    HIST_RESET_FALL,
    ERROR_START,
    READY_AFTER_AHB,
    READY_AFTER_HIST,
    READY_AFTER_BOTH,
    WAITS_AFTER_AHB,
    WAITS_AFTER_HIST,
    WAITS_AFTER_BOTH,
    SWAP_TO_STATUS,
    SWAP_WINDOW,
    FIGURES
  } figure_t;

  //                                           least  most   counted from, in edges of
  localparam int RANGE_LEAST [FIGURES] = '{      2,     // hist_rst_n falls, hclk
                                                 2,     // hist_rst_n rises, hclk
                                                 3,     // hist_rst_n falls, hclk
                                                 3,     // hresetn release edge, hclk
                                                 3,     // hist_rst_n rises, hclk
                                                 3,     // later release, hclk
                                                 6,     // wait states, first cycle after hresetn
                                                 5,     // wait states, first cycle after HIST_RESET falls
                                                 5,     // wait states, after both
                                                 3,     // swap edge, hclk
                                                 1 };   // hresetn rises, hist_clk
  localparam int RANGE_MOST  [FIGURES] = '{      3,
                                                 3,
                                                 4,
                                                 4,
                                                 6,
                                                 7,
                                                 9,
                                                 8,
                                                 10,
                                                 5,
                                                 2 };

  localparam string FIGURE_NAME [FIGURES] = '{
    "hist_reset_rise", "hist_reset_fall", "error_start", "ready_after_ahb", "ready_after_hist",
    "ready_after_both", "waits_after_ahb", "waits_after_hist", "waits_after_both",
    "swap_to_status", "swap_window"
  };

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real HIST_PERIOD_NS = 8.70;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS   = 320.0;
  localparam int  RESET_CYCLES   = 16;
  localparam real AHB_DRIVE_NS   = 1.0;
  localparam real AHB_RELEASE_NS = 0.5;
  localparam real LANE_DRIVE_NS  = 0.5;
  localparam int  PHASE_BINS     = 16;
  localparam int  RESPONSE_LIMIT = 200;
  localparam int  INIT_CYCLES    = 512;
  localparam int  INIT_SLACK     = 8;
  localparam int  COUNT_MAX      = 65535;

  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] REG_LINK_STATUS = 12'h010;
  localparam logic [11:0] REG_WINDOW      = 12'h080;
  localparam logic [11:0] REG_RESULT      = 12'h800;

  localparam logic [31:0] WINDOW_MASK = 32'h83FF_03FF;
  localparam int          TEST_WINDOW = 31;

  // Windows whose address differs from WINDOW[31] in one bit, and window 0,
  // so that a write that takes part of its address lands where a read sees it
  localparam int NEIGHBOURS [7] = '{31, 30, 29, 27, 23, 15, 0};

  // ===========================================================================
  // Clocks and the design
  // ===========================================================================

  real hclk_start_ns;
  logic hist_clk;
  logic hclk;
  logic hist_rst_n;
  logic hresetn;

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
  logic [7:0]  scan_out;

  initial begin
    hist_clk = 1'b0;
    forever #(HIST_PERIOD_NS / 2.0) hist_clk = ~hist_clk;
  end

  // The start is kept off the 50 ps grid of hist_clk, so that no two edges meet
  initial begin
    int start_ps;
    start_ps = 3333;
    void'($value$plusargs("hclk_start_ps=%d", start_ps));
    hclk_start_ns = real'(start_ps) / 1000.0;
    hclk = 1'b0;
    #(hclk_start_ns);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // A single subordinate on the bus sees its own hreadyout as hready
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
    .hready        (hreadyout),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string  test_name;
  int     error_count;
  longint check_count;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.3f ns [%s] %s", $realtime, test_name, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // ===========================================================================
  // Edges and phases
  // ===========================================================================

  // Edges are counted from the clock settings rather than in a process, so
  // that a process woken by an edge sees it counted whatever the order
  function automatic longint hclk_edges();
    return longint'($floor(($realtime - hclk_start_ns) / HCLK_PERIOD_NS + 1.0e-6)) + 1;
  endfunction

  function automatic real hclk_edge_ns();
    return hclk_start_ns + HCLK_PERIOD_NS * real'(hclk_edges() - 1);
  endfunction

  function automatic longint hist_edges();
    return longint'($floor(($realtime - HIST_PERIOD_NS / 2.0) / HIST_PERIOD_NS + 1.0e-6)) + 1;
  endfunction

  function automatic real hist_edge_ns();
    return HIST_PERIOD_NS / 2.0 + HIST_PERIOD_NS * real'(hist_edges() - 1);
  endfunction

  // Phase bin of hclk against hist_clk at a moment: where the next hclk edge
  // falls after the next hist_clk edge, within one hist_clk period
  function automatic real next_edge(input real moment, input real first, input real period);
    return first + period * $ceil((moment - first) / period);
  endfunction

  function automatic int phase_bin(input real moment);
    real offset;
    offset = next_edge(moment, hclk_start_ns, HCLK_PERIOD_NS)
           - next_edge(moment, HIST_PERIOD_NS / 2.0, HIST_PERIOD_NS);
    offset = offset - HIST_PERIOD_NS * $floor(offset / HIST_PERIOD_NS);
    return int'($floor(offset / HIST_PERIOD_NS * PHASE_BINS)) % PHASE_BINS;
  endfunction

  // Waits for the first moment a given time after an hclk edge whose phase,
  // or that of a moment a shift later, falls in the bin asked for
  task automatic wait_for_phase(input int bin, input real after_ns, input real shift_ns = 0.0);
    real moment;
    for (int k = 1; k < 400; k++) begin
      moment = hclk_edge_ns() + HCLK_PERIOD_NS * k + after_ns;
      if (phase_bin(moment + shift_ns) == bin) begin
        wait_until(moment);
        return;
      end
    end
    fail($sformatf("no moment in phase bin %0d", bin));
  endtask

  // ===========================================================================
  // Figures
  // ===========================================================================

  // A sample is exact, or a bound where one event pins only one side: the
  // swap window gives an upper bound where a swap sets its bits and a lower
  // bound where it loses them
  typedef enum int {EXACT, UPPER, LOWER} sample_t;

  int least_seen  [FIGURES];
  int most_seen   [FIGURES];
  int samples     [FIGURES];
  bit least_met   [FIGURES];
  bit least_any   [FIGURES];
  bit most_any    [FIGURES];
  bit most_met    [FIGURES];
  bit phases_seen [FIGURES][PHASE_BINS];

  function automatic void figure(input figure_t which, input int value, input int bin,
                                 input string what, input sample_t kind = EXACT);
    string label;
    label = $sformatf("%s %0d (%s)", FIGURE_NAME[which], value, what);
    if (kind != LOWER)
      check(value >= RANGE_LEAST[which], {label, " below its range"});
    if (kind != UPPER)
      check(value <= RANGE_MOST[which], {label, " above its range"});
    if (kind != LOWER && value == RANGE_LEAST[which])
      least_met[which] = 1'b1;
    if (kind != UPPER && value == RANGE_MOST[which])
      most_met[which] = 1'b1;
    if (kind != LOWER && (!least_any[which] || value < least_seen[which])) begin
      least_seen[which] = value;
      least_any[which]  = 1'b1;
    end
    if (kind != UPPER && (!most_any[which] || value > most_seen[which])) begin
      most_seen[which] = value;
      most_any[which]  = 1'b1;
    end
    samples[which]++;
    phases_seen[which][bin] = 1'b1;
  endfunction

  // Each figure that a test measures must have been seen at every phase bin
  function automatic void report_figures();
    int covered;
    for (int f = 0; f < FIGURES; f++) begin
      $display("RANGE %s %0d %0d", FIGURE_NAME[f], RANGE_LEAST[f], RANGE_MOST[f]);
      if (samples[f] == 0)
        continue;
      covered = 0;
      for (int b = 0; b < PHASE_BINS; b++)
        covered += phases_seen[f][b];
      $display("FIGURE %s least %0d most %0d reached %0d %0d samples %0d phases %0d",
               FIGURE_NAME[f], least_seen[f], most_seen[f], least_met[f], most_met[f],
               samples[f], covered);
      check(covered == PHASE_BINS,
            $sformatf("%s measured at %0d of %0d phases", FIGURE_NAME[f], covered, PHASE_BINS));
    end
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  int     hist_resets;
  int     ahb_resets;
  real    hist_fall_ns;
  real    hist_rise_ns;
  longint hist_fall_edges;
  longint hist_rise_edges;
  longint hist_rise_hist_edges;
  longint ahb_release_edges;
  real    ahb_rise_ns;
  real    ahb_fall_ns;

  function automatic void hist_reset_assert();
    hist_rst_n      = 1'b0;
    hist_resets++;
    hist_fall_ns    = $realtime;
    hist_fall_edges = hclk_edges();
    window_reset();
  endfunction

  function automatic void hist_reset_release();
    hist_rst_n           = 1'b1;
    hist_rise_ns         = $realtime;
    hist_rise_edges      = hclk_edges();
    hist_rise_hist_edges = hist_edges();
  endfunction

  function automatic void ahb_reset_assert();
    hresetn = 1'b0;
    ahb_fall_ns = $realtime;
    ahb_resets++;
    ahb_cut();
    irq_enable_shadow = 3'b000;
  endfunction

  // hresetn is released just after an hclk edge, as the bus does
  task automatic ahb_reset_release();
    @(posedge hclk);
    #(AHB_RELEASE_NS);
    hresetn           = 1'b1;
    ahb_rise_ns       = $realtime;
    ahb_release_edges = hclk_edges();
  endtask

  // ===========================================================================
  // AHB-Lite manager
  // ===========================================================================

  typedef enum int {QUEUED, ADDRESS, DATA, OKAY, ERROR, CUT, DROPPED} txn_state_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    longint      not_before;
  } request_t;

  request_t    queue [$];
  int          queue_id [$];
  int          next_id;
  request_t    txn_request [int];
  txn_state_t  txn_state [int];
  logic [31:0] txn_rdata [int];
  int          txn_waits [int];
  longint      txn_start [int];
  longint      txn_end [int];
  longint      txn_error_edge [int];
  int          txn_hist_resets [int];
  logic        txn_hist_seen [int];
  logic [31:0] txn_expect [int][$];
  bit          txn_checked [int];

  bit  bench_started;
  bit  poll_link;
  int  poll_ids [$];
  bit  address_busy;
  int  address_id;
  bit  data_busy;
  int  data_id;
  bit  error_seen;
  int  responses;

  function automatic request_t word(input bit write, input logic [11:0] addr,
                                    input logic [31:0] wdata = 32'h0);
    request_t request;
    request.write      = write;
    request.addr       = addr;
    request.wdata      = wdata;
    request.size       = 3'b010;
    request.not_before = 0;
    return request;
  endfunction

  function automatic int issue(input request_t request);
    int id;
    id = next_id++;
    txn_request[id] = request;
    txn_state[id]   = QUEUED;
    txn_checked[id] = 1'b0;
    queue.push_back(request);
    queue_id.push_back(id);
    return id;
  endfunction

  function automatic bit is_window(input logic [11:0] addr);
    return addr[11:7] == 5'h01 && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_local(input logic [11:0] addr);
    return addr == REG_IRQ_STATUS || addr == REG_IRQ_ENABLE || addr == REG_LINK_STATUS;
  endfunction

  // A transfer cut by hresetn gets no response. A write among them may take
  // effect, whole, so its value joins those a read may return. The bus then
  // carries other values, as it may once its manager is reset.
  function automatic void ahb_cut();
    if (data_busy) begin
      txn_state[data_id] = CUT;
      if (txn_request[data_id].write && is_window(txn_request[data_id].addr))
        window_may_be(txn_request[data_id].addr[6:2], txn_request[data_id].wdata);
    end
    if (address_busy)
      txn_state[address_id] = DROPPED;
    data_busy    = 1'b0;
    address_busy = 1'b0;
    htrans       = 2'b00;
    haddr        = 12'($urandom());
    hwrite       = 1'($urandom());
    hwdata       = $urandom();
  endfunction

  function automatic void complete(input txn_state_t state);
    int id;
    id = data_id;
    txn_state[id] = state;
    txn_end[id]   = hclk_edges() - 1;
    txn_rdata[id] = hrdata;
    data_busy     = 1'b0;
    responses++;
    check_response(id);
  endfunction

  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin

      // Data phase
      if (data_busy) begin
        if (hreadyout) begin
          if (hresp) begin
            check(error_seen, $sformatf("transfer %0d: ERROR without its first cycle", data_id));
            complete(ERROR);
          end else begin
            check(!error_seen, $sformatf("transfer %0d: ERROR cut after one cycle", data_id));
            complete(OKAY);
          end
        end else begin
          txn_waits[data_id]++;
          if (hresp && !error_seen) begin
            error_seen = 1'b1;
            txn_error_edge[data_id] = hclk_edges() - 1;
          end else if (!hresp && error_seen) begin
            fail($sformatf("transfer %0d: ERROR first cycle not followed by the second", data_id));
          end
          if (txn_waits[data_id] > RESPONSE_LIMIT) begin
            fail($sformatf("transfer %0d to 0x%03h: no response after %0d cycles", data_id,
                           txn_request[data_id].addr, RESPONSE_LIMIT));
            $finish;
          end
        end
      end else if (bench_started) begin
        check(hreadyout === 1'b1 && hresp === 1'b0,
              "response signals active without a transfer in its data phase");
      end

      // Address phase taken
      if (address_busy && hreadyout) begin
        data_busy                      = 1'b1;
        data_id                        = address_id;
        address_busy                   = 1'b0;
        error_seen                     = 1'b0;
        txn_state[data_id]             = DATA;
        txn_start[data_id]             = hclk_edges();
        txn_waits[data_id]             = 0;
        txn_hist_resets[data_id]       = hist_resets;
        txn_hist_seen[data_id]         = dut.u_cdc.hist_reset_seen;
        txn_expect[data_id]            = expected_values(txn_request[data_id].addr);
      end
    end

    #(AHB_DRIVE_NS);
    if (hresetn === 1'b1) begin
      if (data_busy)
        hwdata = txn_request[data_id].wdata;
      if (!address_busy && queue.size() == 0 && poll_link)
        poll_ids.push_back(issue(word(1'b0, REG_LINK_STATUS)));
      if (!address_busy && queue.size() > 0 && queue[0].not_before <= hclk_edges() + 1) begin
        address_busy = 1'b1;
        address_id   = queue_id.pop_front();
        void'(queue.pop_front());
        txn_state[address_id] = ADDRESS;
        haddr  = txn_request[address_id].addr;
        hwrite = txn_request[address_id].write;
        hsize  = txn_request[address_id].size;
        htrans = 2'b10;
      end else if (!address_busy) begin
        htrans = 2'b00;
      end
    end else begin
      htrans = 2'b00;
    end
  end

  always @(negedge hresetn) begin
    ahb_cut();
  end

  task automatic ahb_wait(input int id);
    while (txn_state[id] inside {QUEUED, ADDRESS, DATA})
      @(posedge hclk);
  endtask

  // Requests not yet on the bus are given up
  function automatic void flush_queue();
    foreach (queue_id[i])
      txn_state[queue_id[i]] = DROPPED;
    queue.delete();
    queue_id.delete();
  endfunction

  task automatic ahb_idle();
    while (queue.size() > 0 || address_busy || data_busy)
      @(posedge hclk);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int id;
    id = issue(word(1'b1, addr, data));
    ahb_wait(id);
    check(txn_state[id] == OKAY, $sformatf("write of 0x%03h not OKAY", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int id;
    id = issue(word(1'b0, addr));
    ahb_wait(id);
    check(txn_state[id] == OKAY, $sformatf("read of 0x%03h not OKAY", addr));
    data = txn_rdata[id];
  endtask

  // ===========================================================================
  // Expected register values
  // ===========================================================================

  // Every value that a window may hold. A write cut by hresetn adds its value,
  // a read that returns one of them leaves that one alone.
  logic [31:0] window_values [32][$];
  logic [2:0]  irq_enable_shadow;

  function automatic void window_reset();
    for (int k = 0; k < 32; k++) begin
      window_values[k].delete();
      window_values[k].push_back(32'h0);
    end
  endfunction

  function automatic void window_may_be(input int k, input logic [31:0] value);
    window_values[k].push_back(value & WINDOW_MASK);
  endfunction

  function automatic void window_is(input int k, input logic [31:0] value);
    window_values[k].delete();
    window_values[k].push_back(value & WINDOW_MASK);
  endfunction

  function automatic bit window_holds(input int k, input logic [31:0] value);
    foreach (window_values[k][i])
      if (window_values[k][i] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  typedef logic [31:0] values_t [$];

  function automatic values_t expected_values(input logic [11:0] addr);
    values_t values;
    if (is_window(addr))
      values = window_values[addr[6:2]];
    return values;
  endfunction

  // Every response is judged when it ends. A hist access that starts after
  // HIST_RESET has surely risen, and before it has surely fallen, must end
  // with ERROR. hclk registers are served at once. A window read returns a
  // value that the window may hold, and a write OKAY leaves its value.
  function automatic void check_response(input int id);
    request_t request;
    string    label;
    bit       hist_reset_in_flight;
    request = txn_request[id];
    label   = $sformatf("transfer %0d (%s 0x%03h, address at hclk edge %0d)", id,
                        request.write ? "write" : "read", request.addr, txn_start[id]);
    hist_reset_in_flight = txn_hist_resets[id] != hist_resets;

    if (is_local(request.addr)) begin
      check(txn_state[id] == OKAY && txn_waits[id] == 0,
            {label, ": hclk register not served at once"});
      return;
    end

    if (txn_hist_seen[id] === 1'b1 && txn_state[id] != ERROR)
      fail({label, ": not ERROR although it started with HIST_RESET at 1"});

    if (!is_window(request.addr))
      return;
    if (txn_state[id] == OKAY && !request.write) begin
      check(txn_expect[id].size() > 0, {label, ": no expected value"});
      if (txn_expect[id].size() > 0) begin
        bit found;
        found = 1'b0;
        foreach (txn_expect[id][i])
          if (txn_expect[id][i] === txn_rdata[id])
            found = 1'b1;
        check(found, $sformatf("%s: read 0x%08h, expected one of %p", label, txn_rdata[id],
                               txn_expect[id]));
        if (found && !hist_reset_in_flight)
          window_is(request.addr[6:2], txn_rdata[id]);
      end
    end
    if (txn_state[id] == OKAY && request.write && !hist_reset_in_flight)
      window_is(request.addr[6:2], request.wdata);
  endfunction

  // Reads of WINDOW[31] and the windows one address bit away
  task automatic check_windows(input string what);
    int ids [7];
    for (int i = 0; i < 7; i++)
      ids[i] = issue(word(1'b0, REG_WINDOW + 12'(4 * NEIGHBOURS[i])));
    for (int i = 0; i < 7; i++) begin
      ahb_wait(ids[i]);
      check(txn_state[ids[i]] == OKAY,
            $sformatf("%s: read of WINDOW[%0d] not OKAY", what, NEIGHBOURS[i]));
    end
  endtask

  // ===========================================================================
  // Hit lanes
  // ===========================================================================

  bit     lanes_on;
  int     lane_column [4];
  int     lane_row [4];
  int     lane_left [4];
  longint hits_accepted;

  always @(posedge hist_clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (hit_valid[lane] && hit_ready[lane] && hist_rst_n) begin
        hits_accepted++;
        if (lane_left[lane] > 0)
          lane_left[lane]--;
      end
    #(LANE_DRIVE_NS);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_left[lane] > 0) begin
        hit_valid[lane] = 1'b1;
        hit_col[10 * lane +: 10] = 10'(lane_column[lane]);
        hit_row[8 * lane +: 8]   = 8'(lane_row[lane]);
      end else if (lanes_on) begin
        hit_valid[lane] = 1'b1;
        hit_col[10 * lane +: 10] = 10'($urandom_range(1023));
        hit_row[8 * lane +: 8]   = 8'($urandom_range(255));
      end else begin
        hit_valid[lane] = 1'b0;
      end
    end
  end

  // A frame end is a frame-end beat on every lane, given one cycle with the
  // lanes otherwise idle. With a bin, the beats wait for the hist_clk edge
  // whose frame would swap in that phase bin.
  task automatic frame_end(input int bin = -1);
    real marker_ns;
    @(posedge hist_clk);
    while (hit_ready !== 4'hF)
      @(posedge hist_clk);
    if (bin >= 0) begin
      marker_ns = hist_edge_ns() + HIST_PERIOD_NS;
      while (phase_bin(marker_ns + HIST_PERIOD_NS * sweep_edges + 0.01) != bin)
        marker_ns += HIST_PERIOD_NS;
      while (hist_edge_ns() < marker_ns - HIST_PERIOD_NS - 0.01)
        @(posedge hist_clk);
    end
    #(LANE_DRIVE_NS + 0.1);
    hit_frame_end = 4'hF;
    hit_valid     = 4'hF;
    @(posedge hist_clk);
    while (hit_ready !== 4'hF)
      @(posedge hist_clk);
    #(LANE_DRIVE_NS + 0.2);
    hit_frame_end = 4'h0;
    hit_valid     = 4'h0;
  endtask

  task automatic wait_init_done(input string what);
    longint limit;
    limit = hist_rise_hist_edges + INIT_CYCLES + 4 * INIT_SLACK + 40;
    while (hit_ready !== 4'hF && hist_edges() < limit)
      @(posedge hist_clk);
    check(hit_ready === 4'hF, {what, ": hit_ready did not rise after the init pass"});
    check(hist_edges() - hist_rise_hist_edges >= INIT_CYCLES,
          $sformatf("%s: hit_ready rose %0d cycles after the release", what,
                    hist_edges() - hist_rise_hist_edges));
  endtask

  // hit_ready is 0 through every hist reset
  always @(posedge hist_clk) begin
    if (hist_rst_n === 1'b0 && bench_started)
      check(hit_ready === 4'h0, "hit_ready not 0 in hist reset");
  end

  // ===========================================================================
  // Interrupt
  // ===========================================================================

  // irq follows IRQ_STATUS and IRQ_ENABLE one hclk cycle later, and is 0 in
  // and after hresetn until a swap sets a bit
  logic [2:0] status_before;
  logic [2:0] enable_before;
  longint     irq_rise_edge;
  int         irq_rises;
  logic       irq_before;

  always @(posedge hclk) begin
    #0.1;
    if (hresetn === 1'b1 && bench_started)
      check(irq === |(status_before & enable_before), "irq differs from IRQ_STATUS and IRQ_ENABLE");
    if (hresetn === 1'b0 && bench_started)
      check(irq === 1'b0, "irq set in hresetn");
    if (irq === 1'b1 && irq_before === 1'b0) begin
      irq_rises++;
      irq_rise_edge = hclk_edges();
    end
    irq_before    = irq;
    status_before = {dut.u_ahb.dropped_status, dut.u_ahb.saturated_status, dut.u_ahb.irq_status};
    enable_before = {dut.u_ahb.dropped_enable, dut.u_ahb.saturated_enable, dut.u_ahb.irq_enable};
  end

  // ===========================================================================
  // Swaps
  // ===========================================================================

  // A swap is the hist_clk edge at which the result buffers change over
  int     swaps;
  real    swap_ns;
  longint swap_hist_edges;
  longint swap_hclk_edges;
  logic   front_before;

  always @(posedge hist_clk) begin
    #0.01;
    if (front_before !== dut.u_result_buf.front && front_before !== 1'bx
        && hist_rst_n === 1'b1 && dut.hist_rst_sync_n === 1'b1) begin
      swaps++;
      swap_ns         = hist_edge_ns();
      swap_hist_edges = hist_edges();
      swap_hclk_edges = hclk_edges();
    end
    front_before = dut.u_result_buf.front;
  end

  // ===========================================================================
  // Link state seen in the design
  // ===========================================================================

  // link_ready and HIST_RESET are read just after each hclk edge to time them
  longint ready_rise_edge;
  longint seen_rise_edge;
  longint seen_fall_edge;
  logic   ready_before;
  logic   seen_before;

  always @(posedge hclk) begin
    #0.1;
    if (dut.u_cdc.link_ready === 1'b1 && ready_before !== 1'b1)
      ready_rise_edge = hclk_edges();
    if (dut.u_cdc.hist_reset_seen === 1'b1 && seen_before !== 1'b1)
      seen_rise_edge = hclk_edges();
    if (dut.u_cdc.hist_reset_seen === 1'b0 && seen_before !== 1'b0)
      seen_fall_edge = hclk_edges();
    ready_before = dut.u_cdc.link_ready;
    seen_before  = dut.u_cdc.hist_reset_seen;
  end

  // ===========================================================================
  // Steps
  // ===========================================================================

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_hist(input int cycles);
    repeat (cycles) @(posedge hist_clk);
  endtask

  // A moment that no clock edge meets, so that zero-delay order plays no part
  function automatic real clear_of_edges(input real moment);
    real hist_offset;
    real hclk_offset;
    for (int tries = 0; tries < 8; tries++) begin
      hist_offset = moment - HIST_PERIOD_NS / 2.0;
      hist_offset = hist_offset - HIST_PERIOD_NS * $floor(hist_offset / HIST_PERIOD_NS);
      hclk_offset = moment - hclk_start_ns;
      hclk_offset = hclk_offset - HCLK_PERIOD_NS * $floor(hclk_offset / HCLK_PERIOD_NS);
      if (hist_offset > 0.02 && hist_offset < HIST_PERIOD_NS - 0.02 &&
          hclk_offset > 0.02 && hclk_offset < HCLK_PERIOD_NS - 0.02)
        return moment;
      moment += 0.037;
    end
    return moment;
  endfunction

  task automatic wait_until(input real moment);
    moment = clear_of_edges(moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // LINK_STATUS read at every hclk edge until HIST_RESET reads 0
  task automatic wait_link_up(input string what);
    logic [31:0] data;
    int tries;
    data = 32'h1;
    for (tries = 0; tries < 60 && data[0]; tries++)
      reg_read(REG_LINK_STATUS, data);
    check(!data[0], {what, ": HIST_RESET stuck at 1"});
  endtask

  task automatic setup_registers();
    reg_write(REG_IRQ_ENABLE, 32'h7);
    irq_enable_shadow = 3'b111;
    reg_write(REG_WINDOW + 12'(4 * 0), 32'h8003_0000);
    reg_write(REG_CTRL, 32'h1);
  endtask

  // hresetn released at the first hclk edge that keeps it low for the
  // minimum and comes after a given moment
  task automatic ahb_release_after(input real moment);
    while (hclk_edge_ns() + HCLK_PERIOD_NS + AHB_RELEASE_NS < ahb_fall_ns + RESET_MIN_NS ||
           hclk_edge_ns() + HCLK_PERIOD_NS < moment)
      @(posedge hclk);
    ahb_reset_release();
  endtask

  // Both resets, hist_rst_n or hresetn asserted first (order[0]) a gap apart,
  // each held for the minimum, and hist_rst_n or hresetn released first
  // (order[1])
  task automatic both_resets(input int order, input real gap_ns);
    if (order[0]) hist_reset_assert(); else ahb_reset_assert();
    #(gap_ns);
    if (order[0]) ahb_reset_assert(); else hist_reset_assert();
    if (order[1]) begin
      wait_until(hist_fall_ns + RESET_MIN_NS + 0.01);
      hist_reset_release();
      ahb_release_after($realtime);
    end else begin
      ahb_release_after(0.0);
      wait_until(hist_fall_ns + RESET_MIN_NS + 0.01);
      hist_reset_release();
    end
  endtask

  // A hist reset synchronizer that starts asserted resets the hist domain
  // at once, so only the other start states let it run until hist_rst_n
  bit hist_start_reset;

  initial begin
    #(0.05);
    hist_start_reset = dut.hist_rst_sync_n !== 1'b1;
    while (hist_resets == 0) begin
      @(posedge hist_clk);
      #(0.01);
      if (hist_resets == 0 && dut.hist_rst_sync_n !== 1'b1)
        hist_start_reset = 1'b1;
    end
  end

  // hresetn alone and then hist_rst_n alone (bus first), or the reverse, each
  // held for the minimum and released a random gap before the other is
  // asserted. The port checks start with hresetn, which clears the bus side,
  // and the design's own assertions with the second release, because a half
  // of the crossing keeps its start state until the other reset comes. The
  // self-test leaves hresetn out (+bus_reset=0).
  task automatic resets_in_turn(input bit hist_first);
    bit bus_reset;
    bus_reset = 1'b1;
    void'($value$plusargs("bus_reset=%d", bus_reset));

    if (hist_first) begin
      hist_reset_assert();
      wait_until(hist_fall_ns + RESET_MIN_NS + 0.01);
      hist_reset_release();
      wait_until($realtime + $urandom_range(1, 200000) / 1000.0);
    end
    if (bus_reset) begin
      ahb_reset_assert();
      bench_started = 1'b1;
      ahb_release_after(0.0);
    end
    if (!hist_first) begin
      wait_until($realtime + $urandom_range(1, 200000) / 1000.0);
      hist_reset_assert();
      wait_until(hist_fall_ns + RESET_MIN_NS + 0.01);
      hist_reset_release();
    end

    $asserton(0, dut);
    if (hist_first)
      note("hist_rst_n alone, then hresetn alone");
    else if (hist_start_reset)
      note("hresetn alone, then hist_rst_n alone, the hist domain reset at the start by its synchronizer");
    else
      note("hresetn alone, then hist_rst_n alone, the hist domain running from the start state until then");
    if (!bus_reset)
      note("hresetn left out");
  endtask

  // ===========================================================================
  // Test: traffic
  // ===========================================================================

  // Random accesses: window writes of random patterns, window and result
  // reads, and LINK_STATUS reads, with no gap or a few idle cycles between them
  int traffic_run;

  task automatic traffic(input int run);
    int k;
    while (run == traffic_run) begin
      if (queue.size() < 2 && hresetn === 1'b1) begin
        k = NEIGHBOURS[$urandom_range(6)];
        case ($urandom_range(9))
          0, 1, 2, 3: void'(issue(word(1'b1, REG_WINDOW + 12'(4 * k), $urandom())));
          4, 5, 6:    void'(issue(word(1'b0, REG_WINDOW + 12'(4 * k))));
          7:          void'(issue(word(1'b0, REG_RESULT + 12'(4 * $urandom_range(127)))));
          default:    void'(issue(word(1'b0, REG_LINK_STATUS)));
        endcase
      end
      wait_hclk($urandom_range(1, 3));
    end
  endtask

  // The run number is taken before the fork, since a process that starts
  // after a later traffic_stop would otherwise read the new number and never
  // end
  task automatic traffic_start();
    int run;
    traffic_run++;
    run = traffic_run;
    fork
      traffic(run);
    join_none
  endtask

  function automatic void traffic_stop();
    traffic_run++;
    flush_queue();
  endfunction

  // One reset in mid-traffic: 0 hist_rst_n alone, 1 hresetn alone, 2 to 5
  // both in each order of assertion and release. It ends with an access in
  // the first cycle after the release and another in the first after
  // HIST_RESET falls.
  task automatic reset_in_traffic(input int kind, input int round);
    string  what;
    int     first;
    int     served;
    longint release_edges;
    what = $sformatf("round %0d, reset kind %0d", round, kind);
    wait_until($realtime + $urandom_range(1, 40000) / 1000.0);
    case (kind)
      0: begin
        hist_reset_assert();
        wait_until(hist_fall_ns + RESET_MIN_NS + 0.01);
        traffic_stop();
        hist_reset_release();
      end
      1: begin
        ahb_reset_assert();
        ahb_release_after(0.0);
        traffic_stop();
      end
      default: begin
        both_resets(kind - 2, $urandom_range(0, 300000) / 1000.0);
        traffic_stop();
      end
    endcase
    release_edges = hclk_edges();

    // First cycle after the release: hresetn alone gives a served access, a
    // hist reset the ERROR of HIST_RESET
    first = issue(word(1'b1, REG_WINDOW + 12'(4 * TEST_WINDOW), $urandom()));
    ahb_wait(first);
    if (kind == 1) begin
      check(txn_start[first] == release_edges + 1, {what, ": first write not in the first cycle"});
      check(txn_state[first] == OKAY, {what, ": first write after hresetn not OKAY"});
    end else if (kind == 0 && txn_start[first] <= release_edges + 2) begin
      check(txn_state[first] == ERROR, {what, ": first write after hist_rst_n not ERROR"});
    end else begin
      check(txn_state[first] inside {OKAY, ERROR}, {what, ": first write not answered"});
    end
    if (kind != 1)
      wait_link_up(what);
    served = issue(word(1'b1, REG_WINDOW + 12'(4 * TEST_WINDOW), $urandom()));
    ahb_wait(served);
    check(txn_state[served] == OKAY, {what, ": write after HIST_RESET fell not OKAY"});
    check_windows(what);
    if (kind != 1) begin
      wait_init_done(what);
      setup_registers();
    end else begin
      reg_write(REG_IRQ_ENABLE, 32'h7);
      irq_enable_shadow = 3'b111;
    end
    check_windows({what, ", again"});
    traffic_start();
  endtask

  // The runs of the two reset orders take one round of each kind, since
  // what they add is their start
  task automatic test_traffic();
    int          rounds;
    int          swaps_before;
    int          rises;
    logic [31:0] status;
    rounds = test_name == "traffic" ? 24 : 6;
    void'($value$plusargs("rounds=%d", rounds));

    wait_link_up("start");
    wait_init_done("start");

    // A swap counted here can come only from the start state of a hist
    // domain that runs before its reset
    reg_read(REG_IRQ_STATUS, status);
    check(status[2:0] === 3'b000 || swaps != 0,
          $sformatf("start: IRQ_STATUS %b without a swap", status[2:0]));
    if (swaps != 0)
      note($sformatf("start: %0d swaps before hist_rst_n, IRQ_STATUS %b", swaps, status[2:0]));
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_read(REG_IRQ_ENABLE, status);
    check(status[2:0] === 3'b000, $sformatf("start: IRQ_ENABLE %b after hresetn", status[2:0]));
    swaps_before = swaps;
    rises        = irq_rises;

    setup_registers();
    check_windows("start");

    lanes_on = 1'b1;
    traffic_start();
    for (int round = 0; round < rounds; round++) begin
      wait_hclk($urandom_range(20, 200));
      reset_in_traffic(round % 6, round);
    end
    traffic_stop();
    ahb_idle();
    check_windows("end");

    // No frame ends, so neither swaps nor interrupts
    reg_read(REG_IRQ_STATUS, status);
    check(status[2:0] === 3'b000 || swaps != swaps_before,
          $sformatf("end: IRQ_STATUS %b without a swap", status[2:0]));
    check(irq_rises == rises || swaps != swaps_before, "end: irq rose without a swap");
    note($sformatf("%0d hist resets, %0d bus resets, %0d responses, %0d hits accepted",
                   hist_resets, ahb_resets, responses, hits_accepted));
  endtask

  // ===========================================================================
  // Test: crossing
  // ===========================================================================

  // One window write or read, and a reset asserted a given time after its
  // address phase, stepped through the request, its service and the
  // acknowledge. The kinds are those of reset_in_traffic.
  task automatic cut_transfer(input int target, input int kind, input bit write,
                              input real offset_ns, input string what);
    int     id;
    int     first;
    int     bin;
    bit     pending;
    longint fall;

    wait_for_phase(target, 2.0);
    id = issue(word(write, REG_WINDOW + 12'(4 * TEST_WINDOW), $urandom()));
    while (txn_state[id] inside {QUEUED, ADDRESS})
      @(posedge hclk);
    wait_until(hclk_edge_ns() + offset_ns);
    bin     = phase_bin($realtime);
    pending = txn_state[id] == DATA;

    case (kind)
      0: begin
        hist_reset_assert();
        fall = hist_fall_edges;
        ahb_wait(id);
        check(txn_state[id] inside {OKAY, ERROR}, {what, ": access not answered"});
        if (pending && txn_state[id] == ERROR)
          figure(ERROR_START, int'(txn_error_edge[id] - fall), bin, what);
        wait_until(hist_fall_ns + RESET_MIN_NS + 0.01);
        hist_reset_release();
      end
      1: begin
        ahb_reset_assert();
        ahb_release_after(0.0);
      end
      default: both_resets(kind - 2, $urandom_range(0, 100000) / 1000.0);
    endcase
    check(txn_state[id] inside {CUT, OKAY, ERROR}, {what, ": access neither cut nor answered"});
    bin = phase_bin($realtime);

    // Access in the first cycle after the release
    first = issue(word(1'b1, REG_WINDOW + 12'(4 * TEST_WINDOW), $urandom()));
    ahb_wait(first);
    if (kind == 1) begin
      check(txn_state[first] == OKAY, {what, ": first write after hresetn not OKAY"});
      figure(WAITS_AFTER_AHB, txn_waits[first], bin, what);
      figure(READY_AFTER_AHB, int'(ready_rise_edge - ahb_release_edges), bin, what);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      irq_enable_shadow = 3'b111;
    end else begin
      if (kind == 0)
        check(txn_state[first] == ERROR, {what, ": first write after hist_rst_n not ERROR"});
      wait_link_up(what);
      if (kind != 0) begin
        reg_write(REG_IRQ_ENABLE, 32'h7);
        irq_enable_shadow = 3'b111;
      end
    end
    check_windows(what);
  endtask

  task automatic test_crossing();
    int  steps;
    real step_ns;
    steps   = 80;
    step_ns = 2.13;
    void'($value$plusargs("steps=%d", steps));
    wait_link_up("start");
    setup_registers();
    for (int kind = 0; kind < 6; kind++)
      for (int step = 0; step < steps; step++)
        for (int write = 0; write < 2; write++)
          cut_transfer((5 * step + 8 * write) % PHASE_BINS, kind, write[0], 0.3 + step_ns * step,
                       $sformatf("kind %0d, %s, step %0d", kind, write ? "write" : "read", step));
  endtask

  // ===========================================================================
  // Test: latency
  // ===========================================================================

  // First hclk edge after a moment at which HIST_RESET has its value, with
  // the LINK_STATUS reads of the poll checked against it
  function automatic longint polled_edge(input longint after, input bit value);
    longint first;
    first = 0;
    foreach (poll_ids[i])
      if (txn_state[poll_ids[i]] == OKAY && txn_start[poll_ids[i]] > after &&
          txn_rdata[poll_ids[i]][0] == value && first == 0)
        first = txn_start[poll_ids[i]];
    return first;
  endfunction

  // LINK_STATUS is read at every edge through a hist reset, which is asserted
  // and released at stepped phases. The first access after HIST_RESET falls
  // starts in the first cycle after it does.
  task automatic hist_reset_polled(input int target, input real offset_ns, input string what);
    int       bin_fall;
    int       bin_rise;
    longint   fall;
    longint   rise;
    longint   polled;
    int       first;
    request_t request;

    poll_ids.delete();
    poll_link = 1'b1;
    wait_hclk(3);
    wait_for_phase(target / 2, offset_ns, target[0] ? RESET_MIN_NS + 0.01 : 0.0);
    bin_fall = phase_bin($realtime);
    hist_reset_assert();
    fall = hist_fall_edges;
    wait_hclk(RANGE_MOST[HIST_RESET_RISE] + 3);
    polled = polled_edge(fall, 1'b1);
    check(polled != 0 && polled == seen_rise_edge,
          $sformatf("%s: HIST_RESET rose at edge %0d, read 1 first at %0d", what,
                    seen_rise_edge - fall, polled - fall));
    figure(HIST_RESET_RISE, int'(polled - fall), bin_fall, what);
    poll_link = 1'b0;
    ahb_idle();

    wait_until(hist_fall_ns + RESET_MIN_NS - HCLK_PERIOD_NS * 2.0);
    poll_ids.delete();
    poll_link = 1'b1;
    wait_until(hist_fall_ns + RESET_MIN_NS + 0.01);
    bin_rise = phase_bin($realtime);
    hist_reset_release();
    rise = hist_rise_edges;

    // The access whose address phase is the first edge after HIST_RESET falls
    while (seen_fall_edge <= rise) begin
      @(posedge hclk);
      #0.2;
    end
    poll_link = 1'b0;
    request = word(1'b1, REG_WINDOW + 12'(4 * TEST_WINDOW), $urandom());
    request.not_before = seen_fall_edge + 1;
    first = issue(request);
    ahb_wait(first);
    polled = polled_edge(rise, 1'b0);
    check(polled == seen_fall_edge,
          $sformatf("%s: HIST_RESET fell at edge %0d, read 0 first at %0d", what,
                    seen_fall_edge - rise, polled - rise));
    figure(HIST_RESET_FALL, int'(seen_fall_edge - rise), bin_rise, what);
    check(txn_start[first] == seen_fall_edge + 1,
          $sformatf("%s: first write started at edge %0d, HIST_RESET fell at %0d", what,
                    txn_start[first] - rise, seen_fall_edge - rise));
    check(txn_state[first] == OKAY, {what, ": first write after HIST_RESET fell not OKAY"});
    figure(WAITS_AFTER_HIST, txn_waits[first], bin_rise, what);
    while (ready_rise_edge <= rise)
      @(posedge hclk);
    figure(READY_AFTER_HIST, int'(ready_rise_edge - rise), bin_rise, what);
    wait_hclk(4);
  endtask

  // hresetn released at stepped phases against hist_clk, with a write in the
  // first cycle after the release
  task automatic ahb_reset_timed(input int target, input real offset_ns, input string what);
    int first;
    int bin;
    wait_for_phase(target, offset_ns);
    ahb_reset_assert();
    wait_hclk(RESET_CYCLES - 1);
    ahb_reset_release();
    bin = phase_bin($realtime);
    first = issue(word(1'b1, REG_WINDOW + 12'(4 * TEST_WINDOW), $urandom()));
    ahb_wait(first);
    check(txn_state[first] == OKAY, {what, ": first write after hresetn not OKAY"});
    figure(WAITS_AFTER_AHB, txn_waits[first], bin, what);
    figure(READY_AFTER_AHB, int'(ready_rise_edge - ahb_release_edges), bin, what);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    irq_enable_shadow = 3'b111;
  endtask

  // Both, released in either order a stepped time apart, and the first write
  // after the later release and HIST_RESET
  task automatic both_reset_timed(input int target, input int order, input real apart_ns,
                                 input string what);
    int       first;
    int       bin;
    longint   later;
    request_t request;
    wait_for_phase(target, 3.1 + apart_ns);
    hist_reset_assert();
    ahb_reset_assert();
    if (order[0]) begin
      wait_until(hist_fall_ns + RESET_MIN_NS + 0.01);
      hist_reset_release();
      ahb_release_after($realtime + apart_ns);
    end else begin
      ahb_release_after(0.0);
      wait_until($realtime + apart_ns);
      hist_reset_release();
    end
    bin   = phase_bin($realtime);
    later = (hist_rise_ns > ahb_rise_ns) ? hist_rise_edges : ahb_release_edges;
    while (seen_fall_edge <= hist_rise_edges || hclk_edges() <= ahb_release_edges) begin
      @(posedge hclk);
      #0.2;
    end
    request = word(1'b1, REG_WINDOW + 12'(4 * TEST_WINDOW), $urandom());
    request.not_before = hclk_edges() + 1;
    first = issue(request);
    ahb_wait(first);
    check(txn_state[first] == OKAY, {what, ": first write after both not OKAY"});
    figure(WAITS_AFTER_BOTH, txn_waits[first], bin, what);
    while (ready_rise_edge <= later)
      @(posedge hclk);
    figure(READY_AFTER_BOTH, int'(ready_rise_edge - later), bin, what);
    setup_registers();
  endtask

  task automatic test_latency();
    int  steps;
    steps = 96;
    void'($value$plusargs("steps=%d", steps));
    wait_link_up("start");
    setup_registers();
    for (int step = 0; step < steps; step++)
      hist_reset_polled(step % (2 * PHASE_BINS), 0.2 + step * (HCLK_PERIOD_NS - 0.4) / steps,
                        $sformatf("hist step %0d", step));
    for (int step = 0; step < steps; step++)
      ahb_reset_timed(step % PHASE_BINS, 0.3 + step * 0.37, $sformatf("bus step %0d", step));
    for (int step = 0; step < steps; step++)
      both_reset_timed(step % PHASE_BINS, (step / PHASE_BINS) % 2, 0.2 + step * 0.61,
                       $sformatf("both step %0d", step));
  endtask

  // ===========================================================================
  // Test: swap
  // ===========================================================================

  // Swaps of frames that carry SATURATED, and DROPPED where a held swap was
  // dropped first. The swap time after the frame-end beats is learnt once.
  int sweep_edges;

  task automatic saturate();
    for (int lane = 0; lane < 4; lane++) begin
      lane_column[lane] = lane;
      lane_row[lane]    = 7;
      lane_left[lane]   = COUNT_MAX / 4 + 1;
    end
    while (lane_left[0] + lane_left[1] + lane_left[2] + lane_left[3] > 0)
      @(posedge hist_clk);
    wait_hist(20);
  endtask

  // A frame whose swap HOLD defers, then a frame during whose sweep HOLD is
  // cleared, so that the held swap is dropped and the next one carries DROPPED
  task automatic dropping_frame(input int target, output real predicted);
    logic [31:0] status;
    longint      marker_edges;
    reg_write(REG_CTRL, 32'h5);
    frame_end();
    wait_hist(sweep_edges + 100);
    reg_read(REG_STATUS, status);
    check(status[3], "swap not held");
    frame_end(target);
    marker_edges = hist_edges();
    predicted = hist_edge_ns() + HIST_PERIOD_NS * sweep_edges;
    wait_hist(300);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_read(REG_IRQ_STATUS, status);
    check(status[2:0] == 3'b000, "IRQ_STATUS not clear before the swap");
  endtask

  // The swap of the frame must come at the time learnt
  function automatic void check_swap_time(input real predicted, input string what);
    check(swap_ns > predicted - 0.1 && swap_ns < predicted + 0.1,
          $sformatf("%s: swap at %0.3f ns, learnt %0.3f ns", what, swap_ns, predicted));
  endfunction

  task automatic learn_sweep();
    longint marker_edges;
    int swaps_before;
    swaps_before = swaps;
    frame_end();
    marker_edges = hist_edges();
    while (swaps == swaps_before)
      @(posedge hist_clk);
    sweep_edges = int'(swap_hist_edges - marker_edges);
    note($sformatf("swap %0d hist_clk edges after the frame-end beats", sweep_edges));
    wait_hclk(10);
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // IRQ_STATUS after a swap with every bit enabled: all three bits or none,
  // and irq with them
  task automatic expect_bits(input logic [2:0] bits, input string what);
    logic [31:0] data;
    reg_read(REG_IRQ_STATUS, data);
    check(data[2:0] === bits, $sformatf("%s: IRQ_STATUS %b, expected %b", what, data[2:0], bits));
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // hist_rst_n asserted at a stepped time around the swap of a full frame
  task automatic hist_reset_at_swap(input int target, input real offset_ns, input string what);
    real    predicted;
    int     swaps_before;
    int     rises;
    logic [31:0] data;
    saturate();
    dropping_frame(target, predicted);
    swaps_before = swaps;
    rises  = irq_rises;
    wait_until(predicted + offset_ns);
    hist_reset_assert();
    wait_until(hist_fall_ns + RESET_MIN_NS + 0.01);
    hist_reset_release();
    wait_link_up(what);
    reg_read(REG_IRQ_STATUS, data);
    check(data[2:0] === 3'b000 || data[2:0] === 3'b111,
          $sformatf("%s: IRQ_STATUS %b, part of a swap", what, data[2:0]));
    check(data[2:0] === 3'b000 || swaps != swaps_before, {what, ": bits set without a swap"});
    check((irq_rises != rises) == (data[2:0] != 3'b000), {what, ": irq and IRQ_STATUS differ"});
    if (swaps != swaps_before)
      check_swap_time(predicted, what);
    if (swaps != swaps_before && data[2:0] != 3'b000) begin
      figure(SWAP_TO_STATUS, int'(irq_rise_edge - 1 - swap_hclk_edges), phase_bin(swap_ns + 0.01), what);
      check(irq_rise_edge - 1 <= seen_rise_edge || seen_rise_edge <= hist_fall_edges,
            $sformatf("%s: bits set at hclk edge %0d after hist_rst_n, HIST_RESET already 1 from %0d",
                      what, irq_rise_edge - 1 - hist_fall_edges, seen_rise_edge - hist_fall_edges));
    end
    note($sformatf("%s: swap %0d, bits %b", what, swaps != swaps_before, data[2:0]));
    reg_write(REG_IRQ_STATUS, 32'h7);
    wait_init_done(what);
    setup_registers();
  endtask

  // hresetn released a stepped time swaps_before the swap, or asserted while its
  // bits cross
  task automatic ahb_reset_at_swap(input int target, input real offset_ns, input bit released,
                                  input string what);
    real    predicted;
    int     swaps_before;
    int     rises;
    int     edge_index;
    logic [31:0] data;
    dropping_frame(target, predicted);
    swaps_before = swaps;
    rises  = irq_rises;
    if (released) begin
      wait_until(predicted - offset_ns - RESET_MIN_NS);
      ahb_reset_assert();
      while (hclk_edge_ns() + HCLK_PERIOD_NS < predicted - offset_ns)
        @(posedge hclk);
      ahb_reset_release();
      reg_write(REG_IRQ_ENABLE, 32'h7);
      irq_enable_shadow = 3'b111;
      while (swaps == swaps_before)
        @(posedge hist_clk);
      check_swap_time(predicted, what);
      wait_hclk(8);
      reg_read(REG_IRQ_STATUS, data);
      check(data[2:0] === 3'b000 || data[2:0] === 3'b111,
            $sformatf("%s: IRQ_STATUS %b, part of a swap", what, data[2:0]));
      edge_index = int'($ceil((swap_ns - ahb_rise_ns) / HIST_PERIOD_NS));
      figure(SWAP_WINDOW, data[2:0] != 3'b000 ? edge_index : edge_index + 1,
             phase_bin(swap_ns + 0.01), what, data[2:0] != 3'b000 ? UPPER : LOWER);
      if (data[2:0] != 3'b000)
        figure(SWAP_TO_STATUS, int'(irq_rise_edge - 1 - swap_hclk_edges), phase_bin(swap_ns + 0.01), what);
      note($sformatf("%s: swap at hist_clk edge %0d after hresetn rose, bits %b (predicted %0.2f, release %0.2f, swap %0.2f)", what,
                     edge_index, data[2:0], predicted, ahb_rise_ns, swap_ns));
    end else begin
      wait_until(predicted + offset_ns);
      ahb_reset_assert();
      wait_hclk(RESET_CYCLES - 1);
      ahb_reset_release();
      reg_write(REG_IRQ_ENABLE, 32'h7);
      irq_enable_shadow = 3'b111;
      wait_hclk(8);
      reg_read(REG_IRQ_STATUS, data);
      check(data[2:0] === 3'b000, $sformatf("%s: IRQ_STATUS %b after hresetn", what, data[2:0]));
    end
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic test_swap();
    int steps;
    steps = 16;
    void'($value$plusargs("steps=%d", steps));
    wait_link_up("start");
    wait_init_done("start");
    setup_registers();
    saturate();
    learn_sweep();
    for (int step = 0; step < 2 * steps; step++)
      ahb_reset_at_swap((5 * step) % PHASE_BINS, 5.0 + step * 1.71, 1'b1,
                        $sformatf("release step %0d", step));
    for (int step = 0; step < steps; step++)
      ahb_reset_at_swap((5 * step) % PHASE_BINS, -HIST_PERIOD_NS + step * 7.1, 1'b0,
                        $sformatf("assert step %0d", step));
    for (int step = 0; step < steps; step++)
      hist_reset_at_swap((5 * step) % PHASE_BINS, -HIST_PERIOD_NS + step * 7.9,
                         $sformatf("hist step %0d", step));
  endtask

  // ===========================================================================
  // Test: hist_rst_n just after hresetn
  // ===========================================================================

  // hresetn alone, with a write of WINDOW[31] in the first cycle after its
  // release, and hist_rst_n asserted 0 to 59 ns after that release, while
  // the crossing is opening to the host again. The write ends OKAY or ERROR
  // as check_response judges it, and the windows read back after each round.
  task automatic test_gap();
    for (int step = 0; step < 60; step++) begin
      int id;
      string what;
      what = $sformatf("hist_rst_n %0d ns after hresetn", step);
      ahb_reset_assert();
      ahb_release_after(0.0);
      id = issue(word(1'b1, REG_WINDOW + 12'(4 * TEST_WINDOW), $urandom()));
      wait_until(ahb_rise_ns + real'(step) + 0.01);
      hist_reset_assert();
      wait_until(hist_fall_ns + RESET_MIN_NS + 0.01);
      hist_reset_release();
      ahb_wait(id);
      check(txn_state[id] inside {OKAY, ERROR}, {what, ": write neither OKAY nor ERROR"});
      wait_link_up(what);
      wait_init_done(what);
      check_windows(what);
    end
  endtask

  // ===========================================================================
  // Test: access before the second reset
  // ===========================================================================

  // A hist write in the first cycle after hresetn alone, before hist_rst_n has
  // ever been asserted, which the reset rules do not allow. From some start
  // states the write waits until hist_rst_n, which comes 100 hclk cycles after
  // its address phase. The run notes which way it went and is not judged on it.
  task automatic test_outside();
    int id;
    bit held;
    ahb_reset_assert();
    bench_started = 1'b1;
    ahb_release_after(0.0);
    id = issue(word(1'b1, REG_WINDOW + 12'(4 * TEST_WINDOW), $urandom()));
    while (txn_state[id] inside {QUEUED, ADDRESS})
      @(posedge hclk);
    wait_hclk(100);
    held = txn_state[id] == DATA;

    hist_reset_assert();
    wait_until(hist_fall_ns + RESET_MIN_NS + 0.01);
    hist_reset_release();
    $asserton(0, dut);
    ahb_wait(id);
    note($sformatf("write %s after %0d wait states, %s", txn_state[id].name(), txn_waits[id],
                   held ? "held until hist_rst_n" : "answered before hist_rst_n"));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    longint limit_ns;
    hist_rst_n    = 1'b1;
    hresetn       = 1'b1;
    hit_valid     = 4'h0;
    hit_col       = '0;
    hit_row       = '0;
    hit_wave_end  = 4'h0;
    hit_frame_end = 4'h0;
    hsel          = 1'b1;
    haddr         = 12'h0;
    htrans        = 2'b00;
    hwrite        = 1'b0;
    hsize         = 3'b010;
    hwdata        = 32'h0;
    window_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    $display("NOTE running %s", test_name);

    // A run that waits for an event that never comes ends at about four
    // times its own length
    case (test_name)
      "traffic", "busfirst", "histfirst": limit_ns = 1_000_000;
      "latency", "outside":               limit_ns = 1_000_000;
      "gap":                              limit_ns = 2_000_000;
      "crossing":                         limit_ns = 4_000_000;
      default:                            limit_ns = 16_000_000;
    endcase
    fork
      begin
        #(limit_ns);
        fail("still running at the time limit");
        $display("BENCH FAIL time limit");
        $finish;
      end
    join_none

    // Both resets at the start, or one at a time, from the start state, which
    // is random where the simulator is given one. A random reset net that
    // starts low gives no edge, so its flops are cleared only at their first
    // clock edge, and the design's own assertions are held off until both
    // clocks have had three. The outside test gives its own resets.
    $assertoff(0, dut);
    #(0.1);
    if (test_name inside {"busfirst", "histfirst"}) begin
      resets_in_turn(test_name == "histfirst");
    end else if (test_name != "outside") begin
      fork
        begin
          #(30.0);
          $asserton(0, dut);
        end
      join_none
      both_resets($urandom_range(3), 0.0);
    end
    bench_started = 1'b1;
    case (test_name)
      "traffic", "busfirst", "histfirst": test_traffic();
      "crossing":                         test_crossing();
      "latency":                          test_latency();
      "swap":                             test_swap();
      "gap":                              test_gap();
      "outside":                          test_outside();
      default:                            fail({"unknown test ", test_name});
    endcase
    ahb_idle();
    report_figures();
    $display("NOTE %0d checks, %0d errors", check_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
