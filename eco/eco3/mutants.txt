# ------------------------------------------------------------------------------
# mutants.txt
# Single changes of the ECO 3 reset order
# ------------------------------------------------------------------------------

# name | file | sed expression | reason it survives, where it is expected to
E01 | hse_cdc.sv | s/\.d          \(hist_side_rst_n\),/.d          (1'b1),/
E02 | hse_cdc.sv | s/\.d          \(hist_side_rst_n\),/.d          (hresetn \& hist_rst_n),/
E03 | hse_cdc.sv | /u_host_side_reset/,/\);/s/\.clear_n    \(1'b1\),/.clear_n    (hresetn \& hist_rst_n),/
E04 | hse_cdc.sv | s/\.bypass_n   \(hresetn \& hist_rst_n\),/.bypass_n   (hresetn),/
E05 | hse_cdc.sv | s/\.d          \(hresetn\),/.d          (host_reset_q),/
E06 | hse_cdc.sv | s/\.d          \(hresetn\),/.d          (1'b1),/
E07 | hse_cdc.sv | s/\.clear_n    \(hist_rst_sync_n\),/.clear_n    (1'b1),/
E08 | hse_cdc.sv | s/\.bypass_n   \(host_reset_n \& hist_rst_sync_n\),/.bypass_n   (hist_rst_sync_n),/
E09 | hse_cdc.sv | s/\.d          \(hist_rst_n\),/.d          (1'b1),/
E10 | hse_cdc.sv | s/\.d          \(hist_rst_n\),/.d          (hist_side_rst_n),/
E11 | hse_cdc.sv | /u_hist_running/,/\);/s/\.clear_n    \(1'b1\),/.clear_n    (hist_rst_n),/
E12 | hse_cdc.sv | /u_hist_running/,/\);/s/\.bypass_n   \(hist_rst_n\),/.bypass_n   (1'b1),/
E13 | hse_cdc.sv | /No reset, so that a read answered/,/^  end$/{s/always_ff @\(posedge hist_clk\) begin/always_ff @(posedge hist_clk or negedge hist_side_rst_n) begin/;s/^    if \(!reg_req/    if (!hist_side_rst_n) held_rdata <= '0;\n    else if (!reg_req/}
E14 | hse_cdc.sv | s/if \(!reg_req \&\& busy \&\& reg_ack\) begin/if (!reg_req \&\& reg_ack \&\& reg_write) begin/
E15 | hse_cdc.sv | s/\$fell\(host_side_rst_n\) \&\& !scan_mode \|-> !hist_side_rst_n/$fell(host_side_rst_n) \&\& !scan_mode |-> hist_side_rst_n/
E16 | hse_reset_sample.sv | /^module hse_reset_sample/,$s/released <= stage;/released <= d;/
E17 | hse_reset_sample.sv | /^module hse_reset_sample/,$s/stage    <= d;/stage    <= 1'b1;/
E18 | hse_reset_sample.sv | /^module hse_reset_sample/,$s/\.A1 \(bypass_n\),/.A1 (d),/
E19 | hse_ahb.sv | s/assign sweep_set = sweep_done_hclk \& ~hist_reset_seen;/assign sweep_set = sweep_done_hclk;/ | without delays u_hist_running and u_host_side_reset see hist_rst_n and hist_side_rst_n change in the same time step and sample them at the same hclk edges, so the host half is cleared in the cycle in which HIST_RESET rises and cuts every pulse that the gate stops; only a late first flop in one of them parts the two, which needs a timing simulation; make sdf-mutant-e19 kills it there, where it sets the bits of a swap in flight after HIST_RESET has risen
E20 | hse_ahb.sv | s/assign sweep_set = sweep_done_hclk \& ~hist_reset_seen;/assign sweep_set = sweep_done_hclk \& hist_reset_seen;/
E21 | hse_ahb.sv | s/end else if \(sweep_set\) begin/end else if (sweep_set \&\& !(status_write \&\& hwdata[0])) begin/
E22 | hse_ahb.sv | s/end else if \(sweep_set \&\& sweep_saturated_hclk\) begin/end else if (sweep_set \&\& sweep_dropped_hclk) begin/
E23 | hse_ahb.sv | s/assign dropped_set = sweep_set \& sweep_dropped_hclk;/assign dropped_set = sweep_set \& sweep_saturated_hclk;/
