module tsd_trellis #(
  parameter int NUM_PHASES = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [NUM_PHASES-1:0]            event_state,
  input  logic [9:0]                       event_cost,
  input  logic                             exchange_in,
  input  logic [5:0]                       penalty,
  input  logic                             load,
  input  logic [NUM_PHASES-1:0][9:0]       load_metric,
  output logic [NUM_PHASES-1:0][9:0]       metric,
  output logic                             exchange,
  output logic [NUM_PHASES-1:0][1:0]       decision
);

  localparam int LAST = NUM_PHASES - 1;

  // branch metrics, one stage ahead of the recurrence
  logic [NUM_PHASES-1:0] event_q;
  logic [9:0]            cost_q;
  logic [10:0]           cost_penalty_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q        <= '0;
      cost_q         <= '0;
      cost_penalty_q <= '0;
      exchange       <= 1'b0;
    end else begin
      event_q        <= event_state;
      cost_q         <= event_cost;
      cost_penalty_q <= {1'b0, event_cost} + {5'd0, penalty};
      exchange       <= exchange_in;
    end
  end

  // every top bit set, so every metric drops by 512 in this update
  logic                  normalize;
  logic [NUM_PHASES-1:0] top;

  for (genvar p = 0; p < NUM_PHASES; p++) begin : gen_top
    assign top[p] = metric[p][9];
  end

  assign normalize = &top;

  // Each state keeps its own metric plus the next bit's branch metric and P,
  // so the exchange finds its neighbour sums in registers. The sums are not
  // saturated: a sum at or above 1023 can never win against a metric, so the
  // choice is the same as with saturated sums.
  logic [NUM_PHASES-1:0][10:0] neighbour_sum;

  for (genvar p = 0; p < NUM_PHASES; p++) begin : gen_state
    logic [10:0] own;
    logic [9:0]  left;
    logic [9:0]  right;
    logic        left_wins;
    logic        right_wins;
    logic [9:0]  selected;
    logic [9:0]  branch;
    logic [10:0] total;
    logic [9:0]  saturated;
    logic [9:0]  chosen;
    logic [9:0]  updated;
    logic [10:0] branch_penalty;
    logic [9:0]  kept;

    assign own = {1'b0, metric[p]};

    // compare, ties go to stay and then to p-1; the traceback reads the result only at an exchange
    if (p == 0) begin : gen_first
      assign left_wins  = 1'b0;
      assign right_wins = neighbour_sum[p+1] < own;
      assign left       = '0;
      assign right      = neighbour_sum[p+1][9:0];
    end else if (p == LAST) begin : gen_last
      assign left_wins  = neighbour_sum[p-1] < own;
      assign right_wins = 1'b0;
      assign left       = neighbour_sum[p-1][9:0];
      assign right      = '0;
    end else begin : gen_inner
      assign left_wins  = (neighbour_sum[p-1] < own) & (neighbour_sum[p-1] <= neighbour_sum[p+1]);
      assign right_wins = (neighbour_sum[p+1] < own) & (neighbour_sum[p+1] < neighbour_sum[p-1]);
      assign left       = neighbour_sum[p-1][9:0];
      assign right      = neighbour_sum[p+1][9:0];
    end

    always_comb begin
      if (left_wins) begin
        selected = left;
      end else if (right_wins) begin
        selected = right;
      end else begin
        selected = metric[p];
      end
    end

    // add
    assign branch    = event_q[p] ? cost_q : 10'd0;
    assign total     = {1'b0, metric[p]} + {1'b0, branch};
    assign saturated = total[10] ? 10'h3ff : total[9:0];

    // An exchange bit never carries a branch metric, so the select and the
    // add run side by side instead of in series. A load comes first.
    always_comb begin
      if (load) begin
        chosen = load_metric[p];
      end else if (exchange) begin
        chosen = selected;
      end else begin
        chosen = saturated;
      end
    end

    assign updated        = {chosen[9] & ~(normalize & ~load), chosen[8:0]};
    assign branch_penalty = event_q[p] ? cost_penalty_q : {5'd0, penalty};
    assign kept           = {metric[p][9] & ~normalize, metric[p][8:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        metric[p]        <= '0;
        neighbour_sum[p] <= '0;
      end else begin
        metric[p]        <= updated;
        neighbour_sum[p] <= {1'b0, kept} + branch_penalty;
      end
    end

    assign decision[p] = {right_wins, left_wins};
  end

endmodule
