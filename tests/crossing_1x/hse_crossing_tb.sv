// -----------------------------------------------------------------------------
// hse_crossing_tb.sv
// Register crossing under a reset of one domain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module hse_crossing_tb;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam real HIST_PERIOD_NS = 8.70;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real DRIVE_NS       = 1.0;
  localparam real RELEASE_NS     = 0.5;
  localparam int  RESET_CYCLES   = 16;

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h010;
  localparam logic [11:0] ADDR_WINDOW      = 12'h080;

  // FIRST, LAST and ENABLE; bits 30 to 26 and 15 to 10 read 0
  localparam logic [31:0] WINDOW_MASK = 32'h83FF_03FF;

  logic hist_clk;
  logic hclk;

  initial begin
    hist_clk = 1'b0;
    forever #(HIST_PERIOD_NS / 2.0) hist_clk = ~hist_clk;
  end

  initial begin
    hclk = 1'b0;
    #3.1;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Block
  // ---------------------------------------------------------------------------

  logic        hist_rst_n;
  logic        hresetn;
  logic [3:0]  hit_valid;
  logic [3:0]  hit_frame_end;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  wire  [3:0]  hit_ready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire  [7:0]  scan_out;

  // The block is the only subordinate, so hready is its own hreadyout
  hse dut (
    .hist_clk      (hist_clk),
    .hist_rst_n    (hist_rst_n),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_col       (40'b0),
    .hit_row       (32'b0),
    .hit_wave_end  (4'b0),
    .hit_frame_end (hit_frame_end),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'b010),
    .hready        (hreadyout),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Faults
  // ---------------------------------------------------------------------------

  int faults;
  int shown;

  function automatic void fault(input string text);
    faults++;
    if (shown < 12) begin
      $display("FAIL %0t: %s", $realtime, text);
      shown++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Bus values at each hclk edge
  // ---------------------------------------------------------------------------

  logic        edge_hresetn;
  logic        edge_hreadyout;
  logic        edge_hresp;
  logic [31:0] edge_hrdata;
  realtime     hclk_rise;
  int          hclk_count;

  // HIST_RESET as the Interface Specification, sections 9.1 and 9.2, gives
  // it: 1 from the assertion of hist_rst_n, and 0 from just after the second
  // hclk edge after its release, which comes after edge hist_release_edge.
  // It is kept just before and just after each edge.
  int          hist_release_edge;
  int          ahb_release_edge;
  bit          hist_reset_before;
  bit          hist_reset_after;

  always @(posedge hclk) begin
    hclk_rise          = $realtime;
    hclk_count++;
    edge_hresetn      <= hresetn;
    edge_hreadyout    <= hreadyout;
    edge_hresp        <= hresp;
    edge_hrdata       <= hrdata;
    hist_reset_before  = hist_reset_after || hist_rst_n !== 1'b1;
    hist_reset_after   = hist_rst_n !== 1'b1 || hclk_count - hist_release_edge <= 1;
  end

  // The crossing leaves reset just after the second hclk edge after the later
  // release, and link_ready rises at the third
  bit ready_watch;
  bit ready_before;
  int ready_rises;
  int ready_wrong;

  always @(posedge hclk) begin
    #0.1;
    if (ready_watch && dut.u_cdc.link_ready === 1'b1 && !ready_before) begin
      ready_rises++;
      if (hclk_count - (hist_release_edge > ahb_release_edge ? hist_release_edge : ahb_release_edge) != 3) begin
        ready_wrong++;
        fault($sformatf("link_ready rose at edge E%0d after the later release, not E3",
                        hclk_count - (hist_release_edge > ahb_release_edge ? hist_release_edge : ahb_release_edge)));
      end
    end
    ready_before = dut.u_cdc.link_ready === 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Requests at the register block
  // ---------------------------------------------------------------------------

  // Every transfer that the bench starts allows one request, which must carry
  // its own fields. A read's data field is free.
  logic        expect_write;
  logic [11:2] expect_addr;
  logic [31:0] expect_wdata;
  int          requests_allowed;
  int          stray_requests;

  always @(posedge hist_clk) begin
    if (dut.hist_rst_sync_n === 1'b1 && dut.u_regs.req === 1'b1) begin
      if (requests_allowed == 0) begin
        stray_requests++;
        fault($sformatf("request that no transfer made reached the register block: write %b addr 0x%03h data %08h",
                        dut.u_regs.write, {dut.u_regs.addr, 2'b00}, dut.u_regs.wdata));
      end else if (dut.u_regs.write !== expect_write || dut.u_regs.addr !== expect_addr
                   || (expect_write && dut.u_regs.wdata !== expect_wdata)) begin
        stray_requests++;
        fault($sformatf("request with other fields: write %b addr 0x%03h data %08h, transfer write %b addr 0x%03h data %08h",
                        dut.u_regs.write, {dut.u_regs.addr, 2'b00}, dut.u_regs.wdata, expect_write,
                        {expect_addr, 2'b00}, expect_wdata));
      end
      if (requests_allowed > 0) begin
        requests_allowed--;
      end
    end
  end

  // The crossing's own rule, kept here so that the verdict counts it
  int busy_requests;

  always @(posedge hist_clk) begin
    if (dut.u_cdc.hist_side_rst_n === 1'b1 && dut.u_cdc.reg_req === 1'b1 && dut.u_cdc.busy === 1'b1) begin
      busy_requests++;
      fault("no_request_while_busy: the hist half took a request while busy");
    end
  end

  function automatic void expect_request(input bit write, input logic [11:0] addr, input logic [31:0] data);
    expect_write     = write;
    expect_addr      = addr[11:2];
    expect_wdata     = data;
    requests_allowed = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------

  typedef enum {
    NO_RESPONSE,
    OKAY,
    ERROR
  } response_t;

  // One transfer from its address phase; waits up to 200 cycles
  task automatic ahb_word(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output response_t response, output logic [31:0] rdata, output int waits);
    expect_request(write, addr, data);
    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b1;
    haddr  = addr;
    hwrite = write;
    htrans = 2'b10;
    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : $urandom;
    response = NO_RESPONSE;
    rdata    = '0;
    waits    = 0;
    while (waits < 200) begin
      @(posedge hclk);
      #0.2;
      if (!edge_hresetn) begin
        break;
      end
      if (edge_hreadyout) begin
        response = edge_hresp ? ERROR : OKAY;
        rdata    = edge_hrdata;
        break;
      end
      waits++;
    end
    hwdata = $urandom;
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data, input string what);
    response_t response;
    int        waits;
    ahb_word(1'b0, addr, 32'h0, response, data, waits);
    if (response != OKAY) begin
      fault($sformatf("%s: read of 0x%03h ended %s after %0d wait states", what, addr, response.name(), waits));
    end
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data, input string what);
    response_t   response;
    logic [31:0] rdata;
    int          waits;
    ahb_word(1'b1, addr, data, response, rdata, waits);
    if (response != OKAY) begin
      fault($sformatf("%s: write of 0x%03h ended %s after %0d wait states", what, addr, response.name(), waits));
    end
  endtask

  task automatic wait_link_up(input string what);
    logic [31:0] data;
    for (int tries = 0; tries < 40; tries++) begin
      read_word(ADDR_LINK_STATUS, data, what);
      if (data[0] == 1'b0) begin
        return;
      end
    end
    fault({what, ": LINK_STATUS.HIST_RESET stays 1"});
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic reset_both();
    hist_rst_n = 1'b0;
    hresetn    = 1'b0;
    repeat (RESET_CYCLES + 1) @(posedge hclk);
    #(RELEASE_NS);
    hresetn = 1'b1;
    #2.3;
    hist_rst_n = 1'b1;
  endtask

  task automatic wait_init_done(input string what);
    for (int cycles = 0; cycles < 2000; cycles++) begin
      @(posedge hist_clk);
      if (hit_ready === 4'hF) begin
        return;
      end
    end
    fault({what, ": hit_ready never rose after the hist reset"});
  endtask

  // ---------------------------------------------------------------------------
  // Test: hresetn in a WINDOW transfer
  // ---------------------------------------------------------------------------

  logic [31:0] window_value [32];

  // The transfer's address phase is sampled at edge Ea. hresetn is asserted
  // at Ea + offset, together with a master that clears HWDATA at its reset, held
  // 17 hclk cycles and released just after an edge.
  task automatic cut_case(input bit write, input int index, input bit parity, input real offset);
    response_t   response;
    logic [31:0] rdata;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old;
    logic [11:0] addr;
    int          waits;
    realtime     address_edge;
    string       what;

    what  = $sformatf("%s of WINDOW[%0d], hresetn %.1f ns into the data phase", write ? "write" : "read",
                      index, offset);
    addr  = ADDR_WINDOW + 12'(4 * index);
    old   = window_value[index];
    value = ($urandom | 32'h8001_0001) & WINDOW_MASK;
    if (value == old) begin
      value = value ^ 32'h0000_0002;
    end

    // The pair's parity before the transfer
    if (dut.u_cdc.req_toggle !== parity) begin
      read_word(ADDR_CTRL, data, {what, ", parity read"});
    end

    expect_request(write, addr, value);
    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b1;
    haddr  = addr;
    hwrite = write;
    htrans = 2'b10;
    @(posedge hclk);
    address_edge = $realtime;

    // A master in reset drives no data phase
    response = NO_RESPONSE;
    rdata    = '0;
    fork
      begin
        #(DRIVE_NS);
        hsel   = 1'b0;
        htrans = 2'b00;
        if (hresetn) begin
          hwdata = write ? value : $urandom;
        end
      end
      begin
        waits = 0;
        while (response == NO_RESPONSE) begin
          @(posedge hclk);
          #0.2;
          if (!edge_hresetn) begin
            break;
          end
          if (edge_hreadyout) begin
            response = edge_hresp ? ERROR : OKAY;
            rdata    = edge_hrdata;
          end else begin
            waits++;
          end
        end
      end
      begin
        #(offset);
        hresetn = 1'b0;
        hwdata  = 32'h0;
      end
    join

    repeat (17) @(posedge hclk);
    #(RELEASE_NS);
    ahb_release_edge = hclk_count;
    hresetn          = 1'b1;

    if (response == ERROR) begin
      fault({what, ": ERROR before the cut"});
    end
    if (!write && response == OKAY && (rdata & WINDOW_MASK) !== old) begin
      fault($sformatf("%s: read gave %08h where the register held %08h", what, rdata, old));
    end

    // The register holds the old value or the whole new one, and the new one
    // if the write was answered OKAY
    read_word(addr, data, what);
    data = data & WINDOW_MASK;
    if (write && response == OKAY && data !== value) begin
      fault($sformatf("%s: answered OKAY, register reads %08h for %08h", what, data, value));
    end else if (write && data !== old && data !== value) begin
      fault($sformatf("%s: register reads %08h, neither the old %08h nor the new %08h", what, data, old, value));
    end else if (!write && data !== old) begin
      fault($sformatf("%s: register reads %08h after a cut read, held %08h", what, data, old));
    end
    window_value[index] = data;
  endtask

  task automatic test_hresetn_cut();
    int  cases;
    real step;
    step = 0.1;
    if ($test$plusargs("coarse")) begin
      step = 1.3;
    end
    for (int k = 0; k < 32; k++) begin
      window_value[k] = '0;
    end
    wait_link_up("bring-up");
    ready_watch = 1'b1;

    // Every moment of the first eight cycles of a write, then of a read, with the
    // pair's parity alternating from one moment to the next
    for (int write = 1; write >= 0; write--) begin
      cases = 0;
      for (real offset = 0.0; offset < 8.0 * HCLK_PERIOD_NS; offset += step) begin
        cut_case(write[0], cases % 32, 1'(cases % 2), offset);
        cases++;
      end
      $display("note: %0d %s cases, offsets 0 to %.1f ns in %.1f ns steps", cases, write ? "write" : "read",
               8.0 * HCLK_PERIOD_NS - step, step);
    end
    ready_watch = 1'b0;
    $display("note: %0d requests the transfers did not make, %0d taken while busy", stray_requests, busy_requests);
    $display("note: link_ready rose %0d times, %0d of them at another edge than E3", ready_rises, ready_wrong);
  endtask

  // ---------------------------------------------------------------------------
  // Test: hrdata of LINK_STATUS reads under hist_rst_n
  // ---------------------------------------------------------------------------

  // Back-to-back zero-wait reads of LINK_STATUS fill every hclk cycle, so every
  // cycle is the last of an OKAY read. hrdata may change only with an hclk edge.
  bit link_watch;
  int link_moves;
  int link_moves_in_read;

  always @(hrdata) begin
    if (link_watch && $realtime != hclk_rise) begin
      link_moves++;
      if (hreadyout === 1'b1 && hresp === 1'b0) begin
        link_moves_in_read++;
        fault($sformatf("hrdata changed to %08h %.2f ns after an hclk edge, inside an OKAY read", hrdata,
                        $realtime - hclk_rise));
      end
    end
  end

  task automatic test_link_status();
    int      resets;
    int      seen;
    realtime asserted;
    resets = 30;
    wait_link_up("bring-up");

    @(posedge hclk);
    #(DRIVE_NS);
    hsel   = 1'b1;
    haddr  = ADDR_LINK_STATUS;
    hwrite = 1'b0;
    htrans = 2'b10;
    @(posedge hclk);
    link_watch = 1'b1;

    for (int round = 0; round < resets; round++) begin
      repeat (5 + $urandom_range(20)) @(posedge hclk);
      #(0.01 * $urandom_range(1999));
      asserted   = $realtime;
      hist_rst_n = 1'b0;
      seen       = 0;
      repeat (RESET_CYCLES + 1) begin
        @(posedge hclk);
        #0.2;
        if (edge_hrdata[0] === 1'b1) begin
          seen++;
        end
      end
      #(0.01 * $urandom_range(1999));
      hist_rst_n = 1'b1;
      if (seen == 0) begin
        fault($sformatf("reset at %.2f ns: LINK_STATUS never read 1", asserted));
      end
      repeat (10) @(posedge hclk);
      if (edge_hrdata[0] !== 1'b0) begin
        fault($sformatf("reset at %.2f ns: LINK_STATUS still 1 ten cycles after the release", asserted));
      end
    end

    link_watch = 1'b0;
    #(DRIVE_NS);
    hsel   = 1'b0;
    htrans = 2'b00;
    $display("note: %0d resets, hrdata moved off an edge %0d times, %0d of them inside an OKAY read", resets,
             link_moves, link_moves_in_read);
  endtask

  // ---------------------------------------------------------------------------
  // Test: SWEEP_DONE under hist_rst_n, with delays
  // ---------------------------------------------------------------------------

  // The RTL clears both flops of the sweep-done pair at once. In a layout their
  // clears arrive apart, by the reset tree's skew and the flops' own delays, and
  // HIST_RESET reaches the bus side a little after the port. The bench holds
  // done_seen at its old value for DONE_SKEW_NS after the clear of u_done_sync
  // starts, and holds hist_reset_seen at 0 for GATE_LAG_NS after the assertion.
  localparam real DONE_SKEW_NS = 0.3;
  localparam real GATE_LAG_NS  = 0.5;

  bit   skew_on;
  logic held_seen;

  always @(negedge dut.u_cdc.u_done_sync.rst_n) begin
    if (skew_on) begin
      held_seen = dut.u_cdc.done_seen;
      force dut.u_cdc.done_seen = held_seen;
      #(DONE_SKEW_NS);
      force dut.u_cdc.done_seen = 1'b0;
      release dut.u_cdc.done_seen;
    end
  end

  always @(negedge hist_rst_n) begin
    if (skew_on) begin
      force dut.u_cdc.hist_reset_seen = 1'b0;
      #(GATE_LAG_NS);
      release dut.u_cdc.hist_reset_seen;
    end
  end

  int irq_rises;

  always @(posedge irq) begin
    if (skew_on) begin
      irq_rises++;
    end
  end

  // One frame-end beat on every lane
  task automatic frame_end();
    logic [3:0] taken;
    @(posedge hist_clk);
    #(DRIVE_NS);
    hit_valid     = 4'hF;
    hit_frame_end = 4'hF;
    while (hit_valid != 4'h0) begin
      @(posedge hist_clk);
      taken = hit_valid & hit_ready;
      #(DRIVE_NS);
      hit_valid = hit_valid & ~taken;
    end
    hit_frame_end = 4'h0;
  endtask

  task automatic test_done_skew();
    logic [31:0] data;
    int          points;
    int          set_without_swap;
    real         lead;
    string       what;
    wait_link_up("bring-up");
    wait_init_done("bring-up");
    write_word(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    points           = 0;
    set_without_swap = 0;

    // hist_rst_n is asserted lead ns before an hclk edge
    for (int step = -8; step <= 12; step++) begin
      lead = 0.05 * step;
      what = $sformatf("hist_rst_n %.2f ns before an hclk edge", lead);

      // One swap, so that the pair holds 1, and its bit cleared
      frame_end();
      for (int cycles = 0; cycles < 3000 && irq !== 1'b1; cycles++) begin
        @(posedge hclk);
      end
      if (irq !== 1'b1) begin
        fault({what, ": no swap before the reset"});
      end
      write_word(ADDR_IRQ_STATUS, 32'h1, what);
      repeat (4) @(posedge hclk);
      read_word(ADDR_IRQ_STATUS, data, what);
      if (data[0] !== 1'b0) begin
        fault({what, ": SWEEP_DONE not cleared before the reset"});
      end

      skew_on   = 1'b1;
      irq_rises = 0;
      @(posedge hclk);
      #(HCLK_PERIOD_NS - lead);
      hist_rst_n = 1'b0;
      repeat (RESET_CYCLES + 1) @(posedge hclk);
      #2.3;
      hist_rst_n = 1'b1;
      wait_link_up(what);
      skew_on = 1'b0;

      read_word(ADDR_IRQ_STATUS, data, what);
      if (data[0] !== 1'b0 || irq_rises != 0) begin
        set_without_swap++;
        fault($sformatf("%s: SWEEP_DONE set without a swap (IRQ_STATUS %08h, irq rose %0d times)", what, data,
                        irq_rises));
        write_word(ADDR_IRQ_STATUS, 32'h1, what);
      end
      wait_init_done(what);
      points++;
    end
    $display("note: %0d moments from 0.40 ns after to 0.60 ns before an hclk edge, clear skew %.2f ns, HIST_RESET lag %.2f ns",
             points, DONE_SKEW_NS, GATE_LAG_NS);
    $display("note: SWEEP_DONE set without a swap at %0d of them", set_without_swap);
  endtask

  // ---------------------------------------------------------------------------
  // Test: LINK_STATUS polled through the release of hist_rst_n
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_FRACTION = 12'h040;

  typedef struct {
    bit          write;
    bit          link;
    logic [11:0] addr;
    logic [31:0] data;
  } transfer_t;

  // Pairs of back-to-back transfers: a LINK_STATUS read, then a hist access
  // whose address phase is sampled at the edge that ends the read. A read of
  // 1 must be followed by ERROR, and a read of 0 by OKAY unless hist_rst_n
  // was asserted in between. A read must return HIST_RESET as it stands just
  // after the edge that samples it, and a hist access must end with ERROR
  // where HIST_RESET stood 1 just before that edge, and else with OKAY unless
  // hist_rst_n asserts before its end. The pairs go on until the hist access
  // is served after the last release.
  int  hist_assertions;
  int  model_misses;
  int  releases_left;
  int  pair_kind;
  int  pairs;
  int  ones_then_okay;
  int  zeros_then_error;
  int  ones_read;

  always @(negedge hist_rst_n) begin
    hist_assertions++;
  end

  function automatic transfer_t pair_transfer(input bit link, input int kind);
    transfer_t transfer;
    transfer.link  = link;
    transfer.write = 1'b0;
    transfer.data  = '0;
    if (link) begin
      transfer.addr = ADDR_LINK_STATUS;
    end else if (kind == 0) begin
      transfer.addr = ADDR_FRACTION + 12'(4 * $urandom_range(3));
    end else if (kind == 1) begin
      transfer.addr  = ADDR_FRACTION + 12'(4 * $urandom_range(3));
      transfer.write = 1'b1;
      transfer.data  = $urandom;
    end else begin
      transfer.addr = ADDR_STATUS;
    end
    return transfer;
  endfunction

  task automatic drive_address(input bit valid, input transfer_t transfer);
    hsel   = valid;
    htrans = valid ? 2'b10 : 2'b00;
    haddr  = transfer.addr;
    hwrite = transfer.write;
  endtask

  task automatic poll_pairs(input string what);
    transfer_t address_transfer;
    transfer_t data_transfer;
    bit        address_valid;
    bit        data_valid;
    bit        link_value;
    bit        link_done;
    bit        served;
    bit        data_expect;
    int        data_edge;
    int        data_assertions;
    int        link_assertions;
    int        cycles;

    @(posedge hclk);
    #(DRIVE_NS);
    address_transfer = pair_transfer(1'b1, pair_kind);
    address_valid    = 1'b1;
    data_valid       = 1'b0;
    link_done        = 1'b0;
    served           = 1'b0;
    drive_address(1'b1, address_transfer);

    for (cycles = 0; cycles < 4000 && (address_valid || data_valid); cycles++) begin
      @(posedge hclk);
      #0.2;
      if (!edge_hreadyout) begin
        continue;
      end

      // The data phase in progress ends at this edge
      if (data_valid) begin
        if (data_transfer.link) begin
          if (edge_hresp) begin
            fault($sformatf("%s: LINK_STATUS read ended ERROR", what));
          end
          link_value = edge_hrdata[0];
          link_done  = 1'b1;
          ones_read += link_value;
          if (link_value !== data_expect) begin
            model_misses++;
            fault($sformatf("%s: LINK_STATUS sampled at edge E%0d after the release read %0d, HIST_RESET stood %0d",
                            what, data_edge - hist_release_edge, link_value, data_expect));
          end
        end else begin
          pairs++;
          if (data_expect && !edge_hresp) begin
            model_misses++;
            fault($sformatf("%s: hist access of 0x%03h sampled at edge E%0d after the release ended OKAY, HIST_RESET stood 1",
                            what, data_transfer.addr, data_edge - hist_release_edge));
          end
          if (!data_expect && edge_hresp && hist_assertions == data_assertions) begin
            model_misses++;
            fault($sformatf("%s: hist access of 0x%03h sampled at edge E%0d after the release ended ERROR, HIST_RESET stood 0",
                            what, data_transfer.addr, data_edge - hist_release_edge));
          end
          if (link_done && link_value && !edge_hresp) begin
            ones_then_okay++;
            fault($sformatf("%s: LINK_STATUS read 1, and the hist access of 0x%03h after it ended OKAY",
                            what, data_transfer.addr));
          end
          if (link_done && !link_value && edge_hresp && hist_assertions == link_assertions) begin
            zeros_then_error++;
            fault($sformatf("%s: LINK_STATUS read 0, and the hist access of 0x%03h after it ended ERROR",
                            what, data_transfer.addr));
          end
          if (!edge_hresp && releases_left == 0) begin
            served = 1'b1;
          end
          link_done = 1'b0;
        end
      end

      // The address phase in progress was sampled at this edge
      data_transfer   = address_transfer;
      data_valid      = address_valid;
      data_expect     = data_transfer.link ? hist_reset_after : hist_reset_before;
      data_edge       = hclk_count;
      data_assertions = hist_assertions;
      if (data_valid && data_transfer.link) begin
        link_assertions = hist_assertions;
      end else if (data_valid) begin
        expect_request(data_transfer.write, data_transfer.addr, data_transfer.data);
      end
      address_valid = !served;
      if (address_valid) begin
        address_transfer = pair_transfer(!data_transfer.link, pair_kind);
      end
      #(DRIVE_NS - 0.2);
      drive_address(address_valid, address_transfer);
      hwdata = (data_valid && data_transfer.write) ? data_transfer.data : $urandom;
    end
    if (address_valid || data_valid) begin
      fault($sformatf("%s: hist access not served within %0d cycles", what, cycles));
    end
  endtask

  // hist_rst_n is held 17 hclk cycles and released at a random moment
  // between two edges, with the first pair sampled one to three edges before
  // the release. Every fourth round asserts hist_rst_n again in the cycle
  // after HIST_RESET falls. Every third round resets both domains, and the
  // pairs start up to three cycles after hresetn rises.
  task automatic reset_round(input int round);
    bit    again;
    bit    both;
    real   phase;
    string what;

    again     = (round % 4) == 3;
    both      = (round % 3) == 2;
    pair_kind = (round / 4) % 3;
    phase     = 0.01 * $urandom_range(1, 1999);
    what      = $sformatf("round %0d (%s, %s%s, release %.2f ns after an edge)", round,
                          pair_kind == 0 ? "FRACTION read" : pair_kind == 1 ? "FRACTION write" : "STATUS read",
                          both ? "both resets" : "hist_rst_n", again ? ", asserted again" : "", phase);
    releases_left = again ? 2 : 1;

    @(posedge hclk);
    #(DRIVE_NS + 1.0);
    hist_rst_n = 1'b0;
    if (both) begin
      hresetn = 1'b0;
    end
    fork
      begin
        if (both) begin
          repeat (RESET_CYCLES + 1) @(posedge hclk);
          #(RELEASE_NS);
          hresetn = 1'b1;
          repeat ($urandom_range(0, 2)) @(posedge hclk);
        end else begin
          repeat (RESET_CYCLES + 1 - 3 - $urandom_range(0, 2)) @(posedge hclk);
        end
        poll_pairs(what);
      end
      begin
        repeat (RESET_CYCLES + 1 + (both ? 3 : 0)) @(posedge hclk);
        #(phase);
        releases_left     = again ? 1 : 0;
        hist_release_edge = hclk_count;
        hist_rst_n        = 1'b1;
        if (again) begin
          repeat (2) @(posedge hclk);
          #(0.01 * $urandom_range(1, 1999));
          hist_rst_n = 1'b0;
          repeat (RESET_CYCLES + 1) @(posedge hclk);
          #(0.01 * $urandom_range(1, 1999));
          releases_left     = 0;
          hist_release_edge = hclk_count;
          hist_rst_n        = 1'b1;
        end
      end
    join
  endtask

  task automatic test_link_fall();
    int rounds;
    rounds = 48;
    void'($value$plusargs("rounds=%d", rounds));
    wait_link_up("bring-up");
    link_watch  = 1'b1;
    ready_watch = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      reset_round(round);
    end
    link_watch  = 1'b0;
    ready_watch = 1'b0;
    $display("note: %0d rounds, %0d pairs, %0d LINK_STATUS reads of 1", rounds, pairs, ones_read);
    $display("note: %0d responses other than HIST_RESET gave, link_ready rose %0d times, %0d of them at another edge than E3",
             model_misses, ready_rises, ready_wrong);
    $display("note: read 1 then OKAY %0d times, read 0 then ERROR %0d times, hrdata moved off an edge inside an OKAY read %0d times",
             ones_then_okay, zeros_then_error, link_moves_in_read);
  endtask

  // ---------------------------------------------------------------------------
  // Test: hist read acknowledged as hist_rst_n asserts, with delays
  // ---------------------------------------------------------------------------

  // The RTL asserts HIST_RESET and clears the hist_clk half of the crossing at
  // once. In a layout either can come first. The bench holds hist_reset_seen
  // at 0, or the clear of the hist_clk half at 1, for GATE_LAG_NS after the
  // assertion, and asserts hist_rst_n lead ns before the hclk edge at which
  // u_ahb takes the read's acknowledge.
  int read_order;

  always @(negedge hist_rst_n) begin
    if (read_order == 1) begin
      force dut.u_cdc.hist_reset_seen = 1'b0;
      #(GATE_LAG_NS);
      release dut.u_cdc.hist_reset_seen;
    end else if (read_order == 2) begin
      force dut.u_cdc.hist_side_rst_n = 1'b1;
      #(GATE_LAG_NS);
      release dut.u_cdc.hist_side_rst_n;
    end
  end

  task automatic test_read_skew();
    response_t   response;
    logic [31:0] rdata;
    logic [15:0] value;
    logic [11:0] addr;
    int          waits;
    int          points;
    int          okay;
    int          error;
    int          wrong;
    real         lead;
    string       what;
    wait_link_up("bring-up");
    points = 0;
    okay   = 0;
    error  = 0;
    wrong  = 0;

    for (int order = 1; order <= 2; order++) begin
      for (int step = -8; step <= 12; step++) begin
        lead  = 0.05 * step;
        what  = $sformatf("%s late by %.2f ns, hist_rst_n %.2f ns before the edge of the acknowledge",
                          order == 1 ? "HIST_RESET" : "the clear of the hist half", GATE_LAG_NS, lead);
        addr  = ADDR_FRACTION + 12'(4 * (step & 3));
        value = 16'($urandom_range(1, 16'hFFFF));
        write_word(addr, {16'h0, value}, what);

        read_order = order;
        fork
          ahb_word(1'b0, addr, 32'h0, response, rdata, waits);
          begin
            do begin
              @(negedge hclk);
            end while (!(dut.u_cdc.host_done === 1'b1 && dut.u_ahb.state === 3'b010));
            #(HCLK_PERIOD_NS / 2.0 - lead);
            hist_rst_n = 1'b0;
          end
        join
        points++;
        if (response == ERROR) begin
          error++;
        end else if (response == OKAY && rdata[15:0] === value) begin
          okay++;
        end else begin
          wrong++;
          fault($sformatf("%s: read of 0x%03h ended %s with %08h, the register held %04h", what, addr,
                          response.name(), rdata, value));
        end

        repeat (RESET_CYCLES + 1) @(posedge hclk);
        #(RELEASE_NS);
        hist_rst_n = 1'b1;
        read_order = 0;
        wait_link_up(what);
      end
    end
    $display("note: %0d points in two orders, %.2f ns apart, from 0.40 ns after to 0.60 ns before the edge",
             points, GATE_LAG_NS);
    $display("note: %0d OKAY with the register's data, %0d ERROR, %0d other", okay, error, wrong);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string test;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    hist_rst_n       = 1'b0;
    hresetn          = 1'b0;
    hit_valid        = 4'h0;
    hit_frame_end    = 4'h0;
    hsel             = 1'b0;
    haddr            = '0;
    htrans           = 2'b00;
    hwrite           = 1'b0;
    hwdata           = '0;
    faults           = 0;
    shown            = 0;
    requests_allowed = 0;
    stray_requests   = 0;
    busy_requests    = 0;
    link_watch       = 1'b0;
    link_moves       = 0;
    link_moves_in_read = 0;
    skew_on          = 1'b0;
    read_order       = 0;
    hist_assertions  = 0;
    releases_left    = 0;
    pair_kind        = 0;
    pairs            = 0;
    ones_then_okay   = 0;
    zeros_then_error = 0;
    ones_read        = 0;
    model_misses     = 0;
    hclk_count       = 0;
    hist_release_edge = -100;
    ahb_release_edge = -100;
    hist_reset_before = 1'b1;
    hist_reset_after = 1'b1;
    ready_watch      = 1'b0;
    ready_before     = 1'b0;
    ready_rises      = 0;
    ready_wrong      = 0;
    expect_write     = 1'b0;
    expect_addr      = '0;
    expect_wdata     = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end

    reset_both();
    case (test)
      "hresetn_cut": test_hresetn_cut();
      "link_status": test_link_status();
      "done_skew":   test_done_skew();
      "link_fall":   test_link_fall();
      "read_skew":   test_read_skew();
      default: begin
        $display("CANNOT RUN: unknown test '%s'", test);
        $finish;
      end
    endcase

    if (faults == 0) begin
      $display("RESULT crossing %s: passed", test);
    end else begin
      $display("RESULT crossing %s: FAIL, %0d faults", test, faults);
      $error("crossing %s failed", test);
    end
    $finish;
  end

endmodule
