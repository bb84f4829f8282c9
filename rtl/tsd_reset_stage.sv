module tsd_reset_stage (
  input  logic clk,
  input  logic rst_n_async,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= 1'b0;
    end else begin
      stage <= rst_n_in;
    end
  end

  // shift bypass, kept as one cell so that case analysis on scan_mode finds it
  sg13g2_mux2_2 u_bypass (
    .A0 (stage),
    .A1 (rst_n_async),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
