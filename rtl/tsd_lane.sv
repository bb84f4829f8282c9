module tsd_lane #(
  parameter int NUM_PHASES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [5:0]  soft_value,
  input  logic        valid,
  input  logic [9:0]  threshold,
  input  logic [5:0]  penalty,
  input  logic [1:0]  miss_limit,
  input  logic        full,
  output logic        write,
  output logic [49:0] write_data
);

  // the framer cuts each slot a fixed time after its exchange, which sets the history length
  localparam int HALF    = (NUM_PHASES - 1) / 2;
  localparam int HISTORY = ($clog2(NUM_PHASES) + 1) / 2 + 141 + 2 * HALF;

  // input stage, on the free-running clock
  logic       valid_q;
  logic       hard;
  logic [4:0] magnitude;
  logic       minus_full;

  tsd_input_stage u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .soft_value (soft_value),
    .valid      (valid),
    .flush      (flush),
    .valid_q    (valid_q),
    .hard       (hard),
    .magnitude  (magnitude),
    .minus_full (minus_full)
  );

  // the lane advances one bit on each valid cycle, and on every cycle of a flush
  logic advance;
  logic lane_clk;

  assign advance = valid_q | flush;

  tsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Settings are copied on every group clock edge. The cfg_ fields change
  // only while the group is in reset, so the copies have settled before the
  // lanes leave reset, and the lanes never read a port that crosses clocks.
  logic [9:0] threshold_q;
  logic [5:0] penalty_q;
  logic [1:0] miss_limit_q;

  always_ff @(posedge clk) begin
    threshold_q  <= threshold;
    penalty_q    <= penalty;
    miss_limit_q <= miss_limit;
  end

  // seven eighths of the threshold, for a near hit and a candidate's mark check
  logic [9:0] near_threshold;

  always_ff @(posedge clk) begin
    near_threshold <= threshold_q - (threshold_q >> 3);
  end

  // largest cost of one parity failure and the fault cost an interval may hold, two and three strong levels
  logic [4:0] fault_cap;
  logic [5:0] fault_limit;

  always_ff @(posedge clk) begin
    fault_cap   <= {threshold_q[9:6], 1'b0};
    fault_limit <= 6'(threshold_q[9:6]) + {1'b0, threshold_q[9:6], 1'b0};
  end

  // correlator
  logic [HISTORY-1:0] history;
  logic [9:0]         mark_cost;
  logic               mark_hit;
  logic               mark_near;
  logic [9:0]         mark_margin;
  logic [4:0]         index_cost;
  logic [4:0]         next_index_cost;
  logic [4:0]         word_cost;
  logic [4:0]         word_weakest;
  logic               word_strong;

  tsd_correlator #(
    .HISTORY (HISTORY)
  ) u_correlator (
    .clk             (lane_clk),
    .rst_n           (rst_n),
    .hard            (hard),
    .magnitude       (magnitude),
    .minus_full      (minus_full),
    .threshold       (threshold_q),
    .near_threshold  (near_threshold),
    .history         (history),
    .mark_cost       (mark_cost),
    .mark_hit        (mark_hit),
    .mark_near       (mark_near),
    .mark_margin     (mark_margin),
    .index_cost      (index_cost),
    .next_index_cost (next_index_cost),
    .word_cost       (word_cost),
    .word_weakest    (word_weakest),
    .word_strong     (word_strong)
  );

  // acquisition
  logic [1:0]                 confirmed;
  logic [1:0]                 next_active;
  logic [1:0]                 next_confirmed;
  logic [1:0]                 checking;
  logic [1:0]                 doubt;
  logic [1:0]                 own_mark;
  logic [1:0]                 confirm;
  logic [1:0]                 defer;
  logic [1:0]                 deferred;
  logic [1:0]                 next_deferred;
  logic [1:0]                 open;
  logic [7:0]                 open_interval;
  logic [1:0]                 open_failing;
  logic [NUM_PHASES-1:0][9:0] open_metric;

  tsd_acquire #(
    .NUM_PHASES (NUM_PHASES)
  ) u_acquire (
    .clk             (lane_clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .field           (history[11:2]),
    .preceding       (history[133:35]),
    .mark_hit        (mark_hit),
    .mark_near       (mark_near),
    .mark_margin     (mark_margin),
    .mark_cost       (mark_cost),
    .index_cost      (index_cost),
    .next_index_cost (next_index_cost),
    .next_active     (next_active),
    .checking        (checking),
    .doubt           (doubt),
    .own_mark        (own_mark),
    .confirmed       (|{confirmed, deferred}),
    .next_confirmed  (|{next_confirmed, next_deferred}),
    .open            (open),
    .open_interval   (open_interval),
    .open_failing    (open_failing),
    .open_metric     (open_metric)
  );

  // two candidate slots; slot 0 wins a confirmation in the same cycle
  logic [1:0]        close;
  logic [1:0]        accept;
  logic [1:0]        word_valid;
  logic [1:0][49:0]  word;
  logic              written;
  logic [1:0]        guard;
  logic [1:0][3:0]   guard_row;
  logic [1:0][3:0]   guard_last;
  logic [1:0][7:0]   evidence;
  logic [1:0]        settled;

  assign close[1] = confirm[0] | defer[0];
  assign close[0] = (confirm[1] | defer[1]) & ~(confirm[0] | defer[0]);

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    tsd_slot #(
      .NUM_PHASES (NUM_PHASES),
      .HISTORY    (HISTORY)
    ) u_slot (
      .clk              (lane_clk),
      .rst_n            (rst_n),
      .flush            (flush),
      .penalty          (penalty_q),
      .miss_limit       (miss_limit_q),
      .history          (history),
      .mark_cost        (mark_cost),
      .mark_hit         (mark_hit),
      .mark_near        (mark_near),
      .index_cost       (index_cost),
      .word_cost        (word_cost),
      .word_weakest     (word_weakest),
      .word_strong      (word_strong),
      .fault_cap        (fault_cap),
      .fault_limit      (fault_limit),
      .open             (open[s]),
      .open_interval    (open_interval),
      .open_failing     (open_failing),
      .open_metric      (open_metric),
      .close            (close[s]),
      .other_open       (open[1-s]),
      .other_active     (next_active[1-s]),
      .other_settled    (settled[1-s]),
      .other_evidence   (evidence[1-s]),
      .other_written    (written && accept[1-s]),
      .other_row        (word[1-s][43:40]),
      .other_codeword   (word[1-s][39:36]),
      .other_guard      (guard[1-s]),
      .other_guard_row  (guard_row[1-s]),
      .other_guard_last (guard_last[1-s]),
      .accept           (accept[s]),
      .confirmed        (confirmed[s]),
      .next_active      (next_active[s]),
      .next_confirmed   (next_confirmed[s]),
      .checking         (checking[s]),
      .confirm          (confirm[s]),
      .defer            (defer[s]),
      .deferred         (deferred[s]),
      .next_deferred    (next_deferred[s]),
      .doubt            (doubt[s]),
      .own_mark         (own_mark[s]),
      .settled          (settled[s]),
      .evidence         (evidence[s]),
      .guard            (guard[s]),
      .guard_row        (guard_row[s]),
      .guard_last       (guard_last[s]),
      .word_valid       (word_valid[s]),
      .word             (word[s])
    );
  end

  // one FIFO write port, slot 0 first; a word that meets a full FIFO is lost
  assign accept[0]  = word_valid[0];
  assign accept[1]  = word_valid[1] & ~word_valid[0];
  assign write      = advance & (|word_valid);
  assign write_data = word_valid[0] ? word[0] : word[1];
  assign written    = ~full;

endmodule
