// ----------------------------------------------------------------------------
// hse_count_ram.sv
// Two-port counter macro of one bank
// ----------------------------------------------------------------------------

module hse_count_ram
  import hse_pkg::*;
(
  input  logic              clk,
  input  logic              a_men,
  input  logic              a_ren,
  input  logic [WORD_W-1:0] a_addr,
  output logic [DATA_W-1:0] a_dout,
  input  logic              b_men,
  input  logic              b_wen,
  input  logic [WORD_W-1:0] b_addr,
  input  logic [DATA_W-1:0] b_din
);

  // Port A reads and port B writes, so the write side of A and the read
  // side of B are tied off. A_DLY and B_DLY stay at 1 as the kit asks.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       ({DATA_W{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({DATA_W{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({WORD_W{1'b0}}),
    .A_BIST_DIN  ({DATA_W{1'b0}}),
    .A_BIST_BM   ({DATA_W{1'b0}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({DATA_W{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({WORD_W{1'b0}}),
    .B_BIST_DIN  ({DATA_W{1'b0}}),
    .B_BIST_BM   ({DATA_W{1'b0}})
  );

endmodule
