module tsd_correlator #(
  parameter int HISTORY = 150
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hard,
  input  logic [4:0]         magnitude,
  input  logic               minus_full,
  input  logic [9:0]         threshold,
  input  logic [9:0]         near_threshold,
  output logic [HISTORY-1:0] history,
  output logic [9:0]         mark_cost,
  output logic               mark_hit,
  output logic               mark_near,
  output logic [9:0]         mark_margin,
  output logic [4:0]         index_cost,
  output logic [4:0]         next_index_cost,
  output logic [4:0]         word_cost,
  output logic [4:0]         word_weakest,
  output logic               word_strong
);

  // the newest bit is at index 0, and mark bit i is the one sent i bits before the last
  localparam logic [23:0] MARK = 24'h15836F;

  logic [32:0][4:0] reliability;
  logic [23:0]      minus_history;
  logic [9:0]       total;
  logic             index_parity;
  logic             word_parity;

  // sliding window: hard bits, magnitudes, -32 flags, sum of absolute values, parities
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history       <= '0;
      reliability   <= '0;
      minus_history <= '0;
      total         <= '0;
      index_parity  <= 1'b0;
      word_parity   <= 1'b0;
    end else begin
      history       <= {history[HISTORY-2:0], hard};
      reliability   <= {reliability[31:0], magnitude};
      minus_history <= {minus_history[22:0], minus_full};
      total         <= total + 10'(magnitude) + 10'(minus_full) - 10'(reliability[23]) - 10'(minus_history[23]);
      index_parity  <= index_parity ^ hard ^ history[8];
      word_parity   <= word_parity ^ hard ^ history[32];
    end
  end

  // stage 1: mismatch costs in groups of four, -32 count, minimum magnitudes in groups of eight
  logic [23:0][4:0] mismatch;
  logic [5:0][6:0]  partial;
  logic [3:0]       minus_count;
  logic [3:0][4:0]  group_minimum;

  for (genvar i = 0; i < 24; i++) begin : gen_mismatch
    assign mismatch[i] = history[i] != MARK[i] ? reliability[i] : 5'd0;
  end

  for (genvar g = 0; g < 6; g++) begin : gen_partial
    assign partial[g] = (7'(mismatch[4*g]) + 7'(mismatch[4*g+1])) + (7'(mismatch[4*g+2]) + 7'(mismatch[4*g+3]));
  end

  // a mismatched -32 counts 32 in the score but 31 in the cost
  logic [23:0]      minus_mismatch;
  logic [11:0][1:0] minus_pair;
  logic [5:0][2:0]  minus_quad;

  assign minus_mismatch = minus_history & ~MARK;

  for (genvar k = 0; k < 12; k++) begin : gen_minus_pair
    assign minus_pair[k] = 2'(minus_mismatch[2*k]) + 2'(minus_mismatch[2*k+1]);
  end

  for (genvar k = 0; k < 6; k++) begin : gen_minus_quad
    assign minus_quad[k] = 3'(minus_pair[2*k]) + 3'(minus_pair[2*k+1]);
  end

  assign minus_count = (4'(minus_quad[0]) + 4'(minus_quad[1])) + (4'(minus_quad[2]) + 4'(minus_quad[3])) + (4'(minus_quad[4]) + 4'(minus_quad[5]));

  function automatic logic [4:0] smaller(logic [4:0] a, logic [4:0] b);
    return b < a ? b : a;
  endfunction

  for (genvar g = 0; g < 4; g++) begin : gen_group
    logic [4:0] quarter0;
    logic [4:0] quarter1;
    logic [4:0] quarter2;
    logic [4:0] quarter3;

    assign quarter0         = smaller(reliability[8*g], reliability[8*g+1]);
    assign quarter1         = smaller(reliability[8*g+2], reliability[8*g+3]);
    assign quarter2         = smaller(reliability[8*g+4], reliability[8*g+5]);
    assign quarter3         = smaller(reliability[8*g+6], reliability[8*g+7]);
    assign group_minimum[g] = smaller(smaller(quarter0, quarter1), smaller(quarter2, quarter3));
  end

  logic [5:0][6:0] partial_q;
  logic [3:0]      minus_count_q;
  logic [9:0]      total_q;
  logic [3:0][4:0] group_minimum_q;
  logic [4:0]      ninth_q;
  logic [4:0]      last_q;
  logic            index_parity_q;
  logic            word_parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_q       <= '0;
      minus_count_q   <= '0;
      total_q         <= '0;
      group_minimum_q <= '0;
      ninth_q         <= '0;
      last_q          <= '0;
      index_parity_q  <= 1'b0;
      word_parity_q   <= 1'b0;
    end else begin
      partial_q       <= partial;
      minus_count_q   <= minus_count;
      total_q         <= total;
      group_minimum_q <= group_minimum;
      ninth_q         <= reliability[8];
      last_q          <= reliability[32];
      index_parity_q  <= index_parity;
      word_parity_q   <= word_parity;
    end
  end

  // stage 2: mark cost, score offset, window minima
  logic [9:0]         cost;
  logic signed [12:0] offset;
  logic signed [12:0] near_offset;
  logic [4:0]         index_minimum;
  logic [4:0]         low_minimum;
  logic [4:0]         high_minimum;
  logic [4:0]         word_minimum;

  assign cost = (10'(partial_q[0]) + 10'(partial_q[1])) + (10'(partial_q[2]) + 10'(partial_q[3])) + (10'(partial_q[4]) + 10'(partial_q[5]));

  assign offset        = $signed({3'd0, total_q}) - $signed({3'd0, threshold}) - $signed({8'd0, minus_count_q, 1'b0});
  assign near_offset   = $signed({3'd0, total_q}) - $signed({3'd0, near_threshold}) - $signed({8'd0, minus_count_q, 1'b0});
  assign index_minimum = smaller(group_minimum_q[0], ninth_q);
  assign low_minimum   = smaller(group_minimum_q[0], group_minimum_q[1]);
  assign high_minimum  = smaller(group_minimum_q[2], group_minimum_q[3]);
  assign word_minimum  = smaller(smaller(low_minimum, high_minimum), last_q);

  logic [9:0]         cost_q;
  logic signed [12:0] offset_q;
  logic signed [12:0] near_offset_q;
  logic [4:0]         index_minimum_q;
  logic [4:0]         word_minimum_q;
  logic               index_parity_qq;
  logic               word_parity_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_q          <= '0;
      offset_q        <= '0;
      near_offset_q   <= '0;
      index_minimum_q <= '0;
      word_minimum_q  <= '0;
      index_parity_qq <= 1'b0;
      word_parity_qq  <= 1'b0;
    end else begin
      cost_q          <= cost;
      offset_q        <= offset;
      near_offset_q   <= near_offset;
      index_minimum_q <= index_minimum;
      word_minimum_q  <= word_minimum;
      index_parity_qq <= index_parity_q;
      word_parity_qq  <= word_parity_q;
    end
  end

  // stage 3: score against threshold, parity costs; the index field has even parity, a codeword odd
  logic signed [12:0] margin;
  logic signed [12:0] near_margin;

  assign margin          = offset_q - $signed({2'd0, cost_q, 1'b0});
  assign near_margin     = near_offset_q - $signed({2'd0, cost_q, 1'b0});
  assign next_index_cost = index_parity_qq ? index_minimum_q : 5'd0;

  // Hits are ranked by the score above seven eighths of the threshold,
  // which orders them as their scores do and fits 10 bits. A window is
  // strong when its weakest bit reaches a sixty-fourth of the threshold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_cost    <= '0;
      mark_hit     <= 1'b0;
      mark_near    <= 1'b0;
      mark_margin  <= '0;
      index_cost   <= '0;
      word_cost    <= '0;
      word_weakest <= '0;
      word_strong  <= 1'b0;
    end else begin
      mark_cost    <= cost_q;
      mark_hit     <= margin >= 0;
      mark_near    <= near_margin >= 0;
      mark_margin  <= near_margin[9:0];
      index_cost   <= next_index_cost;
      word_cost    <= word_parity_qq ? 5'd0 : word_minimum_q;
      word_weakest <= word_minimum_q;
      word_strong  <= word_minimum_q >= 5'(threshold[9:6]);
    end
  end

endmodule
