// Skew bank for shift only: the macro is on no chain, and its output reaches
// only the functional inputs of the capture flops, which scan_en deselects.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  assign A_DOUT = 48'd0;

endmodule
