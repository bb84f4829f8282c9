module tsd_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  sg13g2_mux2_2 u_mux (
    .A0 (func_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk)
  );

endmodule
