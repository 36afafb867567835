// ----------------------------------------------------------------------------
// hse_result_buf.sv
// Result word assembly and ping-pong result buffers
// ----------------------------------------------------------------------------

module hse_result_buf
  import hse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     result_init,
  input  logic                     ctrl_hold,
  input  logic                     sweep_start,

  input  logic                     slot_valid,
  input  logic [SLOT_W-1:0]        slot_index,
  input  logic [23:0]              s0,
  input  logic [ROW_W-1:0]         peak_row,
  input  logic [COUNT_W-1:0]       peak_count,
  input  logic                     saturated,

  input  logic                     pct_valid,
  input  logic [SLOT_W-1:0]        pct_slot,
  input  logic [3:0][ROW_W-1:0]    pct_row,

  input  logic                     post_valid,
  input  logic [SLOT_W-1:0]        post_slot,
  input  logic [15:0]              post_mean,
  input  logic [15:0]              post_sigma,

  output logic                     datapath_busy,
  output logic                     sweep_done,
  output logic                     sweep_saturated,
  output logic                     sweep_dropped,
  output logic                     swap_pending,
  output logic                     front,

  input  logic                     rd_req,
  input  logic [6:0]               rd_index,
  output logic [31:0]              rd_data,
  output logic                     rd_ack
);

  // The gates of registers with a reset value are also open during reset.
  // A simulation that starts with the reset already low sees no falling edge,
  // and such a register would then keep its random start value.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int PCT_DEPTH = 2;

  // --------------------------------------------------------------------------
  // Init zeroing
  // --------------------------------------------------------------------------

  logic       init_active;
  logic [5:0] init_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_addr   <= '0;
    end else if (result_init) begin
      init_active <= 1'b1;
      init_addr   <= '0;
    end else if (init_active) begin
      init_addr <= init_addr + 1'b1;
      if (&init_addr) begin
        init_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Percentile queue
  // --------------------------------------------------------------------------

  // The percentiles of a slot wait here for its mean and sigma. They arrive
  // 32 cycles after slot_valid, one slot interval, so two entries suit a
  // post-processing latency of 33 to 96 cycles, counted from slot_valid.
  logic                               pct_push;
  logic                               pct_pop;
  logic                               pct_head;
  logic                               pct_tail;
  logic [1:0]                         pct_level;
  logic [PCT_DEPTH-1:0][31:0]         pct_store;
  logic [PCT_DEPTH-1:0][SLOT_W-1:0]   pct_store_slot;

  assign pct_push = pct_valid;
  assign pct_pop  = post_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pct_head  <= 1'b0;
      pct_tail  <= 1'b0;
      pct_level <= '0;
    end else begin
      if (pct_push) begin
        pct_tail <= !pct_tail;
      end
      if (pct_pop) begin
        pct_head <= !pct_head;
      end
      pct_level <= pct_level + pct_push - pct_pop;
    end
  end

  // Each queue entry is clocked only when it is written
  for (genvar e = 0; e < PCT_DEPTH; e++) begin : g_pct_entry
    logic entry_clk;

    hse_clock_gate u_gate (
      .clk     (clk),
      .enable  (pct_push && (pct_tail == 1'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [31:0]       row;
    logic [SLOT_W-1:0] slot;

    always_ff @(posedge entry_clk) begin
      row  <= pct_row;
      slot <= pct_slot;
    end

    assign pct_store[e]      = row;
    assign pct_store_slot[e] = slot;
  end

  // --------------------------------------------------------------------------
  // Back buffer writes
  // --------------------------------------------------------------------------

  // Word 2s+1 is written as the mean and sigma arrive. Word 2s holds only
  // pass 1 fields and is written in its slot_valid cycle, or one cycle later
  // when that cycle carries a word 2s+1. Pass 1 holds its outputs for 32
  // cycles, so the late write still reads them.
  logic                 even_late;
  logic                 even_write;
  logic                 odd_write;
  logic                 write_valid;
  logic [5:0]           write_addr;
  logic [63:0]          write_data;
  logic [63:0]          even_word;
  logic [63:0]          odd_word;
  logic                 empty;
  logic                 last_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_late <= 1'b0;
    end else begin
      even_late <= slot_valid && post_valid;
    end
  end

  assign odd_write   = post_valid;
  assign even_write  = (slot_valid && !post_valid) || even_late;

  assign empty       = s0 == '0;
  assign even_word   = {8'd0, peak_count, peak_row, 6'd0, saturated, empty, s0};
  assign odd_word    = {post_sigma, post_mean, pct_store[pct_head]};

  assign write_valid = odd_write || even_write;
  assign write_addr  = odd_write ? {post_slot, 1'b1} : {slot_index, 1'b0};
  assign write_data  = odd_write ? odd_word : even_word;
  assign last_write  = odd_write && (post_slot == SLOT_W'(SLOTS - 1));

  // --------------------------------------------------------------------------
  // Swap and hold
  // --------------------------------------------------------------------------

  // A deferred swap is dropped by the first write of the next sweep. When
  // HOLD clears in that same cycle the drop wins, because the word is already
  // going into the buffer that would have become the front.
  logic swap_now;
  logic swap_drop;
  logic sweep_active;

  assign swap_now  = !ctrl_hold && (last_write || (swap_pending && !write_valid));
  assign swap_drop = swap_pending && write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front        <= 1'b0;
      swap_pending <= 1'b0;
      sweep_done   <= 1'b0;
      sweep_active <= 1'b0;
    end else begin
      sweep_done <= swap_now;
      if (swap_now) begin
        front <= !front;
      end
      if (last_write && ctrl_hold) begin
        swap_pending <= 1'b1;
      end else if (swap_now || swap_drop) begin
        swap_pending <= 1'b0;
      end
      if (sweep_start) begin
        sweep_active <= 1'b1;
      end else if (last_write) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign datapath_busy = sweep_active || init_active;

  // --------------------------------------------------------------------------
  // Saturation of a sweep
  // --------------------------------------------------------------------------

  // The flag of a completed back buffer is kept until the next one completes,
  // so a swap that HOLD defers still reports the sweep that it shows
  logic saturated_seen;
  logic saturated_write;

  assign saturated_write = even_write && saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_seen  <= 1'b0;
      sweep_saturated <= 1'b0;
    end else if (last_write) begin
      saturated_seen  <= 1'b0;
      sweep_saturated <= saturated_seen;
    end else if (saturated_write) begin
      saturated_seen  <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Dropped swaps
  // --------------------------------------------------------------------------

  // The record of a drop lasts until the next swap taken. sweep_dropped is
  // one cycle behind it, so in the sweep_done cycle of a swap it still holds
  // the record that the swap cleared.
  logic drop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen     <= 1'b0;
      sweep_dropped <= 1'b0;
    end else begin
      sweep_dropped <= drop_seen;
      if (swap_drop) begin
        drop_seen <= 1'b1;
      end else if (swap_now) begin
        drop_seen <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  logic [1:0]        ram_write;
  logic [1:0]        ram_read;
  logic [1:0][5:0]   ram_addr;
  logic [63:0]       ram_din;
  logic [1:0][63:0]  ram_dout;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_write[m] = init_active || (write_valid && (front != 1'(m)));
      ram_read[m]  = rd_req && !init_active && (front == 1'(m));
      if (init_active) begin
        ram_addr[m] = init_addr;
      end else if (front != 1'(m)) begin
        ram_addr[m] = write_addr;
      end else begin
        ram_addr[m] = rd_index[6:1];
      end
    end
  end

  assign ram_din = init_active ? '0 : write_data;

  for (genvar m = 0; m < 2; m++) begin : g_ram
    hse_result_ram u_ram (
      .clk  (clk),
      .men  (ram_write[m] || ram_read[m]),
      .wen  (ram_write[m]),
      .ren  (ram_read[m]),
      .addr (ram_addr[m]),
      .din  (ram_din),
      .dout (ram_dout[m])
    );
  end

  // --------------------------------------------------------------------------
  // Register port reads
  // --------------------------------------------------------------------------

  // Reads during init return 0 without an access
  logic read_pending;
  logic read_macro;
  logic read_half;
  logic read_blank;

  logic rd_data_clk;

  hse_clock_gate u_rd_data_gate (
    .clk     (clk),
    .enable  (read_pending || in_reset),
    .scan_en (scan_en),
    .gclk    (rd_data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_macro   <= 1'b0;
      read_half    <= 1'b0;
      read_blank   <= 1'b0;
      rd_ack       <= 1'b0;
    end else begin
      read_pending <= rd_req;
      rd_ack       <= read_pending;
      if (rd_req) begin
        read_macro <= front;
        read_half  <= rd_index[0];
        read_blank <= init_active;
      end
    end
  end

  always_ff @(posedge rd_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (read_blank) begin
      rd_data <= '0;
    end else if (read_half) begin
      rd_data <= ram_dout[read_macro][63:32];
    end else begin
      rd_data <= ram_dout[read_macro][31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Macro access
  for (genvar m = 0; m < 2; m++) begin : g_check
    read_write_apart: assert property (
      @(posedge clk) disable iff (!rst_n)
      !(ram_write[m] && ram_read[m])
    ) else $error("result buffer: macro %0d written and read in one cycle", m);
  end

  // Queue and write order
  pct_queue_room: assert property (
    @(posedge clk) disable iff (!rst_n)
    pct_push |-> (pct_level != 2'(PCT_DEPTH)) || pct_pop
  ) else $error("result buffer: percentile queue overflow");

  pct_before_post: assert property (
    @(posedge clk) disable iff (!rst_n)
    post_valid |-> (pct_level != '0) && (pct_store_slot[pct_head] == post_slot)
  ) else $error("result buffer: mean and sigma of slot %0d before its percentiles", post_slot);

  even_late_inputs: assert property (
    @(posedge clk) disable iff (!rst_n)
    even_late |-> !slot_valid && !post_valid && $stable(slot_index) && $stable(s0)
                  && $stable(peak_row) && $stable(peak_count) && $stable(saturated)
  ) else $error("result buffer: pass 1 outputs changed before the deferred write");

  // Saturation flag
  no_word_at_last_write: assert property (
    @(posedge clk) disable iff (!rst_n)
    last_write |-> !even_write
  ) else $error("result buffer: word 2s written in the cycle that completes the buffer");

  flag_set_before_done: assert property (
    @(posedge clk) disable iff (!rst_n)
    sweep_done |-> !last_write
  ) else $error("result buffer: sweep done in the cycle of a completing write");

  // Init, sweep and swap order
  quiet_during_init: assert property (
    @(posedge clk) disable iff (!rst_n)
    init_active |-> !slot_valid && !pct_valid && !post_valid && !sweep_start
  ) else $error("result buffer: sweep results during init");

  sweep_after_results: assert property (
    @(posedge clk) disable iff (!rst_n)
    sweep_start |-> !datapath_busy
  ) else $error("result buffer: sweep started before the last one was written");

  single_pending_swap: assert property (
    @(posedge clk) disable iff (!rst_n)
    last_write |-> !swap_pending
  ) else $error("result buffer: slot 31 written with a swap still pending");

  drop_apart_from_swap: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(swap_now && swap_drop)
  ) else $error("result buffer: a swap taken and dropped in one cycle");

endmodule
