module tsd_event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic [16:0] sum;

  assign sum = (clear ? 17'd0 : {1'b0, count}) + {{(17-STEP_WIDTH){1'b0}}, step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= sum[16] ? 16'hffff : sum[15:0];
    end
  end

endmodule
