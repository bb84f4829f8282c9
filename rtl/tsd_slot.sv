module tsd_slot #(
  parameter int NUM_PHASES = 5,
  parameter int HISTORY    = 150
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic [5:0]                 penalty,
  input  logic [1:0]                 miss_limit,
  input  logic [HISTORY-1:0]         history,
  input  logic [9:0]                 mark_cost,
  input  logic                       mark_hit,
  input  logic                       mark_near,
  input  logic [4:0]                 index_cost,
  input  logic [4:0]                 word_cost,
  input  logic [4:0]                 word_weakest,
  input  logic                       word_strong,
  input  logic [4:0]                 fault_cap,
  input  logic [5:0]                 fault_limit,
  input  logic                       open,
  input  logic [7:0]                 open_interval,
  input  logic [1:0]                 open_failing,
  input  logic [NUM_PHASES-1:0][9:0] open_metric,
  input  logic                       close,
  input  logic                       other_open,
  input  logic                       other_active,
  input  logic                       other_settled,
  input  logic [7:0]                 other_evidence,
  input  logic                       other_written,
  input  logic [3:0]                 other_row,
  input  logic [3:0]                 other_codeword,
  input  logic                       other_guard,
  input  logic [3:0]                 other_guard_row,
  input  logic [3:0]                 other_guard_last,
  input  logic                       accept,
  output logic                       confirmed,
  output logic                       next_active,
  output logic                       next_confirmed,
  output logic                       checking,
  output logic                       confirm,
  output logic                       defer,
  output logic                       deferred,
  output logic                       next_deferred,
  output logic                       doubt,
  output logic                       own_mark,
  output logic                       settled,
  output logic [7:0]                 evidence,
  output logic                       guard,
  output logic [3:0]                 guard_row,
  output logic [3:0]                 guard_last,
  output logic                       word_valid,
  output logic [49:0]                word
);

  localparam int HALF = (NUM_PHASES - 1) / 2;
  localparam int LAST = NUM_PHASES - 1;

  localparam logic [1:0] KIND_MARK  = 2'd0;
  localparam logic [1:0] KIND_INDEX = 2'd1;
  localparam logic [1:0] KIND_WORD  = 2'd2;

  localparam logic [1:0] STATUS_NONE    = 2'b00;
  localparam logic [1:0] STATUS_BAD     = 2'b01;
  localparam logic [1:0] STATUS_CLEAN   = 2'b10;
  localparam logic [1:0] STATUS_SUSPECT = 2'b11;

  logic active;
  logic running;

  // A slot that opens while active drops its candidate in that cycle, so
  // nothing of the old one reaches the trellis, the framer or the check.
  assign running = active & ~open;

  // position of the current bit on the nominal grid
  logic [4:0] slot_index;
  logic [5:0] bit_index;
  logic [7:0] interval;
  logic       opening;

  // check of a resync field, taken one cycle after its cut
  logic              check;
  logic              check_opening;
  logic              check_good;
  logic              check_weak;
  logic              check_faults;
  logic              check_clear;
  logic              check_lead;
  logic              survive;
  logic              recentre;
  logic signed [3:0] shift;
  logic              drop;
  logic              missed;
  logic              refused;
  logic              stop;

  // A candidate also leaves when its next mark fails at every offset or its
  // word is refused. Both act a bit late, so an opening in that bit wins.
  assign stop = flush | close | drop | ((missed | refused) & ~open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index <= '0;
      bit_index  <= '0;
      interval   <= '0;
      opening    <= 1'b0;
    end else if (open) begin
      slot_index <= 5'd1;
      bit_index  <= 6'd0;
      interval   <= open_interval;
      opening    <= 1'b1;
    end else if (recentre) begin
      bit_index  <= bit_index + 6'd1 - 6'(shift);
    end else if (bit_index == 6'd32) begin
      bit_index <= 6'd0;
      if (slot_index == 5'd16) begin
        slot_index <= 5'd0;
        interval   <= interval + 8'd1;
        opening    <= 1'b0;
      end else begin
        slot_index <= slot_index + 5'd1;
      end
    end else begin
      bit_index <= bit_index + 6'd1;
    end
  end

  // Branch metric events walk across the states, one state a bit, starting
  // at the lowest offset. A slot opens nine bits after its hit, on the index
  // event of the state one bit later than the hit.
  logic [NUM_PHASES-1:0] walker;
  logic [1:0]            kind;
  logic                  start_mark;
  logic                  start_end;

  assign start_mark = slot_index == 5'd0 && bit_index == 6'(22 - HALF);
  assign start_end  = bit_index == 6'(31 - HALF);

  // The mark check leaves the traceback eight bits after the exchange of
  // slot 4. Acquisition decides a bit ahead, so it is told from the bit
  // before that exchange until the check.
  assign checking = active && !opening && slot_index == 5'd4 && bit_index >= 6'(HALF - 1) && bit_index <= 6'(HALF + 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walker <= '0;
      kind   <= KIND_MARK;
    end else if (open) begin
      walker <= NUM_PHASES'(1) << (HALF + 1);
      kind   <= KIND_INDEX;
    end else if (start_mark) begin
      walker <= NUM_PHASES'(1);
      kind   <= KIND_MARK;
    end else if (start_end) begin
      walker <= NUM_PHASES'(1);
      kind   <= slot_index == 5'd0 ? KIND_INDEX : KIND_WORD;
    end else begin
      walker <= walker << 1;
    end
  end

  logic [9:0] event_cost;

  always_comb begin
    case (kind)
      KIND_MARK:  event_cost = mark_cost;
      KIND_INDEX: event_cost = {5'd0, index_cost};
      default:    event_cost = {5'd0, word_cost};
    endcase
  end

  // mark score at or above the threshold and its seven eighths, per state, for the check
  logic [NUM_PHASES-1:0] passed;
  logic [NUM_PHASES-1:0] near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= '0;
      near   <= '0;
    end else if (kind == KIND_MARK) begin
      for (int p = 0; p < NUM_PHASES; p++) begin
        if (walker[p]) begin
          passed[p] <= mark_hit;
          near[p]   <= mark_near;
        end
      end
    end
  end

  // next mark of a candidate under seven eighths of the threshold at every offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed <= 1'b0;
    end else begin
      missed <= running && !confirmed && !opening && kind == KIND_MARK && walker[LAST] && !mark_near && near[LAST-1:0] == '0;
    end
  end

  // weakest bit of the slot's span up to the cap, and doubt from the nominal window
  logic [4:0]      span_weakest;
  logic [3:0][4:0] span_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_weakest <= '0;
    end else if (start_end) begin
      span_weakest <= fault_cap;
    end else if (kind == KIND_WORD && walker != '0 && word_weakest < span_weakest) begin
      span_weakest <= word_weakest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doubt <= 1'b0;
    end else if (open) begin
      doubt <= 1'b0;
    end else if (running && kind == KIND_WORD && walker[HALF] && word_cost != '0 && word_strong) begin
      doubt <= 1'b1;
    end
  end

  // trellis, with recentring applied one state a cycle
  logic                       exchange_in;
  logic                       stepping;
  logic                       step_up;
  logic [2:0]                 steps;
  logic [9:0]                 fill;
  logic                       load;
  logic [NUM_PHASES-1:0][9:0] load_metric;
  logic [NUM_PHASES-1:0][9:0] metric;
  logic                       exchange;
  logic [NUM_PHASES-1:0][1:0] decision;

  assign exchange_in = running && bit_index == 6'(HALF);
  assign stepping    = steps != '0;
  assign load        = open | stepping;

  // weakest bit of each slot, pushed at its exchange, so entry 3 is the slot being cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_line <= '0;
    end else if (exchange_in) begin
      span_line <= {span_line[2:0], span_weakest};
    end
  end

  for (genvar p = 0; p < NUM_PHASES; p++) begin : gen_load
    logic [9:0] above;
    logic [9:0] below;

    if (p == LAST) begin : gen_top
      assign above = fill;
    end else begin : gen_inner_above
      assign above = metric[p+1];
    end
    if (p == 0) begin : gen_bottom
      assign below = fill;
    end else begin : gen_inner_below
      assign below = metric[p-1];
    end

    always_comb begin
      if (open) begin
        load_metric[p] = open_metric[p];
      end else if (step_up) begin
        load_metric[p] = above;
      end else begin
        load_metric[p] = below;
      end
    end
  end

  tsd_trellis #(
    .NUM_PHASES (NUM_PHASES)
  ) u_trellis (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_state (walker & {NUM_PHASES{running}}),
    .event_cost  (event_cost),
    .exchange_in (exchange_in),
    .penalty     (penalty),
    .load        (load),
    .load_metric (load_metric),
    .metric      (metric),
    .exchange    (exchange),
    .decision    (decision)
  );

  // best state and confidence
  logic       decided;
  logic [3:0] best;
  logic [1:0] confidence;

  tsd_decision #(
    .NUM_PHASES (NUM_PHASES)
  ) u_decision (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample     (exchange),
    .metric     (metric),
    .penalty    (penalty),
    .valid      (decided),
    .best       (best),
    .confidence (confidence)
  );

  // survivor path, three slots back
  logic       traced;
  logic [3:0] state;
  logic [1:0] cut_confidence;

  tsd_traceback #(
    .NUM_PHASES (NUM_PHASES)
  ) u_traceback (
    .clk            (clk),
    .rst_n          (rst_n),
    .exchange       (exchange),
    .decision       (decision),
    .start          (decided),
    .best           (best),
    .confidence     (confidence),
    .recentre       (recentre),
    .shift          (shift),
    .done           (traced),
    .state          (state),
    .cut_confidence (cut_confidence)
  );

  // slot cut by the traceback that starts at this exchange
  logic [4:0] cut_slot;
  logic [7:0] cut_interval;
  logic       cut_enable;
  logic       cut_opening;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_slot     <= '0;
      cut_interval <= '0;
      cut_enable   <= 1'b0;
      cut_opening  <= 1'b0;
    end else if (open) begin
      cut_enable   <= 1'b0;
    end else if (exchange_in) begin
      cut_slot     <= slot_index >= 5'd4 ? slot_index - 5'd4 : slot_index + 5'd13;
      cut_interval <= slot_index >= 5'd4 ? interval : interval - 8'd1;
      cut_enable   <= !(opening && slot_index < 5'd4);
      cut_opening  <= opening && slot_index == 5'd4;
    end
  end

  logic cut_field;
  logic cut_word;

  assign cut_field = traced && cut_enable && cut_slot == 5'd0 && running && !stop;
  assign cut_word  = traced && cut_enable && cut_slot != 5'd0 && running && !stop;

  // close status of the previous interval, carried by codeword 0
  logic [1:0] status;
  logic [3:0] row;
  logic       row_hit;
  logic [3:0] last_mark;
  logic [1:0] misses;

  logic [7:0] index;
  logic       index_even;
  logic       pending;
  logic       moved_up;
  logic       moved_down;

  tsd_framer #(
    .NUM_PHASES (NUM_PHASES),
    .HISTORY    (HISTORY)
  ) u_framer (
    .clk          (clk),
    .rst_n        (rst_n),
    .history      (history),
    .state        (state),
    .cut          (cut_word),
    .cut_slot     (cut_slot),
    .cut_interval (cut_interval),
    .confidence   (cut_confidence),
    .status       (cut_slot == 5'd1 ? status : STATUS_NONE),
    .open         (open),
    .recentre     (recentre),
    .shift        (shift),
    .drop         (stop | open),
    .accept       (accept),
    .index        (index),
    .index_even   (index_even),
    .pending      (pending),
    .moved_up     (moved_up),
    .moved_down   (moved_down),
    .word         (word)
  );

  assign word_valid = pending & ~close & ~open & ~refused;

  // Fault cost of the words cut in the interval: each parity failure at its
  // traced offset adds the weakest bit of its slot's span. The sum stops
  // once it is over the limit, so it cannot wrap.
  logic [4:0] cut_weakest;
  logic [6:0] fault_cost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_weakest <= '0;
    end else begin
      cut_weakest <= cut_word ? span_line[3] : 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_cost <= '0;
    end else if (open || check) begin
      fault_cost <= '0;
    end else if (word[32] && fault_cost <= 7'(fault_limit)) begin
      fault_cost <= fault_cost + 7'(cut_weakest);
    end
  end

  // Moves of the traced offset from the opening mark through the words to
  // the closing mark. A false grid from copies of the field has both marks
  // at its nominal offset, so its path can leave that offset for words that
  // pass parity only by coming back, while a slip of the true grid moves
  // one way. Codeword 0 is compared with the opening mark.
  logic went_up;
  logic went_down;
  logic returned;
  logic faults_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      went_up   <= 1'b0;
      went_down <= 1'b0;
    end else if (open || check) begin
      went_up   <= 1'b0;
      went_down <= 1'b0;
    end else if (cut_word && cut_slot == 5'd1) begin
      went_up   <= went_up | (state > last_mark);
      went_down <= went_down | (state < last_mark);
    end else if (cut_word) begin
      went_up   <= went_up | moved_up;
      went_down <= went_down | moved_down;
    end
  end

  // the closing mark's move from codeword 15 counts at its own cut
  assign returned  = (went_up | moved_up) & (went_down | moved_down);
  assign faults_ok = fault_cost <= 7'(fault_limit) && !returned;

  // resync check: score at the traced offset, index parity, index one past the last
  logic passed_here;
  logic near_here;

  always_comb begin
    passed_here = passed[0];
    near_here   = near[0];
    for (int p = 1; p < NUM_PHASES; p++) begin
      if (state == 4'(p)) begin
        passed_here = passed[p];
        near_here   = near[p];
      end
    end
  end

  // A candidate also passes on a mark between seven eighths of the threshold
  // and the threshold, so one weak mark does not cost a restart an interval.
  // The interval it closes is then suspect. A mark also needs its
  // interval's fault cost within the limit and no return of its offset. A
  // confirmed slot whose mark moved is excused, because a slip fails words
  // until the path follows it, and its interval closes suspect.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check         <= 1'b0;
      check_opening <= 1'b0;
      check_good    <= 1'b0;
      check_weak    <= 1'b0;
      check_faults  <= 1'b0;
      check_clear   <= 1'b0;
    end else begin
      check         <= cut_field;
      check_opening <= cut_opening;
      check_good    <= (passed_here || (near_here && !confirmed)) && index_even && index == interval && (faults_ok || (confirmed && state != last_mark)) && (confirmed || check_lead);
      check_weak    <= !passed_here;
      check_faults  <= faults_ok;
      check_clear   <= fault_cost <= (deferred ? 7'(fault_cap[4:2]) : 7'd0);
    end
  end

  // A candidate that trails on parity a candidate of another grid, open for
  // six codeword slots, fails its check: over the same stretch of the track
  // the other grid failed fewer of its windows. A candidate that opened on
  // this one's next mark lies on its own grid. The lead is taken eight bits
  // before the cut, as for the guard.
  logic       lead;
  logic [7:0] lead_line;
  logic       on_grid;
  logic       grid_mark;

  assign check_lead = lead_line[7] || !other_settled || on_grid;
  assign settled    = active && (!opening || slot_index >= 5'd7);

  logic [1:0] limit;

  assign limit    = miss_limit == 2'd0 ? 2'd1 : miss_limit;
  assign survive  = check && !check_opening && !close && (check_good || (confirmed && misses + 2'd1 < limit));
  assign drop     = check && !check_opening && !check_good && !(confirmed && misses + 2'd1 < limit);
  assign defer    = check && !check_opening && check_good && !confirmed && !check_clear;
  assign confirm  = check && !check_opening && check_good && !confirmed && !defer;
  assign shift    = 4'(state) - 4'(HALF);
  assign recentre = survive && check_good && shift != 4'sd0;

  // acquisition reads the next state to decide a bit ahead
  always_comb begin
    if (stop) begin
      next_active    = 1'b0;
      next_confirmed = 1'b0;
    end else if (open) begin
      next_active    = 1'b1;
      next_confirmed = 1'b0;
    end else begin
      next_active    = active;
      next_confirmed = confirmed | confirm;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      confirmed <= 1'b0;
    end else begin
      active    <= next_active;
      confirmed <= next_confirmed;
    end
  end

  // A candidate with any fault cost at its first check is held unconfirmed,
  // and so is a deferred one whose interval cost over half a strong level,
  // rounded down (check_clear): each such interval closes suspect, and the candidate is
  // confirmed at the first check that holds within that bound, and dropped
  // at one that fails. The first deferral closes the other slot as a
  // confirmation does, and acquisition waits meanwhile, so no candidate
  // opens on its own grid.
  assign next_deferred = (deferred | defer) & ~stop & ~open & ~confirm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred <= 1'b0;
    end else begin
      deferred <= next_deferred;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status    <= STATUS_NONE;
      row       <= '0;
      last_mark <= '0;
      misses    <= '0;
    end else if (open) begin
      status    <= STATUS_NONE;
      row       <= open_interval[3:0];
      misses    <= '0;
    end else if (check && check_opening) begin
      last_mark <= state;
    end else if (survive) begin
      if (row_hit) begin
        status <= STATUS_BAD;
      end else if (!check_good || check_weak || !check_faults || defer || state != last_mark) begin
        status <= STATUS_SUSPECT;
      end else begin
        status <= STATUS_CLEAN;
      end
      row       <= interval[3:0];
      last_mark <= check_good ? 4'(HALF) : state;
      misses    <= check_good ? 2'd0 : misses + 2'd1;
    end
  end

  // a word of the other slot at an address this slot has written in the interval
  logic       written_any;
  logic [3:0] written_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_any  <= 1'b0;
      written_last <= '0;
    end else if (open || survive) begin
      written_any  <= 1'b0;
    end else if (cut_word) begin
      written_any  <= 1'b1;
      written_last <= 4'(cut_slot - 5'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_hit <= 1'b0;
    end else if (open || survive) begin
      row_hit <= 1'b0;
    end else if (other_written && other_row == row && written_any && other_codeword <= written_last) begin
      row_hit <= 1'b1;
    end
  end

  // Parity failures at the nominal offset since either slot last opened, each
  // up to the cap, so both slots' sums cover the same stretch of the track.
  // Each sum starts from a strong level for every window before the slot's
  // own mark that failed parity. The sum stops at 128, where two sums still
  // compare as a tie at worst.
  logic       younger;
  logic [5:0] open_prior;
  logic [5:0] prior;

  assign open_prior = (open_failing[0] ? 6'(fault_cap[4:1]) : 6'd0) + (open_failing[1] ? 6'({fault_cap[4:1], 1'b0}) : 6'd0);

  // The older slot's sum also takes a strong level for each of its last four
  // nominal windows that failed. A window that ends in the opening cycle is
  // the last of the four and takes the place of the oldest. They cover the
  // newer slot's look-back and its resync field, where a false grid from a
  // mark off the codeword grid fails.
  logic       window;
  logic       window_failed;
  logic [3:0] recent;
  logic [2:0] recent_count;
  logic [7:0] older_prior;

  assign window        = running && kind != KIND_MARK && walker[HALF];
  assign window_failed = window && kind == KIND_WORD && word_cost != '0;
  assign recent_count  = 3'(recent[0]) + 3'(recent[1]) + 3'(recent[2]) + (window ? 3'(window_failed) : 3'(recent[3]));
  assign older_prior   = 8'(prior) + 8'(recent_count) * 8'(fault_cap[4:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
    end else if (open) begin
      recent <= '0;
    end else if (window) begin
      recent <= {recent[2:0], window_failed};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior <= '0;
    end else if (open) begin
      prior <= open_prior;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evidence <= '0;
    end else if (open) begin
      evidence <= 8'(open_prior);
    end else if (other_open) begin
      evidence <= older_prior;
    end else if (running && kind == KIND_WORD && walker[HALF] && !evidence[7]) begin
      evidence <= evidence + 8'(word_cost < fault_cap ? word_cost : fault_cap);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      younger <= 1'b0;
    end else if (open) begin
      younger <= 1'b1;
    end else if (other_open) begin
      younger <= 1'b0;
    end
  end

  // The candidate that leads on parity, the older one on a tie, guards the
  // words it has written in its interval. The lead is taken eight bits
  // before the cut it acts on, where the reference model sees it.
  assign lead = !other_active || evidence < other_evidence || (evidence == other_evidence && !younger);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_line <= '0;
    end else begin
      lead_line <= {lead_line[6:0], lead};
    end
  end

  // A hit judged in the bits around this candidate's next mark lies on its
  // own grid, and the candidate's check judges it, so the hit may not take
  // the other candidate's slot while the other one leads on parity. The flag
  // is set a bit ahead from the position and lead before, so the candidate
  // term leaves a register.
  logic [6:0] mark_position;

  assign mark_position = slot_index == 5'd0 ? 7'(bit_index) : 7'(bit_index) + 7'd33;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_mark <= 1'b0;
    end else begin
      own_mark <= active && !stop && !open && !opening && other_active && !lead && slot_index <= 5'd1 && mark_position >= 7'(30 - HALF) && mark_position <= 7'(30 + HALF);
    end
  end

  // the other slot opens on a hit at this candidate's next mark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_mark <= 1'b0;
    end else begin
      grid_mark <= active && !stop && !open && !opening && slot_index <= 5'd1 && mark_position >= 7'(30 - HALF) && mark_position <= 7'(30 + HALF);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_grid <= 1'b0;
    end else if (open) begin
      on_grid <= 1'b0;
    end else if (other_open) begin
      on_grid <= grid_mark;
    end
  end

  // A word of the other candidate that would overwrite a guarded word is
  // refused at its cut, and that candidate leaves its slot.
  assign guard      = active & ~confirmed & lead_line[7] & written_any;
  assign guard_row  = row;
  assign guard_last = written_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= cut_word && other_guard && other_guard_row == cut_interval[3:0] && 4'(cut_slot - 5'd1) <= other_guard_last;
    end
  end

  // Fill for states shifted in from outside the range: the largest metric of
  // the states that stay, taken in two stages while the metrics are still.
  localparam int GROUPS = (NUM_PHASES + 3) / 4;

  logic [4*GROUPS-1:0][9:0] remaining;
  logic [GROUPS-1:0][9:0]   group_largest;
  logic [GROUPS-1:0][9:0]   group_largest_q;
  logic signed [4:0]        move;
  logic [9:0]               largest;

  function automatic logic [9:0] larger(logic [9:0] a, logic [9:0] b);
    return b > a ? b : a;
  endfunction

  assign move = 5'(state) - 5'(HALF);

  for (genvar p = 0; p < 4 * GROUPS; p++) begin : gen_remaining
    if (p < NUM_PHASES) begin : gen_state
      assign remaining[p] = $signed(5'(p)) >= move && $signed(5'(p)) <= move + 5'(LAST) ? metric[p] : 10'd0;
    end else begin : gen_empty
      assign remaining[p] = 10'd0;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    assign group_largest[g] = larger(larger(remaining[4*g], remaining[4*g+1]), larger(remaining[4*g+2], remaining[4*g+3]));
  end

  if (GROUPS == 3) begin : gen_three
    assign largest = larger(larger(group_largest_q[0], group_largest_q[1]), group_largest_q[2]);
  end else begin : gen_two
    assign largest = larger(group_largest_q[0], group_largest_q[1]);
  end

  // held while the metrics move
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_largest_q <= '0;
      fill            <= '0;
    end else if (!stepping) begin
      group_largest_q <= group_largest;
      fill            <= largest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps   <= '0;
      step_up <= 1'b0;
    end else if (stop || open) begin
      steps   <= '0;
    end else if (recentre) begin
      steps   <= shift < 0 ? 3'(-shift) : 3'(shift);
      step_up <= shift > 0;
    end else if (stepping) begin
      steps   <= steps - 3'd1;
    end
  end

endmodule
