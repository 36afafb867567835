// -----------------------------------------------------------------------------
// hse_idle_tb.sv
// Enabled block without traffic, dumped for power
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module hse_idle_tb;

  // ---- Clocks ----------------------------------------------------------------

  localparam real HIST_PERIOD_NS = 8.70;
  localparam real HCLK_PERIOD_NS = 20.0;

  // Minimum reset length, 16 hclk cycles
  localparam int RESET_CYCLES = 16;

  // The init pass takes 512 cycles
  localparam int INIT_WAIT_CYCLES = 2000;

  // Cycles between the enable and the window, so that the register
  // crossing has settled before the dump starts
  localparam int SETTLE_CYCLES = 64;

  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] REG_FRAME_COUNT  = 12'h014;
  localparam logic [11:0] REG_HIT_COUNT    = 12'h01C;
  localparam logic [11:0] REG_SWEEP_CYCLES = 12'h028;

  localparam int STATUS_INIT_BUSY  = 0;
  localparam int STATUS_SWEEP_BUSY = 1;

  logic hist_clk;
  logic hclk;

  initial begin
    hist_clk = 1'b0;
    forever #(HIST_PERIOD_NS / 2.0) hist_clk = ~hist_clk;
  end

  // The clocks are asynchronous, so hclk starts at an odd offset
  initial begin
    hclk = 1'b0;
    #3.1;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ---- Block -----------------------------------------------------------------

  logic        hist_rst_n;
  logic        hresetn;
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

  // No hits and no markers, so that no frame ends and no sweep runs
  logic [3:0] hit_valid;
  assign hit_valid = 4'b0;

  // A single subordinate on the bus sees its own hreadyout as hready
  hse dut (
    .hist_clk      (hist_clk),
    .hist_rst_n    (hist_rst_n),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_col       (40'b0),
    .hit_row       (32'b0),
    .hit_wave_end  (4'b0),
    .hit_frame_end (4'b0),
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

  // ---- Checks ----------------------------------------------------------------

  int faults;

  task automatic fault (string message);
    if (faults < 10) begin
      $display("FAIL %0t: %s", $time, message);
    end
    faults++;
  endtask

  // ---- Bus -------------------------------------------------------------------

  // One transfer: address phase, then wait states until hreadyout is 1
  task automatic ahb_transfer (logic write, logic [11:0] address, logic [31:0] data,
                               output logic [31:0] rdata);
    int waits;
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    waits  = 0;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waits < 200) begin
      waits++;
      @(negedge hclk);
    end
    rdata = hrdata;
    if (hreadyout !== 1'b1) begin
      fault($sformatf("transfer to 0x%03h still waits after %0d cycles", address, waits));
    end else if (hresp !== 1'b0) begin
      fault($sformatf("transfer to 0x%03h answered hresp %b", address, hresp));
    end
  endtask

  task automatic write_register (logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic read_register (logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
    if ($isunknown(data)) begin
      fault($sformatf("read of 0x%03h gives %h", address, data));
    end
  endtask

  // ---- Window ----------------------------------------------------------------

  // The power tool takes activity from the pins of each cell, so the dump
  // reaches into the cells. The self-test dumps four ports alone.
  int unsigned window_cycles;
  string       dump_file;
  logic        in_window;
  int          accepted;
  int          irq_cycles;

  always @(posedge hist_clk) begin
    if (in_window && (hit_valid & hit_ready) != 4'b0) begin
      accepted++;
    end
  end

  always @(posedge hclk) begin
    if (in_window && irq !== 1'b0) begin
      irq_cycles++;
    end
  end

  // ---- Sequence --------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] ctrl;
  logic [31:0] frames_before;
  logic [31:0] frames_after;
  logic [31:0] hits_before;
  logic [31:0] hits_after;
  logic [31:0] sweep_before;
  logic [31:0] sweep_after;
  logic [31:0] irq_status;
  realtime     window_start;
  realtime     window_end;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("window_cycles=%d", window_cycles)) begin
      window_cycles = 2000;
    end
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "idle.vcd";
    end
    hist_rst_n = 1'b0;
    hresetn    = 1'b0;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hwdata     = '0;
    in_window  = 1'b0;
    faults     = 0;
    accepted   = 0;
    irq_cycles = 0;

    // Resets
    repeat (RESET_CYCLES) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    #2.3;
    hist_rst_n = 1'b1;

    // Init pass
    repeat (INIT_WAIT_CYCLES) @(posedge hist_clk);
    read_register(REG_STATUS, status);
    if (status[STATUS_INIT_BUSY] !== 1'b0) begin
      fault($sformatf("init pass still busy, STATUS %h", status));
    end
    if (hit_ready !== 4'b1111) begin
      fault($sformatf("hit_ready %b after the init pass", hit_ready));
    end

    // Enable
    write_register(REG_IRQ_ENABLE, 32'h1);
    write_register(REG_CTRL, 32'h1);
    read_register(REG_CTRL, ctrl);
    if (ctrl[0] !== 1'b1) begin
      fault($sformatf("CTRL reads %h after the enable", ctrl));
    end
    read_register(REG_FRAME_COUNT, frames_before);
    read_register(REG_HIT_COUNT, hits_before);
    read_register(REG_SWEEP_CYCLES, sweep_before);
    repeat (SETTLE_CYCLES) @(posedge hist_clk);

    // Dumped window, bus idle
    #1;
    window_start = $realtime;
    in_window = 1'b1;
    $dumpfile(dump_file);
    if ($test$plusargs("dump_ports")) begin
      $dumpvars(1, dut.hist_clk, dut.hclk, dut.hist_rst_n, dut.hresetn);
    end else begin
      $dumpvars(0, dut);
    end
    repeat (window_cycles) @(posedge hist_clk);
    #1;
    $dumpoff;
    in_window = 1'b0;
    window_end = $realtime;
    $display("window: %0t to %0t, %0d hist_clk cycles, dump %s", window_start, window_end,
             window_cycles, dump_file);

    // Nothing may have run in the window
    read_register(REG_STATUS, status);
    read_register(REG_FRAME_COUNT, frames_after);
    read_register(REG_HIT_COUNT, hits_after);
    read_register(REG_SWEEP_CYCLES, sweep_after);
    read_register(REG_IRQ_STATUS, irq_status);
    if (status[STATUS_SWEEP_BUSY] !== 1'b0 || frames_after !== frames_before
        || sweep_after !== sweep_before || irq_status[0] !== 1'b0 || irq_cycles != 0) begin
      fault($sformatf("a sweep ran: STATUS %h, FRAME_COUNT %0d to %0d, SWEEP_CYCLES %0d to %0d, IRQ_STATUS %h",
                      status, frames_before, frames_after, sweep_before, sweep_after, irq_status));
    end
    if (accepted != 0 || hits_after !== hits_before) begin
      fault($sformatf("beats were taken: %0d accepted, HIT_COUNT %0d to %0d", accepted, hits_before,
                      hits_after));
    end

    // ---- Verdict ---------------------------------------------------------------

    if (faults == 0) begin
      $display("RESULT idle sim: passed, %0d hist_clk cycles idle and enabled", window_cycles);
    end else begin
      $display("RESULT idle sim: FAIL, %0d faults", faults);
      $error("idle sim failed");
    end
    $finish;
  end

endmodule
