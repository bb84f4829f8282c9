module tsd_decision #(
  parameter int NUM_PHASES = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       sample,
  input  logic [NUM_PHASES-1:0][9:0] metric,
  input  logic [5:0]                 penalty,
  output logic                       valid,
  output logic [3:0]                 best,
  output logic [1:0]                 confidence
);

  localparam int LEVELS = $clog2(NUM_PHASES);
  localparam int LEAVES = 1 << LEVELS;

  // Each node keeps the lowest metric, its state and the second-lowest metric.
  // Bit 10 marks an empty entry, which loses every comparison.
  typedef struct packed {
    logic [10:0] lowest;
    logic [10:0] second;
    logic [3:0]  state;
  } node_t;

  function automatic node_t merge(node_t low, node_t high);
    node_t result;
    // the lower states win a tie
    if (high.lowest < low.lowest) begin
      result.lowest = high.lowest;
      result.state  = high.state;
      result.second = low.lowest < high.second ? low.lowest : high.second;
    end else begin
      result.lowest = low.lowest;
      result.state  = low.state;
      result.second = high.lowest < low.second ? high.lowest : low.second;
    end
    return result;
  endfunction

  node_t leaf [LEAVES];

  for (genvar i = 0; i < LEAVES; i++) begin : gen_leaf
    if (i < NUM_PHASES) begin : gen_state
      assign leaf[i] = {1'b0, metric[i], 11'h400, 4'(i)};
    end else begin : gen_empty
      assign leaf[i] = {11'h400, 11'h400, 4'(i)};
    end
  end

  // two tree levels a cycle, the first two taken in the sampling cycle
  localparam int STAGES = (LEVELS + 1) / 2;

  logic [STAGES-1:0] stage_valid;

  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    for (genvar i = 0; i < (LEAVES >> (l + 1)); i++) begin : gen_node
      node_t merged;
      node_t node;

      if (l == 0) begin : gen_first
        assign merged = merge(leaf[2*i], leaf[2*i+1]);
      end else begin : gen_next
        assign merged = merge(gen_level[l-1].gen_node[2*i].node, gen_level[l-1].gen_node[2*i+1].node);
      end

      if (l % 2 == 1 || l == LEVELS - 1) begin : gen_register
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            node <= '0;
          end else begin
            node <= merged;
          end
        end
      end else begin : gen_pass
        assign node = merged;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], sample};
    end
  end

  // margin against P, 3P/4 and P/2
  node_t      root;
  logic [9:0] margin;

  assign root   = gen_level[LEVELS-1].gen_node[0].node;
  assign margin = root.second[9:0] - root.lowest[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid      <= 1'b0;
      best       <= '0;
      confidence <= '0;
    end else begin
      valid <= stage_valid[STAGES-1];
      best  <= root.state;
      if (margin >= {4'd0, penalty}) begin
        confidence <= 2'd3;
      end else if (margin >= {4'd0, penalty - {2'd0, penalty[5:2]}}) begin
        confidence <= 2'd2;
      end else if (margin >= {5'd0, penalty[5:1]}) begin
        confidence <= 2'd1;
      end else begin
        confidence <= 2'd0;
      end
    end
  end

endmodule
