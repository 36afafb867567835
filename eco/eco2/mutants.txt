# ------------------------------------------------------------------------------
# mutants.txt
# Single changes of the ECO 2 logic
# ------------------------------------------------------------------------------

# name | file | sed expression | reason it survives, where it is expected to
D01 | hse_result_buf.sv | s/if \(swap_drop\) begin/if (1'b0) begin/
D02 | hse_result_buf.sv | s/if \(swap_drop\) begin/if (swap_pending) begin/
D03 | hse_result_buf.sv | s/if \(swap_drop\) begin/if (swap_drop \&\& !swap_now) begin/ | swap_now and swap_drop never meet, as the assertion drop_apart_from_swap holds, so the set needs no priority
D04 | hse_result_buf.sv | s/end else if \(swap_now\) begin/end else if (1'b0) begin/
D05 | hse_result_buf.sv | s/end else if \(swap_now\) begin/end else if (last_write) begin/
D06 | hse_result_buf.sv | s/end else if \(swap_now\) begin/end else if (sweep_done) begin/ | the record is then cleared one cycle late, after the flip has loaded held_dropped from sweep_dropped, and no drop can come in that cycle because the swap cleared swap_pending
D07 | hse_result_buf.sv | s/^      drop_seen     <= 1'b0;$//
D08 | hse_result_buf.sv | s/^      sweep_dropped <= 1'b0;$// | sweep_dropped takes drop_seen at the first hist_clk edge after the reset, and held_dropped loads it only with sweep_done, which comes at least an init pass later
D09 | hse_result_buf.sv | s/sweep_dropped <= drop_seen;/sweep_dropped <= 1'b0;/
D10 | hse_result_buf.sv | s/sweep_dropped <= drop_seen;/sweep_dropped <= swap_drop;/
D11 | hse_cdc.sv | s/held_dropped   <= sweep_dropped;/held_dropped   <= 1'b0;/
D12 | hse_cdc.sv | s/held_dropped   <= sweep_dropped;/held_dropped   <= sweep_saturated;/
D13 | hse_cdc.sv | s/assign sweep_dropped_hclk   = held_dropped;/assign sweep_dropped_hclk   = sweep_dropped;/
D14 | hse_ahb.sv | s/assign dropped_set = sweep_done_hclk & sweep_dropped_hclk;/assign dropped_set = sweep_dropped_hclk;/
D15 | hse_ahb.sv | s/assign dropped_set = sweep_done_hclk & sweep_dropped_hclk;/assign dropped_set = sweep_done_hclk;/
D16 | hse_ahb.sv | s/dropped_status <= 1'b1;/dropped_status <= 1'b0;/
D17 | hse_ahb.sv | s/end else if \(dropped_set\) begin/end else if (dropped_set \&\& !(status_write \&\& hwdata[2])) begin/
D18 | hse_ahb.sv | s/status_write && hwdata\[2\]/status_write \&\& hwdata[1]/
D19 | hse_ahb.sv | /if \(!hresetn\) begin/{n;s/^      dropped_status <= 1'b0;$//}
D20 | hse_ahb.sv | s/^      dropped_enable   <= 1'b0;$//
D21 | hse_ahb.sv | s/dropped_enable   <= hwdata\[2\];/dropped_enable   <= hwdata[1];/
D22 | hse_ahb.sv | s/\| \(dropped_status & dropped_enable\);/| (dropped_status \& saturated_enable);/
D23 | hse_ahb.sv | s/\| \(dropped_status & dropped_enable\);/| 1'b0;/
D24 | hse_ahb.sv | s/= \{dropped_status, saturated_status, irq_status\};/= {1'b0, saturated_status, irq_status};/
D25 | hse_ahb.sv | s/= \{dropped_enable, saturated_enable, irq_enable\};/= {1'b0, saturated_enable, irq_enable};/
D26 | hse.sv | s/\.sweep_dropped        \(sweep_dropped\)/.sweep_dropped        (sweep_saturated)/
