// ----------------------------------------------------------------------------
// hse_slot_map.sv
// Column window match and counter address of one lane
// ----------------------------------------------------------------------------

module hse_slot_map
  import hse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SLOTS-1:0][COL_W-1:0] win_first,
  input  logic [SLOTS-1:0][COL_W-1:0] win_last,
  input  logic [SLOTS-1:0]            win_enable,
  input  logic                        count_enable,
  input  logic                        in_valid,
  input  logic [COL_W-1:0]            in_col,
  input  logic [ROW_W-1:0]            in_row,
  input  logic                        in_wave_end,
  input  logic                        in_frame_end,
  output logic                        in_ready,
  output logic                        out_valid,
  output logic                        out_hit,
  output logic [BANK_W-1:0]           out_bank,
  output logic [WORD_W-1:0]           out_word,
  output logic                        out_half,
  output logic                        out_wave_end,
  output logic                        out_frame_end,
  input  logic                        out_ready,
  output logic                        drop_pulse
);

  // --------------------------------------------------------------------------
  // Window match
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]  in_window;
  logic [SLOT_W-1:0] slot;
  logic              matched;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      in_window[k] = win_enable[k] & (in_col >= win_first[k]) & (in_col <= win_last[k]);
    end
  end

  // Lowest window wins
  always_comb begin
    slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (in_window[k]) begin
        slot = SLOT_W'(k);
      end
    end
  end

  assign matched = |in_window;

  // --------------------------------------------------------------------------
  // Beat decision
  // --------------------------------------------------------------------------

  logic marker;
  logic load;
  logic pass;

  // The beat behind a frame-end marker is not taken in the cycle the marker
  // leaves. It waits in the lane FIFO, which the frame-done hold stops from
  // the next cycle, so that it is judged under the next frame enable.
  assign in_ready = ~out_valid | (out_ready & ~out_frame_end);

  assign marker = in_wave_end | in_frame_end;
  assign load   = in_valid & in_ready;
  assign pass   = marker | (count_enable & matched);

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_hit       <= 1'b0;
      out_bank      <= '0;
      out_word      <= '0;
      out_half      <= 1'b0;
      out_wave_end  <= 1'b0;
      out_frame_end <= 1'b0;
      drop_pulse    <= 1'b0;
    end else begin
      if (load) begin
        out_valid     <= pass;
        out_hit       <= ~marker;
        out_bank      <= in_row[3:1] ^ slot[BANK_W-1:0];
        out_word      <= {slot, in_row[ROW_W-1:4]};
        out_half      <= in_row[0];
        out_wave_end  <= in_wave_end;
        out_frame_end <= in_frame_end;
      end else if (out_ready) begin
        out_valid     <= 1'b0;
      end
      drop_pulse <= load & ~marker & count_enable & ~matched;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  held_beat_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    out_valid && !out_ready |=> out_valid && $stable({out_hit, out_bank, out_word, out_half, out_wave_end, out_frame_end})
  );

endmodule
