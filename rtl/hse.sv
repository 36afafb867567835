// -----------------------------------------------------------------------------
// hse.sv
// Histogram statistics engine top level
// -----------------------------------------------------------------------------

module hse
  import hse_pkg::*;
(
  input  logic        hist_clk,
  input  logic        hist_rst_n,

  input  logic [3:0]  hit_valid,
  output logic [3:0]  hit_ready,
  input  logic [39:0] hit_col,
  input  logic [31:0] hit_row,
  input  logic [3:0]  hit_wave_end,
  input  logic [3:0]  hit_frame_end,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic hist_rst_sync_n;

  hse_reset_sync u_hist_reset_sync (
    .clk        (hist_clk),
    .rst_n      (hist_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (hist_rst_sync_n)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration and status
  // ---------------------------------------------------------------------------

  logic                        ctrl_enable;
  logic                        ctrl_clear;
  logic                        ctrl_hold;
  logic                        clear_req;
  logic [3:0][15:0]            fraction;
  logic [SLOTS-1:0][COL_W-1:0] win_first;
  logic [SLOTS-1:0][COL_W-1:0] win_last;
  logic [SLOTS-1:0]            win_enable;

  logic                        accept_en;
  logic [LANES-1:0]            lane_stop;
  logic                        lane_release;
  logic                        count_enable;
  logic                        init_busy;
  logic                        sweep_busy;
  logic                        clear_busy;
  logic                        clear_pending;
  logic                        frame_pulse;
  logic [31:0]                 sweep_cycles;
  logic                        result_init;
  logic                        datapath_busy;
  logic                        sweep_done;
  logic                        swap_pending;
  logic                        front;

  // ---------------------------------------------------------------------------
  // Lanes and slot map
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]             fifo_valid;
  logic [LANES-1:0][COL_W-1:0]  fifo_col;
  logic [LANES-1:0][ROW_W-1:0]  fifo_row;
  logic [LANES-1:0]             fifo_wave_end;
  logic [LANES-1:0]             fifo_frame_end;
  logic [LANES-1:0]             fifo_ready;
  logic [LANES-1:0]             fifo_not_empty;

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
      .clk           (hist_clk),
      .rst_n         (hist_rst_sync_n),
      .accept_en     (accept_en),
      .stop          (lane_stop[lane]),
      .in_valid      (hit_valid[lane]),
      .in_col        (hit_col[COL_W*lane +: COL_W]),
      .in_row        (hit_row[ROW_W*lane +: ROW_W]),
      .in_wave_end   (hit_wave_end[lane]),
      .in_frame_end  (hit_frame_end[lane]),
      .in_ready      (hit_ready[lane]),
      .out_valid     (fifo_valid[lane]),
      .out_col       (fifo_col[lane]),
      .out_row       (fifo_row[lane]),
      .out_wave_end  (fifo_wave_end[lane]),
      .out_frame_end (fifo_frame_end[lane]),
      .out_ready     (fifo_ready[lane]),
      .not_empty     (fifo_not_empty[lane])
    );

    hse_slot_map u_slot_map (
      .clk           (hist_clk),
      .rst_n         (hist_rst_sync_n),
      .win_first     (win_first),
      .win_last      (win_last),
      .win_enable    (win_enable),
      .count_enable  (count_enable),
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

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]             req_valid;
  logic [BANKS-1:0][WORD_W-1:0] req_word;
  logic [BANKS-1:0][INC_W-1:0]  req_inc_lo;
  logic [BANKS-1:0][INC_W-1:0]  req_inc_hi;
  logic [LANES-1:0]             frame_done;
  logic                         xbar_busy;
  logic [INC_W-1:0]             hit_inc;
  logic                         wave_pulse;

  hse_xbar u_xbar (
    .clk            (hist_clk),
    .rst_n          (hist_rst_sync_n),
    .head_valid     (head_valid),
    .head_hit       (head_hit),
    .head_bank      (head_bank),
    .head_word      (head_word),
    .head_half      (head_half),
    .head_wave_end  (head_wave_end),
    .head_frame_end (head_frame_end),
    .head_ready     (head_ready),
    .lane_release   (lane_release),
    .req_valid      (req_valid),
    .req_word       (req_word),
    .req_inc_lo     (req_inc_lo),
    .req_inc_hi     (req_inc_hi),
    .frame_done     (frame_done),
    .busy           (xbar_busy),
    .hit_inc        (hit_inc),
    .wave_pulse     (wave_pulse)
  );

  // ---------------------------------------------------------------------------
  // Counter banks
  // ---------------------------------------------------------------------------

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
      .clk        (hist_clk),
      .rst_n      (hist_rst_sync_n),
      .req_valid  (req_valid[bank]),
      .req_word   (req_word[bank]),
      .req_inc_lo (req_inc_lo[bank]),
      .req_inc_hi (req_inc_hi[bank]),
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
      .clk    (hist_clk),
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

  // ---------------------------------------------------------------------------
  // Sweep control
  // ---------------------------------------------------------------------------

  logic                         pipes_busy;
  logic                         gather_valid;
  logic [SLOT_W-1:0]            gather_slot;
  logic [GROUP_W-1:0]           gather_group;
  logic                         sweep_start;
  logic [3:0][15:0]             sweep_fraction;

  assign pipes_busy = xbar_busy | (|bank_busy) | (|head_valid);

  hse_sweep_ctrl u_sweep_ctrl (
    .clk            (hist_clk),
    .rst_n          (hist_rst_sync_n),
    .frame_done     (frame_done),
    .pipes_busy     (pipes_busy),
    .datapath_busy  (datapath_busy),
    .ctrl_enable    (ctrl_enable),
    .ctrl_clear     (ctrl_clear),
    .fraction       (fraction),
    .clear_req      (clear_req),
    .beat_accept    (|(hit_valid & hit_ready)),
    .beat_waiting   (|fifo_not_empty),
    .accept_en      (accept_en),
    .lane_stop      (lane_stop),
    .lane_release   (lane_release),
    .count_enable   (count_enable),
    .sweep_rd       (sweep_rd),
    .sweep_addr     (sweep_addr),
    .clear_wr       (clear_wr),
    .clear_addr     (clear_addr),
    .gather_valid   (gather_valid),
    .gather_slot    (gather_slot),
    .gather_group   (gather_group),
    .sweep_start    (sweep_start),
    .sweep_clear    (),
    .sweep_fraction (sweep_fraction),
    .init_busy      (init_busy),
    .sweep_busy     (sweep_busy),
    .clear_busy     (clear_busy),
    .clear_pending  (clear_pending),
    .frame_pulse    (frame_pulse),
    .sweep_cycles   (sweep_cycles),
    .result_init    (result_init)
  );

  // ---------------------------------------------------------------------------
  // Sweep datapath
  // ---------------------------------------------------------------------------

  logic                            grp_valid;
  logic [SLOT_W-1:0]               grp_slot;
  logic [GROUP_W-1:0]              grp_group;
  logic [BINS-1:0][COUNT_W-1:0]    grp_count;
  logic                            late_valid;
  logic [SLOT_W-1:0]               late_slot;
  logic [GROUP_W-1:0]              late_group;
  logic [BINS-1:0][COUNT_W-1:0]    late_count;

  logic                            total_valid;
  logic [23:0]                     total;
  logic                            slot_valid;
  logic [SLOT_W-1:0]               slot_index;
  logic [23:0]                     s0;
  logic [30:0]                     s1;
  logic [38:0]                     s2;
  logic [ROW_W-1:0]                peak_row;
  logic [COUNT_W-1:0]              peak_count;
  logic                            saturated;

  logic                            pct_valid;
  logic [SLOT_W-1:0]               pct_slot;
  logic [3:0][ROW_W-1:0]           pct_row;

  logic                            post_valid;
  logic [SLOT_W-1:0]               post_slot;
  logic [15:0]                     post_mean;
  logic [15:0]                     post_sigma;

  hse_slot_buffer u_slot_buffer (
    .clk          (hist_clk),
    .rst_n        (hist_rst_sync_n),
    .scan_en      (scan_en),
    .gather_valid (gather_valid),
    .gather_slot  (gather_slot),
    .gather_group (gather_group),
    .cap_data     (cap_data),
    .grp_valid    (grp_valid),
    .grp_slot     (grp_slot),
    .grp_group    (grp_group),
    .grp_count    (grp_count),
    .late_valid   (late_valid),
    .late_slot    (late_slot),
    .late_group   (late_group),
    .late_count   (late_count)
  );

  hse_sweep_pass1 u_sweep_pass1 (
    .clk         (hist_clk),
    .rst_n       (hist_rst_sync_n),
    .grp_valid   (grp_valid),
    .grp_slot    (grp_slot),
    .grp_group   (grp_group),
    .grp_count   (grp_count),
    .total_valid (total_valid),
    .total       (total),
    .slot_valid  (slot_valid),
    .slot_index  (slot_index),
    .s0          (s0),
    .s1          (s1),
    .s2          (s2),
    .peak_row    (peak_row),
    .peak_count  (peak_count),
    .saturated   (saturated)
  );

  hse_sweep_pass2 u_sweep_pass2 (
    .clk            (hist_clk),
    .rst_n          (hist_rst_sync_n),
    .sweep_fraction (sweep_fraction),
    .total_valid    (total_valid),
    .total          (total),
    .late_valid     (late_valid),
    .late_slot      (late_slot),
    .late_group     (late_group),
    .late_count     (late_count),
    .pct_valid      (pct_valid),
    .pct_slot       (pct_slot),
    .pct_row        (pct_row)
  );

  hse_post u_post (
    .clk       (hist_clk),
    .rst_n     (hist_rst_sync_n),
    .in_valid  (slot_valid),
    .in_slot   (slot_index),
    .in_s0     (s0),
    .in_s1     (s1),
    .in_s2     (s2),
    .out_valid (post_valid),
    .out_slot  (post_slot),
    .out_mean  (post_mean),
    .out_sigma (post_sigma),
    .busy      ()
  );

  // ---------------------------------------------------------------------------
  // Result buffers
  // ---------------------------------------------------------------------------

  logic        rd_req;
  logic [6:0]  rd_index;
  logic [31:0] rd_data;
  logic        rd_ack;

  hse_result_buf u_result_buf (
    .clk           (hist_clk),
    .rst_n         (hist_rst_sync_n),
    .result_init   (result_init),
    .ctrl_hold     (ctrl_hold),
    .sweep_start   (sweep_start),
    .slot_valid    (slot_valid),
    .slot_index    (slot_index),
    .s0            (s0),
    .peak_row      (peak_row),
    .peak_count    (peak_count),
    .saturated     (saturated),
    .pct_valid     (pct_valid),
    .pct_slot      (pct_slot),
    .pct_row       (pct_row),
    .post_valid    (post_valid),
    .post_slot     (post_slot),
    .post_mean     (post_mean),
    .post_sigma    (post_sigma),
    .datapath_busy (datapath_busy),
    .sweep_done    (sweep_done),
    .swap_pending  (swap_pending),
    .front         (front),
    .rd_req        (rd_req),
    .rd_index      (rd_index),
    .rd_data       (rd_data),
    .rd_ack        (rd_ack)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  hse_regs u_regs (
    .clk           (hist_clk),
    .rst_n         (hist_rst_sync_n),
    .req           (reg_req),
    .write         (reg_write),
    .addr          (reg_addr),
    .wdata         (reg_wdata),
    .rdata         (reg_rdata),
    .ack           (reg_ack),
    .rd_req        (rd_req),
    .rd_index      (rd_index),
    .rd_data       (rd_data),
    .rd_ack        (rd_ack),
    .ctrl_enable   (ctrl_enable),
    .ctrl_clear    (ctrl_clear),
    .ctrl_hold     (ctrl_hold),
    .clear_req     (clear_req),
    .fraction      (fraction),
    .win_first     (win_first),
    .win_last      (win_last),
    .win_enable    (win_enable),
    .hit_inc       (hit_inc),
    .drop_pulse    (drop_pulse),
    .stall         (hit_valid & ~hit_ready),
    .frame_pulse   (frame_pulse),
    .wave_pulse    (wave_pulse),
    .sweep_cycles  (sweep_cycles),
    .init_busy     (init_busy),
    .sweep_busy    (sweep_busy),
    .clear_busy    (clear_busy),
    .clear_pending (clear_pending),
    .swap_pending  (swap_pending),
    .front         (front),
    .frame_enable  (count_enable),
    .markers       (frame_done)
  );

  // ---------------------------------------------------------------------------
  // Register port and crossing
  // ---------------------------------------------------------------------------

  logic        host_req;
  logic        host_write;
  logic [11:2] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  logic        host_done;
  logic        link_ready;
  logic        hist_reset_seen;
  logic        hist_reset_held;
  logic        sweep_done_hclk;

  hse_ahb u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_rdata      (host_rdata),
    .host_done       (host_done),
    .link_ready      (link_ready),
    .hist_reset_seen (hist_reset_seen),
    .hist_reset_held (hist_reset_held),
    .sweep_done_hclk (sweep_done_hclk)
  );

  hse_cdc u_cdc (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hist_clk        (hist_clk),
    .hist_rst_n      (hist_rst_n),
    .hist_rst_sync_n (hist_rst_sync_n),
    .scan_mode       (scan_mode),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_rdata      (host_rdata),
    .host_done       (host_done),
    .link_ready      (link_ready),
    .hist_reset_seen (hist_reset_seen),
    .hist_reset_held (hist_reset_held),
    .sweep_done_hclk (sweep_done_hclk),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .sweep_done      (sweep_done)
  );

endmodule
