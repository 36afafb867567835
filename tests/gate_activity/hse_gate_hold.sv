// -----------------------------------------------------------------------------
// hse_gate_hold.sv
// Gated register groups hold while their load is off
// -----------------------------------------------------------------------------

// Each group is checked against its load condition as the 1.1 RTL states it,
// formed here from the unit's own signals and not from the gate's enable pin.
// A gate opened in a cycle without a load then shows as a changed register,
// which the bench does not see where the group is read only after its load.
module hse_gate_hold #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             load,
  input logic [WIDTH-1:0] group
);

  held_without_load: assert property (
    @(posedge clk) disable iff (!rst_n)
    !load |=> $stable(group)
  ) else $error("gate hold: %m changed without a load");

endmodule

// ---- Sweep pass 1 ------------------------------------------------------------

bind hse_sweep_pass1 hse_gate_hold #(.WIDTH(256)) u_hold_group (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (grp_valid),
  .group (256'({total, sum_slot, sum_group, group_moment1, group_moment2, group_full, quad_max, quad_max_bin}))
);

bind hse_sweep_pass1 hse_gate_hold #(.WIDTH(256)) u_hold_accumulate (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (sum_valid),
  .group (256'({total_slot, total_before, moment1, moment2, max_count, max_row, full}))
);

bind hse_sweep_pass1 hse_gate_hold #(.WIDTH(256)) u_hold_result (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (slot_ready),
  .group (256'({slot_index, s0, s1, s2, peak_row, peak_count, saturated}))
);

// ---- Sweep pass 2 ------------------------------------------------------------

bind hse_sweep_pass2 hse_gate_hold #(.WIDTH(24)) u_hold_total (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (total_valid),
  .group (limit_s0)
);

bind hse_sweep_pass2 hse_gate_hold #(.WIDTH(96)) u_hold_limit (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (total_valid || limit_step),
  .group (limit)
);

bind hse_sweep_pass2 hse_gate_hold #(.WIDTH(256)) u_hold_local (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (late_valid),
  .group (256'({local_slot, local_group, local_sum}))
);

bind hse_sweep_pass2 hse_gate_hold #(.WIDTH(256)) u_hold_prefix (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (local_valid),
  .group (256'({prefix_slot, prefix_group, prefix}))
);

bind hse_sweep_pass2 hse_gate_hold #(.WIDTH(256)) u_hold_search (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (prefix_valid),
  .group (256'({pct_slot, remaining, pct_row}))
);

// ---- Post-processing -----------------------------------------------------------

bind hse_post hse_gate_hold #(.WIDTH(128)) u_hold_product_load (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (in_valid),
  .group (128'({product_slot, product_empty, product_s0, product_s1, product_s2}))
);

bind hse_post hse_gate_hold #(.WIDTH(128)) u_hold_product_step (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (in_valid || product_busy),
  .group (128'({product_count, digit_s0, digit_s1, product_high, product_low, mean_remainder, mean_quotient}))
);

bind hse_post hse_gate_hold #(.WIDTH(64)) u_hold_root_load (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (product_done),
  .group (64'({root_slot, root_empty, root_s0, root_mean}))
);

bind hse_post hse_gate_hold #(.WIDTH(160)) u_hold_root_step (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (product_done || root_busy),
  .group (160'({root_count, root_radicand, root_remainder, root_value}))
);

bind hse_post hse_gate_hold #(.WIDTH(64)) u_hold_divide_load (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (root_done),
  .group (64'({divide_empty, divide_s0, out_slot, out_mean}))
);

bind hse_post hse_gate_hold #(.WIDTH(64)) u_hold_divide_step (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (root_done || divide_busy),
  .group (64'({divide_count, divide_remainder, out_sigma}))
);

// ---- Register block ----------------------------------------------------------

bind hse_regs hse_gate_hold #(.WIDTH(64)) u_hold_request (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (req),
  .group (64'({request_write, request_addr, request_wdata}))
);

bind hse_regs hse_gate_hold #(.WIDTH(32)) u_hold_rdata (
  .clk   (clk),
  .rst_n (rst_n),
  .load  ((result_wait && rd_ack) || (request_valid && !result_read)),
  .group (rdata)
);

bind hse_regs hse_gate_hold #(.WIDTH(64)) u_hold_fraction (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (reg_write && is_fraction),
  .group (fraction)
);

bind hse_regs hse_gate_hold #(.WIDTH(672)) u_hold_window (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (reg_write && is_window),
  .group ({win_first, win_last, win_enable})
);

bind hse_regs hse_gate_hold #(.WIDTH(32)) u_hold_wave_count (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (frame_q),
  .group (wave_count)
);

// ---- Sweep control and result buffer -----------------------------------------

bind hse_sweep_ctrl hse_gate_hold #(.WIDTH(65)) u_hold_setup (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (sweep_go),
  .group ({sweep_clear, sweep_fraction})
);

bind hse_sweep_ctrl hse_gate_hold #(.WIDTH(32)) u_hold_count (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (sweep_end),
  .group (32'(sweep_count))
);

bind hse_result_buf hse_gate_hold #(.WIDTH(74)) u_hold_pct (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (pct_push),
  .group ({pct_store, pct_store_slot})
);

bind hse_result_buf hse_gate_hold #(.WIDTH(32)) u_hold_rd_data (
  .clk   (clk),
  .rst_n (rst_n),
  .load  (read_pending),
  .group (rd_data)
);
