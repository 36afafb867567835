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

  always @(posedge hclk) begin
    hclk_rise      = $realtime;
    edge_hresetn   <= hresetn;
    edge_hreadyout <= hreadyout;
    edge_hresp     <= hresp;
    edge_hrdata    <= hrdata;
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
    hresetn = 1'b1;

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
    $display("note: %0d requests the transfers did not make, %0d taken while busy", stray_requests, busy_requests);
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
