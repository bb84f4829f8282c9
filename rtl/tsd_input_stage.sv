module tsd_input_stage (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] soft_value,
  input  logic       valid,
  input  logic       flush,
  output logic       valid_q,
  output logic       hard,
  output logic [4:0] magnitude,
  output logic       minus_full
);

  logic [5:0] soft_q;
  logic [5:0] value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_q  <= '0;
      valid_q <= 1'b0;
    end else begin
      soft_q  <= soft_value;
      valid_q <= valid;
    end
  end

  // a flush feeds zero bits, which agree with nothing and cost nothing
  assign value = flush ? 6'd0 : soft_q;

  // hard decision and reliability, -32 saturates to 31
  assign hard       = value[5];
  assign minus_full = value == 6'b100000;

  always_comb begin
    if (minus_full) begin
      magnitude = 5'd31;
    end else if (value[5]) begin
      magnitude = 5'(-value);
    end else begin
      magnitude = value[4:0];
    end
  end

endmodule
