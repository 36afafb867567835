// -----------------------------------------------------------------------------
// hse_sync_late.sv
// Late first flops of the synchronizers, simulation only
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

// Bound into each synchronizer of the 2.0 RTL. Where the input of the first
// flop changed since the last edge, the flop may keep its old value for that
// edge and take the new one at the next, as a metastable flop that resolves
// late does. The force is made in the active region of the edge, so it wins
// over the flop's own nonblocking update whatever the order of the two
// processes. +sync_late=0 never, 1 always, 2 at random.
`define HSE_SYNC_LATE_MODEL(NAME, OWNER) \
module NAME ( \
  input logic clk, \
  input logic clear_n, \
  input logic d \
); \
  int unsigned late_mode = 2; \
  logic        d_before; \
  logic        clear_before; \
  logic        held; \
  bit          forced; \
  initial void'($value$plusargs("sync_late=%d", late_mode)); \
  always @(posedge clk) begin \
    if (forced) begin \
      release OWNER.stage; \
      forced = 1'b0; \
    end \
    if (clear_n === 1'b1 && (clear_before !== 1'b1 || d !== d_before) \
        && (late_mode == 1 || (late_mode == 2 && $urandom_range(1) == 1))) begin \
      held = OWNER.stage; \
      force OWNER.stage = held; \
      forced = 1'b1; \
    end \
    d_before     <= d; \
    clear_before <= clear_n; \
  end \
  always @(negedge clear_n) begin \
    if (forced) begin \
      release OWNER.stage; \
      forced = 1'b0; \
    end \
  end \
endmodule

// A clear reaches the flop at once, since the model lets go of it first
`HSE_SYNC_LATE_MODEL(hse_sync_late, hse_sync)
`HSE_SYNC_LATE_MODEL(hse_reset_sync_late, hse_reset_sync)
`HSE_SYNC_LATE_MODEL(hse_reset_sample_late, hse_reset_sample)

bind hse_sync         hse_sync_late         u_late (.clk (clk), .clear_n (rst_n),   .d (d));
bind hse_reset_sync   hse_reset_sync_late   u_late (.clk (clk), .clear_n (rst_n),   .d (1'b1));
bind hse_reset_sample hse_reset_sample_late u_late (.clk (clk), .clear_n (clear_n), .d (d));
