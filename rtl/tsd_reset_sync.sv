module tsd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // shift bypass, kept as one cell so that case analysis on scan_mode finds it
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (rst_n_async),
    .S  (scan_mode),
    .X  (rst_n_sync)
  );

endmodule
