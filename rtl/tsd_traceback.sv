module tsd_traceback #(
  parameter int NUM_PHASES = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       exchange,
  input  logic [NUM_PHASES-1:0][1:0] decision,
  input  logic                       start,
  input  logic [3:0]                 best,
  input  logic [1:0]                 confidence,
  input  logic                       recentre,
  input  logic signed [3:0]          shift,
  output logic                       done,
  output logic [3:0]                 state,
  output logic [1:0]                 cut_confidence
);

  localparam int DEPTH = 3;

  // decisions of the last exchanges, newest first
  logic [DEPTH:0][NUM_PHASES-1:0][1:0] record;
  logic [DEPTH:0]                      earlier;
  logic signed [3:0]                   moved;
  logic [DEPTH:0][1:0]                 margin_code;

  // Records taken before a recentring stay as they are. They are read through
  // the shift, and a step that would leave the range stops at its edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record  <= '0;
      earlier <= '0;
      moved   <= '0;
    end else if (exchange) begin
      record  <= {record[DEPTH-1:0], decision};
      earlier <= {earlier[DEPTH-1:0], 1'b0};
    end else if (recentre) begin
      earlier <= '1;
      moved   <= shift;
    end
  end

  // the confidence travels with its slot until the slot is cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      margin_code <= '0;
    end else if (start) begin
      margin_code <= {margin_code[DEPTH-1:0], confidence};
    end
  end

  assign cut_confidence = margin_code[DEPTH];

  // one step a cycle through records 1 to 3
  logic [DEPTH-1:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[DEPTH-2:0], start};
    end
  end

  assign done = step[DEPTH-1];

  logic [3:0]                 current;
  logic [1:0]                 entry;
  logic [NUM_PHASES-1:0][1:0] chosen;
  logic [NUM_PHASES-1:0][1:0] shifted;
  logic [NUM_PHASES-1:0][1:0] lookup;
  logic [1:0]                 direction;

  assign current = start ? best : state;

  always_comb begin
    if (start) begin
      entry = 2'd1;
    end else if (step[0]) begin
      entry = 2'd2;
    end else begin
      entry = 2'd3;
    end
  end

  assign chosen = record[entry];

  // an earlier record read in the current frame; states outside its range stay
  always_comb begin
    for (int s = 0; s < NUM_PHASES; s++) begin
      shifted[s] = 2'b00;
      for (int p = 0; p < NUM_PHASES; p++) begin
        if ($signed(6'(p)) == $signed(6'(s)) + 6'(moved)) begin
          shifted[s] = chosen[p];
        end
      end
    end
  end

  assign lookup = earlier[entry] ? shifted : chosen;

  always_comb begin
    direction = lookup[0];
    for (int s = 1; s < NUM_PHASES; s++) begin
      if (current == 4'(s)) begin
        direction = lookup[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (start || step[DEPTH-2:0] != '0) begin
      if (direction == 2'b01 && current != 4'd0) begin
        state <= current - 4'd1;
      end else if (direction == 2'b10 && current != 4'(NUM_PHASES - 1)) begin
        state <= current + 4'd1;
      end else begin
        state <= current;
      end
    end
  end

endmodule
