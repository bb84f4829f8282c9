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

  // correlator
  logic [HISTORY-1:0] history;
  logic [9:0]         mark_cost;
  logic               mark_hit;
  logic               mark_near;
  logic [9:0]         mark_margin;
  logic [4:0]         index_cost;
  logic [4:0]         next_index_cost;
  logic [4:0]         word_cost;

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
    .word_cost       (word_cost)
  );

  // acquisition
  logic [1:0]                 confirmed;
  logic [1:0]                 next_active;
  logic [1:0]                 next_confirmed;
  logic [1:0]                 checking;
  logic [1:0]                 confirm;
  logic [1:0]                 open;
  logic                       newest;
  logic [7:0]                 open_interval;
  logic [NUM_PHASES-1:0][9:0] open_metric;

  tsd_acquire #(
    .NUM_PHASES (NUM_PHASES)
  ) u_acquire (
    .clk             (lane_clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .field           (history[11:2]),
    .mark_near       (mark_near),
    .mark_margin     (mark_margin),
    .mark_cost       (mark_cost),
    .index_cost      (index_cost),
    .next_index_cost (next_index_cost),
    .next_active     (next_active),
    .checking        (checking),
    .confirmed       (|confirmed),
    .next_confirmed  (|next_confirmed),
    .open            (open),
    .newest          (newest),
    .open_interval   (open_interval),
    .open_metric     (open_metric)
  );

  // two candidate slots; slot 0 wins a confirmation in the same cycle
  logic [1:0]        close;
  logic [1:0]        accept;
  logic [1:0]        word_valid;
  logic [1:0][49:0]  word;
  logic [1:0]        active;
  logic [1:0][3:0]   row;
  logic [1:0]        missing;
  logic [1:0]        yielding;
  logic [1:0]        checked;
  logic [1:0]        lost;
  logic [1:0]        late;

  assign close[1] = confirm[0];
  assign close[0] = confirm[1] & ~confirm[0];

  // The newer of two candidates on one bank row sends its words to the hold
  // buffer while the older one can still pass its check, so it never
  // overwrites the older one's words. The older one's next mark, once passed
  // at no offset, or its leaving the slot releases them.
  assign yielding[0] = newest == 1'b0 & active[1] & ~confirmed[1] & ~missing[1] & row[1] == row[0];
  assign yielding[1] = newest == 1'b1 & active[0] & ~confirmed[0] & ~missing[0] & row[0] == row[1];

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    tsd_slot #(
      .NUM_PHASES (NUM_PHASES),
      .HISTORY    (HISTORY)
    ) u_slot (
      .clk            (lane_clk),
      .rst_n          (rst_n),
      .flush          (flush),
      .penalty        (penalty_q),
      .miss_limit     (miss_limit_q),
      .history        (history),
      .mark_cost      (mark_cost),
      .mark_hit       (mark_hit),
      .mark_near      (mark_near),
      .index_cost     (index_cost),
      .word_cost      (word_cost),
      .open           (open[s]),
      .open_interval  (open_interval),
      .open_metric    (open_metric),
      .close          (close[s]),
      .lost           (lost[s]),
      .late           (late[s]),
      .accept         (accept[s]),
      .active         (active[s]),
      .confirmed      (confirmed[s]),
      .row            (row[s]),
      .missing        (missing[s]),
      .next_active    (next_active[s]),
      .next_confirmed (next_confirmed[s]),
      .checking       (checking[s]),
      .checked        (checked[s]),
      .confirm        (confirm[s]),
      .word_valid     (word_valid[s]),
      .word           (word[s])
    );
  end

  // hold buffer of one candidate's first interval
  logic [4:0]  held;
  logic [3:0]  hold_write;
  logic [3:0]  hold_read;
  logic        owner;
  logic [9:0]  hold_head;
  logic        hold_clear;
  logic        release_words;
  logic        drain;
  logic [1:0]  to_hold;
  logic [1:0]  into_hold;
  logic [1:0]  direct;
  logic        store;
  logic [49:0] store_word;
  logic [49:0] drain_word;

  // A word goes to the buffer while its slot yields, and after release while
  // words of its slot are still held, so that the slot's words stay in order.
  // The buffer serves one slot at a time. A word that cannot enter it is lost
  // and closes its interval bad.
  for (genvar s = 0; s < 2; s++) begin : gen_route
    assign to_hold[s]   = yielding[s] | (held != 5'd0 & owner == 1'(s));
    assign into_hold[s] = word_valid[s] & to_hold[s] & ~hold_clear & (held == 5'd0 | owner == 1'(s)) & held != 5'd16;
    assign lost[s]      = word_valid[s] & to_hold[s] & ~into_hold[s];
    assign direct[s]    = word_valid[s] & ~to_hold[s];
    assign late[s]      = held != 5'd0 & owner == 1'(s);
  end

  // The held words are thrown away when their slot closes, opens anew, is
  // dropped or reaches its first check. At that check a buffer that has not
  // drained closes the interval bad through late.
  assign hold_clear    = flush | (held != 5'd0 & (open[owner] | ~next_active[owner] | checked[owner]));
  assign release_words = held != 5'd0 & ~yielding[owner] & ~hold_clear;
  assign drain         = release_words & ~direct[0] & ~direct[1] & ~full;

  assign store      = |into_hold;
  assign store_word = into_hold[0] ? word[0] : word[1];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= '0;
      hold_write <= '0;
      hold_read  <= '0;
      owner      <= 1'b0;
      hold_head  <= '0;
    end else if (hold_clear) begin
      held       <= '0;
      hold_write <= '0;
      hold_read  <= '0;
    end else begin
      if (store) begin
        hold_write <= hold_write + 4'd1;
        owner      <= into_hold[1];
        hold_head  <= store_word[49:40];
      end
      if (drain) begin
        hold_read <= hold_read + 4'd1;
      end
      held <= held + 5'(store) - 5'(drain);
    end
  end

  // Entries keep codeword, flags and data. Status and interval are those of
  // the candidate's first interval, the same for every held word.
  logic [15:0][39:0] hold_entry;

  for (genvar i = 0; i < 16; i++) begin : gen_hold
    logic        entry_clk;
    logic [39:0] entry;

    tsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance & store & hold_write == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= store_word[39:0];
      end
    end

    assign hold_entry[i] = entry;
  end

  assign drain_word = {hold_head, hold_entry[hold_read]};

  // one FIFO write port: slot 0, slot 1, then the buffer; a slot's word that
  // meets a full FIFO is lost, while the buffer waits
  assign accept[0]  = word_valid[0];
  assign accept[1]  = word_valid[1] & ~direct[0];
  assign write      = advance & (direct[0] | direct[1] | drain);
  assign write_data = direct[0] ? word[0] : direct[1] ? word[1] : drain_word;

endmodule
