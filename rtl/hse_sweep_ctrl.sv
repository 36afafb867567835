// ----------------------------------------------------------------------------
// hse_sweep_ctrl.sv
// Init, sweep and clear pass sequencing
// ----------------------------------------------------------------------------

module hse_sweep_ctrl
  import hse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [LANES-1:0]          frame_done,
  input  logic                      pipes_busy,
  input  logic                      datapath_busy,
  input  logic                      ctrl_enable,
  input  logic                      ctrl_clear,
  input  logic [3:0][15:0]          fraction,
  input  logic                      clear_req,
  input  logic                      beat_accept,
  input  logic                      beat_waiting,
  output logic                      accept_en,
  output logic [LANES-1:0]          lane_stop,
  output logic                      lane_release,
  output logic                      count_enable,
  output logic [BANKS-1:0]          sweep_rd,
  output logic [WORD_W-1:0]         sweep_addr,
  output logic [BANKS-1:0]          clear_wr,
  output logic [WORD_W-1:0]         clear_addr,
  output logic                      gather_valid,
  output logic [SLOT_W-1:0]         gather_slot,
  output logic [GROUP_W-1:0]        gather_group,
  output logic                      sweep_start,
  output logic                      sweep_clear,
  output logic [3:0][15:0]          sweep_fraction,
  output logic                      init_busy,
  output logic                      sweep_busy,
  output logic                      clear_busy,
  output logic                      clear_pending,
  output logic                      frame_pulse,
  output logic [31:0]               sweep_cycles,
  output logic                      result_init
);

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ST_BOOT      = 3'd0,
    ST_INIT      = 3'd1,
    ST_INIT_WAIT = 3'd2,
    ST_RUN       = 3'd3,
    ST_DRAIN     = 3'd4,
    ST_CLEAR     = 3'd5,
    ST_DUE       = 3'd6,
    ST_SWEEP     = 3'd7
  } state_t;

  localparam logic [WORD_W-1:0] LAST_ADDR = WORD_W'(WORDS - 1);

  state_t            state;
  logic [WORD_W-1:0] pass_addr;
  logic              pass_half;
  logic              addr_step;
  logic              stop_all;
  logic              all_done;
  logic              last_addr;
  logic              init_last;
  logic              init_end;
  logic              sweep_ready;
  logic              sweep_go;
  logic              sweep_end;
  logic              enter_drain;
  logic              clear_go;
  logic              clear_end;
  logic              frame_start;

  assign all_done  = &frame_done;
  assign last_addr = (pass_addr == LAST_ADDR);
  assign addr_step = (state == ST_INIT) | (state == ST_CLEAR) | ((state == ST_SWEEP) & pass_half);

  assign init_last   = (state == ST_INIT) & last_addr;
  assign init_end    = (state == ST_INIT_WAIT) & ~datapath_busy;
  assign sweep_ready = all_done & ~pipes_busy & ~datapath_busy;
  assign sweep_go    = sweep_ready & ((state == ST_RUN) | (state == ST_DRAIN) | (state == ST_DUE));
  assign sweep_end   = (state == ST_SWEEP) & last_addr & pass_half;
  assign enter_drain = clear_pending & (((state == ST_RUN) & ~all_done) | sweep_end);
  assign clear_go    = (state == ST_DRAIN) & ~all_done & ~pipes_busy;
  assign clear_end   = (state == ST_CLEAR) & last_addr;
  assign frame_start = init_end | sweep_end;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_BOOT;
    end else begin
      case (state)
        ST_BOOT: begin
          state <= ST_INIT;
        end
        ST_INIT: begin
          if (init_last) begin
            state <= ST_INIT_WAIT;
          end
        end
        ST_INIT_WAIT: begin
          if (init_end) begin
            state <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (sweep_go) begin
            state <= ST_SWEEP;
          end else if (all_done) begin
            state <= ST_DUE;
          end else if (enter_drain) begin
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (sweep_go) begin
            state <= ST_SWEEP;
          end else if (all_done) begin
            state <= ST_DUE;
          end else if (clear_go) begin
            state <= ST_CLEAR;
          end
        end
        ST_CLEAR: begin
          if (clear_end) begin
            state <= ST_RUN;
          end
        end
        ST_DUE: begin
          if (sweep_go) begin
            state <= ST_SWEEP;
          end
        end
        ST_SWEEP: begin
          if (enter_drain) begin
            state <= ST_DRAIN;
          end else if (sweep_end) begin
            state <= ST_RUN;
          end
        end
        default: begin
          state <= ST_BOOT;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pass address and bank commands
  // --------------------------------------------------------------------------

  // One address counter serves all three passes. A sweep reads each address
  // twice, first in the four banks that hold its lower eight rows and then
  // in the other four, so the address steps every second sweep cycle.
  // Clear-on-sweep writes the banks that are read, and the bank pipe write
  // register puts that write on port B one edge after the read.
  logic sweep_on;
  logic clear_on;
  logic upper_banks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_addr    <= '0;
      pass_half    <= 1'b0;
      sweep_on     <= 1'b0;
      clear_on     <= 1'b0;
      lane_release <= 1'b0;
    end else begin
      if ((state == ST_BOOT) || sweep_go || clear_go) begin
        pass_addr <= '0;
      end else if (addr_step) begin
        pass_addr <= pass_addr + WORD_W'(1);
      end

      if (state == ST_SWEEP) begin
        pass_half <= !pass_half;
      end

      if (sweep_go) begin
        sweep_on <= 1'b1;
      end else if (sweep_end) begin
        sweep_on <= 1'b0;
      end

      if ((state == ST_BOOT) || clear_go) begin
        clear_on <= 1'b1;
      end else if (sweep_go) begin
        clear_on <= ctrl_clear;
      end else if (init_last || clear_end || sweep_end) begin
        clear_on <= 1'b0;
      end

      // The release is sent with the last read, so frame_done clears at the
      // edge where port A latches that read.
      lane_release <= (state == ST_SWEEP) & last_addr & !pass_half;
    end
  end

  // Rows 8q to 8q+7 of slot s lie in banks {q[0], j[2:1]} ^ s[2:0]
  assign upper_banks = pass_half ^ pass_addr[WORD_ROW_W + BANK_W - 1];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sweep_rd[bank] = sweep_on & ((bank >= BANKS / 2) == upper_banks);
      clear_wr[bank] = clear_on & (!sweep_on | sweep_rd[bank]);
    end
  end

  assign sweep_addr = pass_addr;
  assign clear_addr = pass_addr;

  // --------------------------------------------------------------------------
  // Lane control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_en     <= 1'b0;
      stop_all      <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (init_end) begin
        accept_en <= 1'b1;
      end

      if (enter_drain) begin
        stop_all <= 1'b1;
      end else if (clear_end) begin
        stop_all <= 1'b0;
      end

      clear_pending <= clear_req | (clear_pending & ~clear_end);
    end
  end

  assign lane_stop = {LANES{stop_all}} | frame_done;

  // --------------------------------------------------------------------------
  // Frame enable
  // --------------------------------------------------------------------------

  logic frame_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_enable <= 1'b0;
      frame_seen   <= 1'b0;
    end else begin
      if (frame_start || !frame_seen) begin
        count_enable <= ctrl_enable;
      end
      // Beats taken behind the frame-end beats wait in the lane FIFOs until
      // the release and belong to the frame that it starts, so they fix the
      // frame enable as a beat accepted in that frame does. No FIFO pops in
      // the cycle of the release, because every lane is still stopped.
      frame_seen <= beat_accept | (frame_start & beat_waiting) | (frame_seen & ~frame_start);
    end
  end

  // --------------------------------------------------------------------------
  // Sweep samples and events
  // --------------------------------------------------------------------------

  logic [WORD_W+1:0] sweep_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_clear    <= 1'b0;
      sweep_fraction <= '0;
      sweep_start    <= 1'b0;
      result_init    <= 1'b0;
      sweep_count    <= '0;
    end else begin
      if (sweep_go) begin
        sweep_clear    <= ctrl_clear;
        sweep_fraction <= fraction;
      end
      sweep_start <= sweep_go;
      result_init <= (state == ST_BOOT);
      if (sweep_end) begin
        sweep_count <= {1'b0, pass_addr, pass_half} + (WORD_W + 2)'(1);
      end
    end
  end

  assign sweep_cycles = 32'(sweep_count);

  // A frame is counted when its sweep starts, which is also the point where
  // the markers are out and the pipes behind them are empty.
  assign frame_pulse = sweep_start;

  // --------------------------------------------------------------------------
  // Gather tags
  // --------------------------------------------------------------------------

  logic               tag_valid;
  logic [SLOT_W-1:0]  tag_slot;
  logic [GROUP_W-1:0] tag_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid    <= 1'b0;
      tag_slot     <= '0;
      tag_group    <= '0;
      gather_valid <= 1'b0;
      gather_slot  <= '0;
      gather_group <= '0;
    end else begin
      tag_valid    <= sweep_on;
      tag_slot     <= pass_addr[WORD_W-1:WORD_ROW_W];
      tag_group    <= {pass_addr[WORD_ROW_W-1:0], pass_half};
      gather_valid <= tag_valid;
      gather_slot  <= tag_slot;
      gather_group <= tag_group;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign init_busy  = (state == ST_BOOT) | (state == ST_INIT) | (state == ST_INIT_WAIT);
  assign sweep_busy = (state == ST_DUE) | (state == ST_SWEEP);
  assign clear_busy = (state == ST_DRAIN) | (state == ST_CLEAR);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  sweep_reads_alone : assert property (
    @(posedge clk) disable iff (!rst_n)
    sweep_on |-> !pipes_busy
  );

  sweep_half_banks : assert property (
    @(posedge clk) disable iff (!rst_n)
    sweep_on |-> (sweep_rd == {{(BANKS / 2){1'b0}}, {(BANKS / 2){1'b1}}}
                  || sweep_rd == {{(BANKS / 2){1'b1}}, {(BANKS / 2){1'b0}}})
                 && (clear_wr & ~sweep_rd) == '0
  );

  clear_writes_alone : assert property (
    @(posedge clk) disable iff (!rst_n)
    clear_on && !sweep_on |-> !pipes_busy && (!accept_en || lane_stop == '1)
  );

  lanes_held_in_sweep : assert property (
    @(posedge clk) disable iff (!rst_n)
    sweep_on |-> lane_stop == '1
  );

  no_accept_in_init : assert property (
    @(posedge clk) disable iff (!rst_n)
    init_busy |-> !accept_en
  );

endmodule
