`timescale 1ns/1ps

module tsd_tb;
  import tsd_tb_pkg::*;

  logic        core_clk;
  logic        scan_clk;
  logic [3:0]  grp_clk;
  logic        rst_n;
  logic [23:0] grp_soft [4];
  logic [3:0]  grp_valid;
  logic [3:0]  grp_lock;
  logic        out_valid;
  logic [47:0] out_data;
  logic        out_ready;
  logic        cmd_valid;
  logic [15:0] cmd_data;
  logic        cmd_ready;
  logic        scan_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  tsd_top dut (
    .grp_clk0   (grp_clk[0]),
    .grp_clk1   (grp_clk[1]),
    .grp_clk2   (grp_clk[2]),
    .grp_clk3   (grp_clk[3]),
    .core_clk   (core_clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .grp0_soft  (grp_soft[0]),
    .grp0_valid (grp_valid[0]),
    .grp0_lock  (grp_lock[0]),
    .grp1_soft  (grp_soft[1]),
    .grp1_valid (grp_valid[1]),
    .grp1_lock  (grp_lock[1]),
    .grp2_soft  (grp_soft[2]),
    .grp2_valid (grp_valid[2]),
    .grp2_lock  (grp_lock[2]),
    .grp3_soft  (grp_soft[3]),
    .grp3_valid (grp_valid[3]),
    .grp3_lock  (grp_lock[3]),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string       test_name;
  int unsigned seed;
  real         core_period;
  real         group_period [4];
  real         core_clock_period;
  real         group_clock_period [4];
  bit          capture_clocks;
  real         limit_ns;
  int          valid_gap_pct;
  bit          scan_clock_on;
  int          error_count;
  int          first_index;
  int          stall_intervals;
  int          silent_intervals;

  // The bench works on scan_clk in capture mode, while the functional
  // clocks run at their own periods and must reach no register.
  logic        bench_clk;
  logic [3:0]  bench_grp_clk;

  assign bench_clk = capture_clocks ? scan_clk : core_clk;
  assign bench_grp_clk = capture_clocks ? {4{scan_clk}} : grp_clk;

  // clock and input control
  logic [3:0]  clock_enable;
  logic [3:0]  clock_stopped;
  logic [3:0]  valid_hold;
  bit          core_hold;
  bit          silent [16];
  real         silent_until [16];

  // output ready control
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_RESPONSES} ready_mode_t;
  ready_mode_t ready_mode;
  int          ready_pct;
  logic        ready_reg;
  bit          response_due;

  assign out_ready = (ready_mode == READY_RESPONSES) ? (out_valid & (out_data[47] | response_due)) : ready_reg;

  // track generators
  longint       tr_abs [16];
  int           tr_pos [16];
  logic [3:0]   valid_plan;
  longint       start_position [16];
  int           lag_track;
  int           lag_intervals;
  bit           start_request [16];
  longint       skip_request [16];
  int           jump_request [16];
  real          accept_from [4];

  // reference-model cases replayed through one group
  bit           case_mode;
  int           case_group;
  logic         case_valid;
  logic [5:0]   case_value [4];
  logic [31:0]  case_soft [40000];
  logic [63:0]  case_expect [4096];
  int           case_next [4];
  int           case_end [4];
  int           case_required [4];
  bit           case_started [4];
  int           case_errors;

  // planned impairments
  longint       impair_base;
  int           impair_round;
  longint       plant_abs [16];
  int           plant_slot [16];
  longint       acq_drop_abs [16];
  int           acq_drop_from [16];
  int           fixed_magnitude;
  longint       dim_abs [16] = '{default: -1};
  int           dim_magnitude;
  longint       pair_abs [16] = '{default: -1};

  // copies of the resync field in the data
  longint       copy_abs [16][COPY_SLOTS];
  int           copy_start [16][COPY_SLOTS];
  logic [7:0]   copy_index [16][COPY_SLOTS];
  int           copy_every_bit [16];
  bit           copy_request [16];

  // gaussian noise on the soft values, one strong bit error, and the
  // interval whose copy has its grid's windows kept at odd parity
  real          noise_sigma [16] = '{default: 0.0};
  longint       error_abs [16] = '{default: -1};
  int           error_bit [16];
  longint       grid_abs [16] = '{default: -1};
  int           grid_bit [16];

  // what was sent, per track and interval
  longint       hist_abs [16][HISTORY];
  logic [31:0]  hist_data [16][HISTORY][16];
  bit           hist_ok [16][HISTORY];
  bit           hist_closed [16][HISTORY];
  int           hist_epoch [16][HISTORY];
  bit           hist_slip [16][HISTORY];
  logic [15:0]  hist_flip [16][HISTORY];
  int           hist_confidence [16][HISTORY][16];
  bit           hist_noisy [16][HISTORY];
  bit           hist_lossy [16][HISTORY];
  bit           hist_withdraw [16][HISTORY];
  bit           hist_weak [16][HISTORY];
  logic [15:0]  hist_out [16][HISTORY];
  longint       ready_abs [16];
  real          hist_mark_time [16][HISTORY];
  longint       first_after [16];

  // group state as the bench drives it
  int           group_epoch [4];
  real          last_rise [4];
  real          last_enable [4];
  real          last_reset_release;
  bit           group_enabled [4];
  int           epoch_end_cycles [4];
  int           lock_delay;
  int           threshold_written;
  int           group_threshold [4];
  int           group_lock_delay [4];
  int           lock_delay_floor;
  int           groups_out;

  // stream position as seen at the output
  bit           cursor_valid;
  longint       cursor_abs;
  int           cursor_cw;
  int           cursor_track;
  bit           jump_ok;
  bit           event_pending;
  longint       event_abs;
  logic [31:0]  last_event_count;
  int           event_count;
  int           current_events;
  bit           fresh_start;
  int           ready_cycles;
  bit           event_gaps_allowed = 0;
  longint       events_unsent = 0;
  bit           track_seen [16];
  longint       track_abs [16];
  int           track_cw [16];
  real          track_time [16];
  bit           track_excuse [16];
  bit           track_event_excuse [16];
  bit           track_out [16];
  int           track_epoch_seen [16];
  longint       gap_words;
  bit           drops_allowed;
  int           gap_track = -1;
  bit           bank_age_check;
  bit           skip_ok;
  longint       words_released;
  longint       flagged_words;
  longint       strict_words;
  int           confidence_seen [4];
  int           weak_marks;
  int           data_hits;
  real          data_hit_time [16];
  bit           guard_first_close [16];

  // corrupted words, counted per track and per lock epoch since grid_epoch
  bit           tally_words;
  longint       wrong_words;
  longint       wrong_unflagged;
  int           wrong_unflagged_confidence [4];
  longint       clean_flagged;
  int           grid_epoch [4];
  int           grid_words [16][3];
  int           grid_wrong [16][3];

  // words more than MISFRAME_BITS off the tape, under noise
  longint       misframed_words = 0;
  longint       misframed_unflagged = 0;
  int           grid_misframed [16][3] = '{default: '{default: 0}};
  int           grid_misframed_unflagged [16][3] = '{default: '{default: 0}};

  // a track held out of the release order before an interval
  int           hold_track;
  longint       hold_abs;

  // expected first word after a load from no active track
  bit           start_check;
  int           start_track;
  longint       start_abs;

  // output protocol
  bit           held_valid;
  logic [47:0]  held_data;
  int           reset_cycles;
  bit           flow_check;
  bit           drain_counting;
  int           drain_cycles;
  int           drain_words;

  // commands
  typedef struct {
    logic [3:0]  tag;
    logic [7:0]  address;
    logic [1:0]  status;
    bit          write;
    bit          check;
    logic [31:0] expect_data;
    logic [31:0] mask;
    int          seq;
  } response_t;

  typedef struct {
    logic [1:0]  opcode;
    logic [7:0]  address;
    logic [31:0] data;
    response_t   response;
  } request_t;

  response_t    expected [$];
  request_t     requests [$];
  logic [31:0]  response_data [64];
  int           responses_done;
  int           commands_issued;
  bit           command_busy;
  int           commands_taken;
  logic [3:0]   next_tag;

  // restart figure
  real          restart_worst_pct;
  int           restart_count;

  function automatic void fail(string message);
    error_count++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (error_count >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic real max_real(real a, real b);
    return (a > b) ? a : b;
  endfunction

  function automatic int hindex(longint a);
    return int'(a % HISTORY);
  endfunction

  // track generators

  // valid is planned one cycle ahead, so the generators and the port agree
  for (genvar g = 0; g < 4; g++) begin : gen_valid
    always @(negedge bench_grp_clk[g]) begin
      grp_valid[g] <= (case_mode && g == case_group) ? case_valid : valid_plan[g];
      valid_plan[g] <= !valid_hold[g] && !(valid_gap_pct > 0 && $urandom_range(0, 99) < valid_gap_pct);
    end
  end

  for (genvar t = 0; t < 16; t++) begin : gen_track
    tsd_tb_track u_track (
      .clk       (bench_grp_clk[t / 4]),
      .track     (t),
      .soft_bits (grp_soft[t / 4][6 * (t % 4) +: 6])
    );
  end

  // The group reset is released at least LOCK_DELAY + 2 core cycles after
  // lock rises, and the lanes take their first bit at the fourth group clock
  // edge after that. A mark sampled before then can never be acquired. In
  // capture mode the sequencer does not hold the group, so only lock counts.
  function automatic void update_accept(int g);
    real settle;
    settle = scan_mode ? 0.0 : 2 * core_period + 3 * group_period[g];
    accept_from[g] = max_real(max_real(last_rise[g], last_reset_release) + lock_delay_floor * core_period + settle,
                              last_enable[g]);
  endfunction

  function automatic void init_tracks(int group_skew, int track_skew);
    longint base;
    base = 1000 + $urandom_range(0, 255);
    if (first_index >= 0)
      base = 1024 + first_index;
    for (int t = 0; t < 16; t++) begin
      for (int h = 0; h < HISTORY; h++) begin
        hist_abs[t][h] = -1;
        hist_ok[t][h] = 0;
        hist_closed[t][h] = 0;
        hist_noisy[t][h] = 0;
        hist_lossy[t][h] = 0;
        hist_withdraw[t][h] = 0;
        hist_weak[t][h] = 0;
      end
      plant_abs[t] = -1;
      acq_drop_abs[t] = -1;
      for (int n = 0; n < COPY_SLOTS; n++)
        copy_abs[t][n] = -1;
      copy_every_bit[t] = -1;
      copy_request[t] = 0;
      silent[t] = 0;
      silent_until[t] = -1.0e9;
      ready_abs[t] = -1;
      skip_request[t] = 0;
      jump_request[t] = 0;
    end
    lag_track = -1;
    lag_intervals = 0;
    for (int g = 0; g < 4; g++) begin
      longint group_offset;
      group_offset = $urandom_range(0, group_skew);
      for (int k = 0; k < 4; k++) begin
        start_position[4 * g + k] = base * INTERVAL_BITS - group_offset - $urandom_range(0, track_skew);
        start_request[4 * g + k] = 1;
        tr_abs[4 * g + k] = start_position[4 * g + k] / INTERVAL_BITS;
        tr_pos[4 * g + k] = int'(start_position[4 * g + k] % INTERVAL_BITS);
      end
    end
  endfunction

  // Sets a track's stream whole intervals behind the track before it. The
  // two share a phase and confirm together, and the lower number loads the
  // read position, so the lagging track always has to join.
  function automatic void lag_start(int t, int intervals);
    lag_track = t;
    lag_intervals = intervals;
    start_position[t] = start_position[t - 1] - longint'(intervals) * INTERVAL_BITS;
    tr_abs[t] = start_position[t] / INTERVAL_BITS;
    tr_pos[t] = int'(start_position[t] % INTERVAL_BITS);
  endfunction

  // clocks

  task automatic run_group_clock(int g);
    forever begin
      #(group_clock_period[g] / 2.0);
      grp_clk[g] = ~grp_clk[g];
      if (!clock_enable[g]) begin
        clock_stopped[g] = 1'b1;
        while (!clock_enable[g])
          @(clock_enable);
        clock_stopped[g] = 1'b0;
      end
    end
  endtask

  task automatic start_clocks();
    if (!capture_clocks) begin
      core_clock_period = core_period;
      group_clock_period = group_period;
    end
    fork
      forever begin
        #(core_clock_period / 2.0);
        core_clk = ~core_clk;
        while (core_hold && !core_clk)
          @(core_hold);
      end
      run_group_clock(0);
      run_group_clock(1);
      run_group_clock(2);
      run_group_clock(3);
    join_none
    if (scan_clock_on)
      fork
        forever #10.0 scan_clk = ~scan_clk;
      join_none
  endtask

  always @(negedge bench_clk)
    case (ready_mode)
      READY_LOW: ready_reg <= 1'b0;
      READY_RANDOM: ready_reg <= ($urandom_range(0, 99) < ready_pct);
      default: ready_reg <= 1'b1;
    endcase

  // resets and lock

  function automatic void on_reset_assert();
    for (int g = 0; g < 4; g++) begin
      group_epoch[g]++;
      epoch_end_cycles[g] = 0;
    end
    for (int t = 0; t < 16; t++) begin
      track_seen[t] = 0;
      track_excuse[t] = 0;
      track_event_excuse[t] = 0;
      track_out[t] = 1;
    end
    cursor_valid = 0;
    jump_ok = 1;
    fresh_start = 1;
    ready_cycles = DISCARD_CLEAR_CYCLES;
    event_pending = 0;
    last_event_count = 0;
    expected.delete();
    response_due = 0;
    lock_delay = LOCK_DELAY_RESET;
    lock_delay_floor = LOCK_DELAY_RESET;
    threshold_written = THRESHOLD_RESET;
    for (int g = 0; g < 4; g++) begin
      group_enabled[g] = 1;
      group_threshold[g] = THRESHOLD_RESET;
      group_lock_delay[g] = LOCK_DELAY_RESET;
    end
  endfunction

  task automatic reset_pulse(real low_ns);
    rst_n = 1'b0;
    on_reset_assert();
    #(low_ns);
    rst_n = 1'b1;
    last_reset_release = $realtime;
    for (int g = 0; g < 4; g++)
      update_accept(g);
  endtask

  function automatic void group_leaves(int g);
    group_epoch[g]++;
    epoch_end_cycles[g] = 0;
    for (int k = 0; k < 4; k++) begin
      track_excuse[4 * g + k] = 1;
      track_out[4 * g + k] = 1;
    end
    jump_ok = 1;
    for (int t = 0; t < 16; t++)
      if (!track_out[t])
        jump_ok = 0;

    // Every track released so far has seen its group leave, so the next load
    // is a fresh start. A track that joined and left before its first word
    // would make it not fresh, and the bench cannot see one.
    if (jump_ok)
      fresh_start = 1;
  endfunction

  task automatic lock_fall(int g);
    grp_lock[g] = 1'b0;
    group_leaves(g);
  endtask

  task automatic lock_rise(int g);
    grp_lock[g] = 1'b1;
    last_rise[g] = $realtime;
    group_threshold[g] = threshold_written;
    group_lock_delay[g] = lock_delay;
    update_accept(g);
  endtask

  // output stream checks

  function automatic int releasable();
    int active;
    longint lowest;
    active = 0;
    lowest = 64'h7fff_ffff_ffff_ffff;
    if (!cursor_valid)
      return 0;
    for (int t = 0; t < 16; t++)
      if (track_seen[t] && !track_out[t] && track_abs[t] >= cursor_abs - 1) begin
        active++;
        if (ready_abs[t] < lowest)
          lowest = ready_abs[t];
      end
    if (active == 0 || lowest <= cursor_abs)
      return 0;
    return int'((lowest - cursor_abs) * 16 * active);
  endfunction

  function automatic longint search_interval(int t, int low_bits, int c, logic [31:0] data);
    longint best;
    best = -1;
    for (int h = 0; h < HISTORY; h++) begin
      longint a;
      a = hist_abs[t][h];
      if (a >= 0 && int'(a % 8) == low_bits && hist_data[t][h][c] == data &&
          (!cursor_valid || a > cursor_abs || (a == cursor_abs && {c, t} > {cursor_cw, cursor_track})))
        if (best < 0 || a < best)
          best = a;
    end
    return best;
  endfunction

  function automatic bit impaired_between(int t, longint first, longint last);
    for (longint a = first; a <= last; a++)
      if (hist_abs[t][hindex(a)] == a && hist_noisy[t][hindex(a)])
        return 1;
    return 0;
  endfunction

  // A withdrawal needs silence, a dropout during acquisition or two missed
  // marks in a row, so only these excuse lost codewords. A slip alone is
  // recentred at the next mark and costs nothing.
  function automatic bit loss_excused(int t, longint first, longint last);
    for (longint a = first; a <= last + 1; a++)
      if (hist_abs[t][hindex(a)] == a && (hist_withdraw[t][hindex(a)] ||
          (hist_weak[t][hindex(a)] && hist_abs[t][hindex(a - 1)] == a - 1 && hist_weak[t][hindex(a - 1)])))
        return 1;
    return 0;
  endfunction

  function automatic bit interval_lossy(int t, longint a);
    int h;
    h = hindex(a);
    return hist_abs[t][h] == a && hist_lossy[t][h];
  endfunction

  function automatic bit interval_weak(int t, longint a);
    int h;
    h = hindex(a);
    return hist_abs[t][h] == a && hist_weak[t][h];
  endfunction

  function automatic bit interval_noisy(int t, longint a);
    int h;
    h = hindex(a);
    return hist_abs[t][h] == a && hist_noisy[t][h];
  endfunction

  // A corrupted word is one whose data differs from the tape's codeword at
  // its labelled interval and codeword index. It counts as flagged when it
  // carries a parity error, the slip flag or confidence 0, the marks of a
  // suspect interval and of a word that failed parity. Confidence 1 and 2
  // leave a word unflagged.
  function automatic void tally_word(int t, longint a, int c, logic [47:0] w);
    int h;
    int phase;
    bit flagged;
    h = hindex(a);
    flagged = w[35] || w[34:33] == 2'd0 || w[32];
    phase = hist_epoch[t][h] - grid_epoch[t / 4];
    if (phase >= 0 && phase < 3)
      grid_words[t][phase]++;
    if (!hist_noisy[t][h] && !interval_noisy(t, a + 1))
      strict_words++;
    if ($countones(w[31:0] ^ hist_data[t][h][c]) > MISFRAME_BITS) begin
      misframed_words++;
      if (phase >= 0 && phase < 3)
        grid_misframed[t][phase]++;
      if (!flagged) begin
        misframed_unflagged++;
        if (phase >= 0 && phase < 3)
          grid_misframed_unflagged[t][phase]++;
      end
    end
    if (w[31:0] != hist_data[t][h][c]) begin
      wrong_words++;
      if (phase >= 0 && phase < 3)
        grid_wrong[t][phase]++;
      if (!flagged) begin
        wrong_unflagged++;
        wrong_unflagged_confidence[w[34:33]]++;
      end
      if (wrong_words <= 4 || (!flagged && wrong_unflagged <= 4))
        $display("%0.1f ns track %0d interval %0d codeword %0d left as data %08h slip %0d confidence %0d parity error %0d, the tape has %08h",
                 $realtime, t, a, c, w[31:0], w[35], w[34:33], w[32], hist_data[t][h][c]);
    end else if (!hist_noisy[t][h] && !interval_noisy(t, a + 1) && (w[35] || w[34:33] != 2'd3 || w[32])) begin
      clean_flagged++;
      if (clean_flagged <= 4)
        $display("%0.1f ns track %0d interval %0d codeword %0d left with the tape's data but slip %0d confidence %0d parity error %0d",
                 $realtime, t, a, c, w[35], w[34:33], w[32]);
    end
  endfunction

  function automatic void take_codeword(logic [47:0] w);
    int t;
    int c;
    int low_bits;
    bit slip;
    int confidence;
    bit parity_error;
    logic [31:0] data;
    longint a;
    int h;
    int g;
    bit flagged;
    t = w[46:43];
    c = w[42:39];
    low_bits = w[38:36];
    slip = w[35];
    confidence = w[34:33];
    parity_error = w[32];
    data = w[31:0];
    g = t / 4;
    words_released++;
    confidence_seen[confidence]++;
    if (verbose && c == 0 && t == 0)
      $display("%0.1f ns codeword 0 of track 0, interval low bits %0d", $realtime, low_bits);

    // place the word in the interval sequence
    if (event_pending && !jump_ok) begin
      a = event_abs;
      if (int'(a % 8) != low_bits || c != 0)
        fail($sformatf("first codeword after an event word is track %0d interval low bits %0d codeword %0d, expected interval %0d codeword 0",
                       t, low_bits, c, a));
    end else if (!cursor_valid || jump_ok) begin
      a = search_interval(t, low_bits, c, data);
      if (a < 0 && cursor_valid)
        a = cursor_abs + ((low_bits - int'(cursor_abs % 8) + 8) % 8);
      if (a < 0) begin
        fail($sformatf("codeword of track %0d codeword %0d data %08h matches nothing sent", t, c, data));
        return;
      end
      // words that waited in the output buffer since before the groups left come first
      if (start_check && hist_abs[t][hindex(a)] == a && hist_epoch[t][hindex(a)] == group_epoch[t / 4]) begin
        start_check = 0;
        if (t != start_track || c != 0 || a != start_abs)
          fail($sformatf("first word after the load is track %0d interval %0d codeword %0d, expected track %0d interval %0d codeword 0",
                         t, a, c, start_track, start_abs));
      end
    end else begin
      a = cursor_abs + ((low_bits - int'(cursor_abs % 8) + 8) % 8);
      if (a == cursor_abs && {c, t} <= {cursor_cw, cursor_track})
        a += 8;
      if (a > cursor_abs + 1 && !skip_ok)
        fail($sformatf("read position skipped from interval %0d to %0d without an event word (track %0d codeword %0d)",
                       cursor_abs, a, t, c));
    end
    // The event word places the first word after it, and a reload may move
    // the read position back to an earlier first confirmed interval.
    if (cursor_valid && !(event_pending && !jump_ok) &&
        !(a > cursor_abs || (a == cursor_abs && {c, t} > {cursor_cw, cursor_track})))
      fail($sformatf("order: track %0d interval %0d codeword %0d after track %0d interval %0d codeword %0d",
                     t, a, c, cursor_track, cursor_abs, cursor_cw));
    if (t == hold_track && a < hold_abs)
      fail($sformatf("track %0d released at interval %0d codeword %0d, before its first confirmed interval, at %0d or later",
                     t, a, c, hold_abs));
    cursor_valid = 1;
    cursor_abs = a;
    cursor_cw = c;
    cursor_track = t;
    event_pending = 0;
    if (bank_age_check && tr_abs[t] - a >= 16)
      fail($sformatf("track %0d interval %0d codeword %0d released while the track sends interval %0d, past the bank's 16 intervals",
                     t, a, c, tr_abs[t]));

    // the interval must have been sent, accepted and closed
    h = hindex(a);
    if (hist_abs[t][h] != a) begin
      fail($sformatf("track %0d interval %0d codeword %0d data %08h was never sent (cursor interval %0d, jump allowed %0d)",
                     t, a, c, data, cursor_abs, jump_ok));
      return;
    end
    if (!hist_ok[t][h])
      fail($sformatf("track %0d interval %0d released, but its mark arrived while the group was in reset or unlocked", t, a));
    else if (!hist_closed[t][h])
      fail($sformatf("track %0d interval %0d codeword %0d released before the interval closed", t, a, c));
    if (hist_epoch[t][h] != group_epoch[g] && epoch_end_cycles[g] > 64)
      fail($sformatf("track %0d interval %0d codeword %0d released %0d cycles after the track left the release order",
                     t, a, c, epoch_end_cycles[g]));

    // flags and data
    flagged = slip || confidence == 0 || parity_error;
    if (flagged)
      flagged_words++;
    if (hist_slip[t][h] && !(slip && confidence == 0))
      fail($sformatf("track %0d interval %0d codeword %0d: interval with a slip left without slip flag and confidence 0 (slip %0d confidence %0d)",
                     t, a, c, slip, confidence));
    if (hist_flip[t][h][c] && !parity_error && !(slip && confidence == 0))
      fail($sformatf("track %0d interval %0d codeword %0d: word with one inverted bit left without parity error (data %08h sent %08h slip %0d confidence %0d)",
                     t, a, c, data, hist_data[t][h][c], slip, confidence));
    if (hist_confidence[t][h][c] >= 0 && confidence != hist_confidence[t][h][c] &&
        !(slip && confidence == 0 && interval_noisy(t, a + 1)))
      fail($sformatf("track %0d interval %0d codeword %0d: word with one inverted bit left with confidence %0d, its margin gives %0d",
                     t, a, c, confidence, hist_confidence[t][h][c]));
    if (interval_weak(t, a + 1) && !interval_lossy(t, a) && !interval_lossy(t, a + 1) && !(slip && confidence == 0))
      fail($sformatf("track %0d interval %0d codeword %0d: the next mark scored under the threshold, but the word left unflagged (slip %0d confidence %0d)",
                     t, a, c, slip, confidence));

    // A slip in the interval before is recentred at this interval's mark, so
    // this interval must leave clean.
    if (tally_words) begin
      tally_word(t, a, c, w);
    end else if (!hist_noisy[t][h] && !interval_noisy(t, a + 1)) begin
      strict_words++;
      if (slip || parity_error || confidence != 3 || data != hist_data[t][h][c])
        fail($sformatf("track %0d interval %0d codeword %0d: clean word left as data %08h slip %0d confidence %0d parity error %0d, sent %08h",
                       t, a, c, data, slip, confidence, parity_error, hist_data[t][h][c]));
    end else if (!flagged && data != hist_data[t][h][c]) begin
      fail($sformatf("track %0d interval %0d codeword %0d: unflagged word has data %08h, sent %08h",
                     t, a, c, data, hist_data[t][h][c]));
    end

    // no lost codeword on a track that stays in the release order
    if (track_seen[t]) begin
      longint next_abs;
      int next_cw;
      next_abs = (track_cw[t] == 15) ? track_abs[t] + 1 : track_abs[t];
      next_cw = (track_cw[t] + 1) % 16;
      if (a != next_abs || c != next_cw) begin
        if (track_excuse[t]) begin
          if (c != 0 && !impaired_between(t, a, a))
            fail($sformatf("track %0d rejoined at interval %0d codeword %0d, not at codeword 0", t, a, c));
          track_excuse[t] = 0;
        end else if (track_event_excuse[t] && a == cursor_abs && c == 0) begin
        end else if (a < next_abs || (a == next_abs && c < next_cw)) begin
          fail($sformatf("track %0d repeated: interval %0d codeword %0d after interval %0d codeword %0d",
                         t, a, c, track_abs[t], track_cw[t]));
        end else if (loss_excused(t, track_abs[t], a)) begin
        end else if (drops_allowed || t == gap_track) begin
          gap_words += (a - next_abs) * 16 + c - next_cw;
        end else begin
          fail($sformatf("track %0d lost codewords: expected interval %0d codeword %0d, got interval %0d codeword %0d",
                         t, next_abs, next_cw, a, c));
        end
      end
    end else if (c != 0 && !impaired_between(t, a, a)) begin
      fail($sformatf("track %0d joined at interval %0d codeword %0d, not at codeword 0", t, a, c));
    end
    hist_out[t][h][c] = 1'b1;
    track_seen[t] = 1;
    track_abs[t] = a;
    track_cw[t] = c;
    track_time[t] = $realtime;
    track_event_excuse[t] = 0;
    track_epoch_seen[t] = hist_epoch[t][h];
    if (hist_epoch[t][h] == group_epoch[g]) begin
      if (track_out[t])
        first_after[t] = a;
      track_out[t] = 0;
      jump_ok = 0;
      fresh_start = 0;
    end
  endfunction

  // A case word must equal the next word the model lists for its track. A
  // track starts at codeword 0 of one of its first confirmed intervals, and
  // skips words only to rejoin after a withdrawal.
  function automatic void take_case_word(logic [47:0] w);
    int t;
    int next;
    int found;
    bit rejoin;
    t = int'(w[46:43]) - 4 * case_group;
    words_released++;
    fresh_start = 0;
    confidence_seen[w[34:33]]++;
    if (t < 0 || t >= 4) begin
      fail($sformatf("case word %012h from track %0d, which gets no bits", w, w[46:43]));
      return;
    end

    // the model numbers the case's tracks 0 to 3
    w[46:43] = 4'(t);
    next = case_next[t];
    if (case_started[t] && next < case_end[t] && case_expect[next][47:0] == w) begin
      case_next[t]++;
      return;
    end
    found = -1;
    rejoin = 0;
    for (int i = next; i < case_end[t] && found < 0; i++) begin
      rejoin |= case_expect[i][61];
      if (case_expect[i][60] && case_expect[i][47:0] == w && w[42:39] == 4'd0 && (!case_started[t] || rejoin))
        found = i;
      else if (!case_started[t] && !case_expect[i][60])
        break;
    end
    if (found >= 0) begin
      $display("%0.1f ns case: track %0d starts at interval %0d", $realtime, t, case_expect[found][55:48]);
      case_started[t] = 1;
      case_next[t] = found + 1;
      return;
    end
    case_errors++;
    if (next < case_end[t])
      fail($sformatf("case: track %0d released %012h (interval low bits %0d codeword %0d slip %0d confidence %0d parity error %0d data %08h), the model gives %012h (interval %0d codeword %0d slip %0d confidence %0d parity error %0d data %08h)",
                     t, w, w[38:36], w[42:39], w[35], w[34:33], w[32], w[31:0], case_expect[next][47:0],
                     case_expect[next][55:48], case_expect[next][42:39], case_expect[next][35], case_expect[next][34:33],
                     case_expect[next][32], case_expect[next][31:0]));
    else
      fail($sformatf("case: track %0d released %012h after the last word the model gives", t, w));

    // resume after the word listed for the same place, so one fault reports once
    for (int i = next; i < case_end[t]; i++)
      if (case_expect[i][42:36] == w[42:36]) begin
        case_next[t] = i + 1;
        break;
      end
    case_started[t] = 1;
  endfunction

  function automatic void take_response(logic [47:0] w);
    response_t e;
    if (expected.size() == 0) begin
      fail($sformatf("response word %012h without a command", w));
      return;
    end
    e = expected.pop_front();
    if (verbose)
      $display("%0.1f ns response %012h", $realtime, w);
    if (w[45:42] != e.tag || w[41:40] != e.status || w[39:32] != e.address)
      fail($sformatf("response %012h: expected tag %0d status %0d address %02h", w, e.tag, e.status, e.address));
    else if (e.write && w[31:0] != 0)
      fail($sformatf("write response to address %02h carries data %08h", e.address, w[31:0]));
    else if (e.check && ((w[31:0] ^ e.expect_data) & e.mask) != 0)
      fail($sformatf("register %02h read %08h, expected %08h under mask %08h", e.address, w[31:0], e.expect_data, e.mask));
    response_data[e.seq % 64] = w[31:0];
    responses_done = e.seq + 1;
    response_due = 0;
  endfunction

  function automatic void take_event(logic [47:0] w);
    longint base;
    longint step;
    logic [15:0] skipped;
    if (verbose)
      $display("%0.1f ns event word: interval index %0d, count %0d (cursor interval %0d codeword %0d)",
               $realtime, w[39:32], w[31:0], cursor_abs, cursor_cw);
    if (w[45:42] != 4'd1 || w[41:40] != 2'd0) begin
      fail($sformatf("event word %012h has code %0d", w, w[45:42]));
      return;
    end
    event_count++;
    step = 1;
    if (cursor_valid) begin
      base = event_pending ? event_abs : cursor_abs;
      // A discard names an interval after the read position, and a reload the
      // first confirmed interval of the track it loads, which may lie back or
      // forward or be that of the last word released. A reload that continues
      // the stream sends no event word. With no output stall there is no
      // discard either, so the interval after a codeword 15 may not be named.
      step = (longint'(w[39:32]) - (base % 256) + 256) % 256;
      if (step >= 128)
        step -= 256;
      if (event_pending ? (step == 0) : (step == 1 && cursor_cw == 15 && ready_cycles >= DISCARD_CLEAR_CYCLES))
        fail($sformatf("event word names interval index %0d, where the stream continues from interval %0d%s", w[39:32],
                       base, string'(event_pending ? " after an event word" : " codeword 15")));
      if (!event_pending && step == 0)
        current_events++;
    end

    // Discard events queued before the groups left may still come, one
    // interval apart, until out_ready has been high for a while.
    if (fresh_start && (ready_cycles >= DISCARD_CLEAR_CYCLES || (event_pending && step != 1)))
      fail($sformatf("event word naming interval index %0d at a fresh start", w[39:32]));
    if (cursor_valid) begin
      event_abs = base + step;
      event_pending = 1;
      for (int t = 0; t < 16; t++)
        track_event_excuse[t] = 1;
    end
    skipped = w[15:0] - last_event_count[15:0] - 16'd1;
    if (event_gaps_allowed && w[31:16] == 16'd0 && skipped < 16'h8000)
      events_unsent += skipped;
    else if (w[31:0] != {16'd0, last_event_count[15:0] + 16'd1})
      fail($sformatf("event word carries discard number %0d after %0d", w[31:0], last_event_count));
    last_event_count = w[31:0];
  endfunction

  always @(posedge bench_clk) begin
    if (!rst_n) begin
      if (reset_cycles > 0 && (out_valid !== 1'b0 || cmd_ready !== 1'b0))
        fail("out_valid or cmd_ready high while rst_n is low");
      reset_cycles++;
      held_valid = 0;
    end else begin
      reset_cycles = 0;
      if (held_valid && (out_valid !== 1'b1 || out_data !== held_data))
        fail($sformatf("out_valid or out_data changed before the word %012h moved", held_data));
      held_valid = out_valid === 1'b1 && out_ready !== 1'b1;
      held_data = out_data;
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if (out_data[47] == 1'b0 && case_mode)
          take_case_word(out_data);
        else if (out_data[47] == 1'b0)
          take_codeword(out_data);
        else if (out_data[46] == 1'b0)
          take_response(out_data);
        else
          take_event(out_data);
      end
      if (flow_check && out_ready === 1'b1 && out_valid !== 1'b1 && releasable() >= 256)
        fail($sformatf("out_valid low with out_ready high and about %0d releasable words waiting", releasable()));
    end
    if (drain_counting) begin
      drain_cycles++;
      if (out_valid === 1'b1 && out_ready === 1'b1)
        drain_words++;
      if (drain_cycles == 1000)
        drain_counting <= 1'b0;
    end
    if (out_ready === 1'b1)
      for (int g = 0; g < 4; g++)
        epoch_end_cycles[g]++;
    ready_cycles = (out_ready === 1'b1) ? ready_cycles + 1 : 0;
  end

  // command stream

  bit trace_commands;
  bit verbose;
  always @(posedge bench_clk)
    if (trace_commands && (cmd_valid || out_valid))
      $display("%0.1f ns cmd_valid %0d cmd_data %04h cmd_ready %0d out_valid %0d out_data %012h out_ready %0d",
               $realtime, cmd_valid, cmd_data, cmd_ready, out_valid, out_data, out_ready);

  // Inputs change on the falling edge, clear of the DUT's multiplexed clocks,
  // and handshakes are counted on the rising edge.
  always @(posedge bench_clk)
    if (rst_n && cmd_valid === 1'b1 && cmd_ready === 1'b1)
      commands_taken++;

  task automatic put_words(int count, logic [15:0] w0, logic [15:0] w1, logic [15:0] w2);
    logic [15:0] words [3];
    int taken;
    words = '{w0, w1, w2};
    @(negedge bench_clk);
    for (int i = 0; i < count; i++) begin
      cmd_valid = 1'b1;
      cmd_data = words[i];
      taken = commands_taken;
      do
        @(negedge bench_clk);
      while (commands_taken == taken);
    end
    cmd_valid = 1'b0;
    cmd_data = 16'($urandom);
  endtask

  // Tests queue their commands, and one process sends them, so the command
  // sequence exists once in the compiled bench.
  task automatic command(input logic [1:0] opcode, input logic [7:0] address, input logic [31:0] data,
                         input logic [1:0] status, input bit check, input logic [31:0] expect_data,
                         input logic [31:0] mask, output logic [31:0] read_data);
    request_t q;
    q.opcode = opcode;
    q.address = address;
    q.data = data;
    q.response.tag = next_tag;
    q.response.address = address;
    q.response.status = status;
    q.response.write = opcode == OPCODE_WRITE;
    q.response.check = check;
    q.response.expect_data = expect_data;
    q.response.mask = mask;
    q.response.seq = commands_issued;
    commands_issued++;
    next_tag++;
    requests.push_back(q);
    while (responses_done <= q.response.seq)
      @(posedge bench_clk);
    read_data = response_data[q.response.seq % 64];
  endtask

  initial begin
    request_t q;
    int waited;
    forever begin
      @(posedge bench_clk);
      if (requests.size() > 0 && !command_busy) begin
        q = requests.pop_front();
        command_busy = 1;
        expected.push_back(q.response);
        put_words(q.opcode == OPCODE_WRITE ? 3 : 1, {q.opcode, q.response.tag, 2'b00, q.address},
                  q.data[31:16], q.data[15:0]);
        response_due = 1;
        waited = 0;
        while (responses_done <= q.response.seq && waited < 40000) begin
          @(posedge bench_clk);
          waited++;
        end
        if (responses_done <= q.response.seq) begin
          fail($sformatf("no response to the command on address %02h", q.address));
          responses_done = q.response.seq + 1;
        end
        command_busy = 0;
      end
    end
  end

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    command(OPCODE_READ, address, 0, STATUS_DONE, 0, 0, 0, value);
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] value, logic [31:0] mask);
    logic [31:0] unused;
    command(OPCODE_READ, address, 0, STATUS_DONE, 1, value, mask, unused);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] unused;
    command(OPCODE_WRITE, address, value, STATUS_DONE, 0, 0, 0, unused);
    if (address == REG_THRESHOLD)
      threshold_written = value[9:0];
    if (address == REG_LOCK_DELAY) begin
      lock_delay = value[15:0];
      if (lock_delay < lock_delay_floor)
        lock_delay_floor = lock_delay;
      for (int g = 0; g < 4; g++)
        update_accept(g);
    end
    if (address == REG_CONTROL)
      for (int g = 0; g < 4; g++)
        if (group_enabled[g] && !value[g]) begin
          group_enabled[g] = 0;
          group_leaves(g);
        end else if (!group_enabled[g] && value[g]) begin
          group_enabled[g] = 1;
          last_enable[g] = $realtime;
          group_threshold[g] = threshold_written;
          group_lock_delay[g] = lock_delay;
          update_accept(g);
        end
  endtask

  task automatic check_counters_zero();
    reg_check(REG_DROP_COUNT, 0, 32'hffff);
    reg_check(REG_SKEW_COUNT, 0, 32'hffff);
    reg_check(REG_OVERFLOW_COUNT, 0, 32'hffff);
    reg_check(REG_LOST_COUNT, 0, 32'hffff);
  endtask

  // test steps

  function automatic real interval_time(int g);
    return INTERVAL_BITS * group_period[g];
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge bench_clk);
  endtask

  function automatic bit tracks_running(logic [15:0] mask);
    for (int t = 0; t < 16; t++)
      if (mask[t] && (!track_seen[t] || track_out[t]))
        return 0;
    return 1;
  endfunction

  task automatic wait_tracks(logic [15:0] mask, real timeout_ns, string what);
    real start;
    start = $realtime;
    while (!tracks_running(mask) && $realtime - start < timeout_ns)
      wait_cycles(32);
    if (!tracks_running(mask)) begin
      logic [15:0] missing;
      for (int t = 0; t < 16; t++)
        missing[t] = mask[t] && (!track_seen[t] || track_out[t]);
      fail($sformatf("%s: tracks %04h not released within %0.0f ns", what, missing, timeout_ns));
    end
  endtask

  task automatic check_status(logic [3:0] in_reset, logic [3:0] locked, logic [15:0] active);
    reg_check(REG_STATUS, {8'h00, active, locked, in_reset}, 32'h00ff_ffff);
  endtask

  // every lock stays low until bring_up, so no group leaves reset before
  // THRESHOLD is programmed
  task automatic start_run();
    rst_n = 1'b1;
    grp_lock = 4'h0;
    start_clocks();
    #1.3;
    rst_n = 1'b0;
    on_reset_assert();
    wait_cycles(12);
    #($urandom_range(0, 7000) / 1000.0);
    rst_n = 1'b1;
    last_reset_release = $realtime;
    for (int g = 0; g < 4; g++)
      update_accept(g);
  endtask

  // cfg_ fields are copied only while a group is in reset
  task automatic bring_up();
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    for (int g = 0; g < 4; g++) begin
      #($urandom_range(0, 3000) / 1000.0);
      lock_rise(g);
    end
  endtask

  function automatic bit copy_near(int t, longint a);
    if (copy_every_bit[t] >= 0)
      return 1;
    for (int n = 0; n < COPY_SLOTS; n++)
      if (copy_abs[t][n] >= a - 1 && copy_abs[t][n] <= a + 1)
        return 1;
    return 0;
  endfunction

  // The restart latency measured from the stream side: the first mark that
  // starts after the release is the first interval acquisition can confirm,
  // and its first word reaches the bank about 175 bits after the mark starts.
  // Restarts where that mark is weak, impaired, planted or too close to the
  // release to call are only reported, and so are those where random data
  // reached the threshold, because a false candidate may then hold a slot.
  // This judges the register only. The budget below has no exception.
  task automatic restart_estimate(int g, int latency);
    real release_time;
    real bit_time;
    real estimate;
    bit sure;
    bit data_hit;
    release_time = max_real(max_real(last_rise[g], last_reset_release), last_enable[g]) + (group_lock_delay[g] + 3) * core_period;
    bit_time = group_period[g] / (1.0 - valid_gap_pct / 100.0);
    estimate = 0.0;
    sure = 1;
    data_hit = 0;
    for (int k = 0; k < 4; k++) begin
      int t;
      longint first;
      real mark_time;
      t = 4 * g + k;
      if (data_hit_time[t] > release_time - core_period)
        data_hit = 1;
      first = -1;
      mark_time = 0.0;
      for (int h = 0; h < HISTORY; h++) begin
        real m;
        m = hist_mark_time[t][h];
        if (hist_abs[t][h] >= 0 && m > release_time - core_period + 2.5 * group_period[g] && m < release_time + 5 * bit_time)
          sure = 0;
        if (hist_abs[t][h] >= 0 && silent_until[t] > release_time && m > silent_until[t] - 24 * bit_time &&
            m < silent_until[t] + 5 * bit_time)
          sure = 0;
        if (hist_abs[t][h] >= 0 && m >= release_time + 5 * bit_time && m >= silent_until[t] + 5 * bit_time &&
            (first < 0 || hist_abs[t][h] < first)) begin
          first = hist_abs[t][h];
          mark_time = m;
        end
      end
      if (first < 0 || hist_weak[t][hindex(first)] || hist_lossy[t][hindex(first)] || !hist_ok[t][hindex(first)] ||
          plant_abs[t] == first || acq_drop_abs[t] == first || copy_near(t, first))
        sure = 0;
      else
        estimate = max_real(estimate, (mark_time + RESTART_WRITE_BITS * bit_time - release_time) / core_period);
    end
    $display("  restart of group %0d estimated at %0.0f core cycles from the stream%s%s", g, estimate,
             string'(sure ? "" : " (not checked)"), string'(data_hit ? ", random data reached the threshold" : ""));
    if (sure && !data_hit && (latency > estimate + RESTART_TOLERANCE || latency < estimate - RESTART_TOLERANCE))
      fail($sformatf("RESTART_LATENCY of group %0d reads %0d core cycles, the stream gives %0.0f", g, latency, estimate));
  endtask

  // Reads the group's restart latency and keeps the worst as a share of two
  // resync intervals at the group's clock.
  task automatic restart_figure(int g);
    logic [31:0] value;
    real budget;
    real pct;
    reg_read(REG_RESTART_LATENCY + 8'(g), value);
    budget = 2.0 * INTERVAL_BITS * group_period[g] / core_period / (1.0 - valid_gap_pct / 100.0);
    pct = value[15:0] * 100.0 / budget;
    restart_count++;
    $display("%0.1f ns restart of group %0d: latency %0d core cycles, %0.1f%% of two resync intervals",
             $realtime, g, value[15:0], pct);
    for (int k = 0; k < 4; k++) begin
      int t;
      real release_time;
      t = 4 * g + k;
      release_time = max_real(last_rise[g], last_reset_release) + (lock_delay + 2) * core_period;
      $display("  track %0d: first interval released %0d, its mark %0.0f bits after the release estimate",
               t, first_after[t], (hist_mark_time[t][hindex(first_after[t])] - release_time) / group_period[g]);
    end
    restart_estimate(g, value[15:0]);
    if (value[15:0] == 0)
      fail($sformatf("restart latency of group %0d reads 0 after the group came back", g));
    if (pct > 100.0)
      fail($sformatf("restart of group %0d took %0d core cycles, over two resync intervals (%0.0f)", g, value[15:0], budget));
    if (pct > restart_worst_pct)
      restart_worst_pct = pct;
  endtask

  // Chooses the lock rise so that the group reset is released about phase bits
  // after the start of a mark on the group's first track, and plants a false
  // mark or a dropout in that interval after the release.
  task automatic rise_at_phase(int g, int phase, bit plant, bit dropout);
    real release_delay;
    real mark_time;
    real rise_time;
    int t0;
    t0 = 4 * g;
    release_delay = (lock_delay + 3) * core_period + 2 * group_period[g];
    mark_time = $realtime + (INTERVAL_BITS - tr_pos[t0]) * group_period[g];
    rise_time = mark_time + phase * group_period[g] - release_delay;
    while (rise_time < $realtime + 50.0)
      rise_time += interval_time(g);
    for (int k = 0; k < 4; k++) begin
      int t;
      longint target;
      real this_mark;
      t = 4 * g + k;
      target = tr_abs[t] + 1;
      this_mark = $realtime + (INTERVAL_BITS - tr_pos[t]) * group_period[g];
      while (this_mark + phase * group_period[g] < rise_time + release_delay - 280 * group_period[g]) begin
        this_mark += interval_time(g);
        target++;
      end
      if (plant) begin
        plant_abs[t] = target;
        plant_slot[t] = (phase + 40) / SLOT_BITS + 1;
      end
      if (dropout) begin
        acq_drop_abs[t] = target;
        acq_drop_from[t] = phase + 10;
      end
    end
    #(rise_time - $realtime);
    lock_rise(g);
  endtask

  // Drops lock, optionally stops the clock at least 16 cycles later, restarts
  // it glitch-free and raises lock again.
  task automatic restart_group(int g, bit stop_clock, int phase, bit plant, bit dropout);
    #($urandom_range(0, 5000) / 1000.0);
    lock_fall(g);
    if (stop_clock) begin
      real stopped_at;
      repeat ($urandom_range(16, 60)) @(posedge bench_grp_clk[g]);
      #($urandom_range(0, 999) * group_period[g] / 1000.0);
      clock_enable[g] = 1'b0;
      while (!clock_stopped[g])
        @(clock_stopped);
      stopped_at = $realtime;
      #($urandom_range(200, 1500) * 1.0);
      for (int k = 0; k < 4; k++)
        skip_request[4 * g + k] = longint'(($realtime - stopped_at) / group_period[g]);
      clock_enable[g] = 1'b1;
      repeat ($urandom_range(8, 40)) @(posedge bench_grp_clk[g]);
    end else begin
      repeat ($urandom_range(20, 200)) @(posedge bench_grp_clk[g]);
    end
    #($urandom_range(0, 999) * group_period[g] / 1000.0);
    if (phase >= 0) begin
      $display("%0.1f ns group %0d restarts about %0d bits after a mark%s%s", $realtime, g, phase,
               string'(plant ? ", false mark planted" : ""), string'(dropout ? ", 30-bit dropout" : ""));
      rise_at_phase(g, phase, plant, dropout);
    end
    else
      lock_rise(g);
    wait_tracks(16'hf << (4 * g), 6 * interval_time(g), $sformatf("restart of group %0d", g));
    restart_figure(g);
  endtask

  // the read position waits for a lagging track, so the others trail their own streams by its lag
  function automatic int release_lag(int t);
    return (lag_track >= 0 && t != lag_track) ? 4 + lag_intervals : 4;
  endfunction

  task automatic finish_run(bit clean, bit backlog = 0);
    ready_mode = READY_HIGH;
    wait_cycles(3 * 415);
    for (int t = 0; t < 16; t++)
      if (!track_seen[t] || $realtime - track_time[t] > 2 * interval_time(t / 4) ||
          (!backlog && track_abs[t] < tr_abs[t] - release_lag(t)))
        fail($sformatf("track %0d is no longer released (last interval %0d, sending %0d)", t, track_abs[t], tr_abs[t]));
    if (clean)
      check_counters_zero();
  endtask

  task automatic print_summary();
    $display("words %0d, strictly checked %0d, flagged %0d, events %0d, commands %0d, confidence codes %0d/%0d/%0d/%0d, marks under the threshold %0d, false hits in data %0d",
             words_released, strict_words, flagged_words, event_count, commands_issued,
             confidence_seen[0], confidence_seen[1], confidence_seen[2], confidence_seen[3], weak_marks, data_hits);
    if (restart_count > 0)
      $display("FIGURE restart_worst_pct %0d", int'(restart_worst_pct + 0.999));
  endtask

  // tests

  // three stops at random phases, with at most two groups out at once
  task automatic workload_group(int g);
    #($urandom_range(0, 1000) * interval_time(g) / 1000.0);
    repeat (3) begin
      while (groups_out >= 2)
        wait_cycles(8);
      groups_out++;
      restart_group(g, 1, -1, 0, 0);
      groups_out--;
      #($urandom_range(300, 1000) * interval_time(g) / 1000.0);
    end
  endtask

  task automatic test_workload();
    init_tracks(300, 60);
    start_run();
    bring_up();
    wait_tracks(16'hffff, 6 * interval_time(0), "start");

    fork
      workload_group(0);
      workload_group(1);
      workload_group(2);
      workload_group(3);
    join

    // backlog under out_ready low, then one word per cycle
    ready_mode = READY_LOW;
    begin
      real start;
      start = $realtime;
      while (releasable() < 1100 && $realtime - start < 10 * interval_time(0))
        wait_cycles(16);
      $display("%0.1f ns backlog of about %0d releasable words", $realtime, releasable());
      if (releasable() < 1000)
        fail("no backlog of 1000 words built up");
    end
    ready_mode = READY_HIGH;
    @(posedge bench_clk);
    drain_cycles = 0;
    drain_words = 0;
    drain_counting <= 1'b1;
    flow_check <= 1'b1;
    wait_cycles(1002);
    flow_check <= 1'b0;
    $display("FIGURE drain_words_per_kcycle %0d", drain_words);

    finish_run(1);
  endtask

  task automatic test_reset();
    logic [31:0] unused;
    int cycles;
    int taken;
    valid_gap_pct = 3;
    init_tracks(300, 60);
    start_run();
    bring_up();
    wait_tracks(16'hffff, 6 * interval_time(0), "start");

    reg_write(REG_THRESHOLD, 300);
    reg_write(REG_SLIP_PENALTY, 30);
    reg_write(REG_MISS_LIMIT, 3);
    reg_write(REG_LOCK_DELAY, 40);
    reg_write(REG_DROP_COUNT, 0);
    ready_mode = READY_RANDOM;
    ready_pct = 75;
    wait_cycles(800);
    ready_mode = READY_HIGH;
    wait_cycles(20);

    // rst_n in mid-traffic, with a read of ID waiting across the release
    #($urandom_range(0, 7000) / 1000.0);
    while (requests.size() > 0 || command_busy)
      @(posedge bench_clk);
    command_busy = 1;
    rst_n = 1'b0;
    on_reset_assert();
    #($urandom_range(20, 150) * 1.0);
    begin
      response_t e;
      e.tag = 4'd9;
      e.address = REG_ID;
      e.status = STATUS_DONE;
      e.write = 0;
      e.check = 1;
      e.expect_data = ID_VALUE;
      e.mask = '1;
      e.seq = commands_issued;
      commands_issued++;
      expected.push_back(e);
      cmd_valid = 1'b1;
      cmd_data = {OPCODE_READ, 4'd9, 2'b00, REG_ID};
      #($urandom_range(0, 7000) / 1000.0);
      rst_n = 1'b1;
      last_reset_release = $realtime;
    for (int g = 0; g < 4; g++)
      update_accept(g);
      cycles = 0;
      taken = commands_taken;
      @(negedge bench_clk);
      while (commands_taken == taken && cycles < 20) begin
        @(negedge bench_clk);
        cycles++;
      end
      cmd_valid = 1'b0;
      $display("%0.1f ns first command after rst_n taken %0d cycles after the release", $realtime, cycles);
      if (cycles >= 20)
        fail("cmd_ready did not rise after rst_n was released");
      response_due = 1;
      while (responses_done < commands_issued)
        @(posedge bench_clk);
      command_busy = 0;
    end
    for (int g = 0; g < 4; g++)
      reg_check(REG_RESTART_LATENCY + 8'(g), 0, 32'hffff);
    reg_check(REG_THRESHOLD, THRESHOLD_RESET, 32'h3ff);
    reg_check(REG_SLIP_PENALTY, SLIP_PENALTY_RESET, 32'h3f);
    reg_check(REG_MISS_LIMIT, MISS_LIMIT_RESET, 32'h3);
    reg_check(REG_LOCK_DELAY, LOCK_DELAY_RESET, 32'hffff);
    reg_check(REG_CONTROL, 32'hf, 32'hf);
    check_counters_zero();

    // Lock stays high through rst_n, so the groups come back at the reset
    // threshold. The group restarts below take the programmed one.
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    wait_tracks(16'hffff, 6 * interval_time(0), "after rst_n");

    // each group reset alone by its lock, clock running
    for (int g = 0; g < 4; g++) begin
      wait_cycles($urandom_range(50, 400));
      restart_group(g, 0, -1, 0, 0);
    end

    // a glitch on rst_n shorter than a core cycle
    wait_cycles($urandom_range(50, 400));
    #($urandom_range(0, 7000) / 1000.0);
    reset_pulse(2.0);
    wait_cycles(4);
    reg_check(REG_ID, ID_VALUE, '1);
    wait_tracks(16'hffff, 6 * interval_time(0), "after a short rst_n pulse");
    finish_run(1);
  endtask

  // rst_n with every lock low and out_ready low, so the output register is
  // empty when the first response reaches it. A read of ID moves in the
  // first cycle after the release and a read of CONTROL is offered from the
  // next, which must not be taken while the ID response waits on out_data.
  task automatic command_behind_response();
    response_t e;
    int cycles;
    int taken;
    int ready_cycle;
    while (requests.size() > 0 || command_busy)
      @(posedge bench_clk);
    command_busy = 1;
    ready_mode = READY_LOW;
    @(negedge bench_clk);
    rst_n = 1'b0;
    on_reset_assert();
    e.tag = 4'd3;
    e.address = REG_ID;
    e.status = STATUS_DONE;
    e.write = 0;
    e.check = 1;
    e.expect_data = ID_VALUE;
    e.mask = '1;
    e.seq = commands_issued;
    commands_issued++;
    expected.push_back(e);
    e.tag = 4'd5;
    e.address = REG_CONTROL;
    e.expect_data = 32'hf;
    e.mask = 32'hf;
    e.seq = commands_issued;
    commands_issued++;
    expected.push_back(e);
    cmd_valid = 1'b1;
    cmd_data = {OPCODE_READ, 4'd3, 2'b00, REG_ID};
    wait_cycles(12);
    @(negedge bench_clk);
    rst_n = 1'b1;
    last_reset_release = $realtime;
    for (int g = 0; g < 4; g++)
      update_accept(g);

    // cycle 0 is the one in which the ID read moves
    taken = commands_taken;
    cycles = 0;
    while (commands_taken == taken && cycles < 20) begin
      @(negedge bench_clk);
      cycles++;
    end
    if (commands_taken == taken)
      fail("cmd_ready did not rise within 20 cycles of rst_n with out_ready low");
    cmd_data = {OPCODE_READ, 4'd5, 2'b00, REG_CONTROL};
    ready_cycle = -1;
    for (int i = 1; i <= 64; i++) begin
      @(posedge bench_clk);
      if (cmd_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = i;
    end
    $display("%0.1f ns ID read taken %0d cycles after rst_n, out_valid %0d with out_ready low, cmd_ready %s", $realtime,
             cycles, out_valid, ready_cycle < 0 ? "low since" : $sformatf("high in cycle %0d", ready_cycle));
    if (ready_cycle >= 0)
      fail($sformatf("cmd_ready high in cycle %0d after the ID read, while its response waits on out_data", ready_cycle));
    if (commands_taken != taken + 1)
      fail("the CONTROL read was taken while the ID response waited on out_data");

    ready_mode = READY_HIGH;
    cycles = 0;
    while (commands_taken < taken + 2 && cycles < 100) begin
      @(negedge bench_clk);
      cycles++;
    end
    cmd_valid = 1'b0;
    response_due = 1;
    cycles = 0;
    while (responses_done < commands_issued && cycles < 2000) begin
      @(posedge bench_clk);
      cycles++;
    end
    if (responses_done < commands_issued)
      fail("no response to the CONTROL read after out_ready rose");
    command_busy = 0;
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int cycles;
    int taken;
    valid_gap_pct = 2;
    init_tracks(300, 60);
    start_run();
    command_behind_response();

    // reset values, read before any group has been measured
    reg_check(REG_ID, ID_VALUE, '1);
    for (int g = 0; g < 4; g++)
      reg_check(REG_RESTART_LATENCY + 8'(g), 0, 32'hffff);
    reg_check(REG_CONTROL, 32'hf, 32'hf);
    reg_check(REG_THRESHOLD, THRESHOLD_RESET, 32'h3ff);
    reg_check(REG_SLIP_PENALTY, SLIP_PENALTY_RESET, 32'h3f);
    reg_check(REG_MISS_LIMIT, MISS_LIMIT_RESET, 32'h3);
    reg_check(REG_LOCK_DELAY, LOCK_DELAY_RESET, 32'hffff);
    check_counters_zero();

    // unknown addresses and reserved opcodes
    begin
      logic [7:0] unknown [7] = '{8'h07, 8'h0c, 8'h0f, 8'h14, 8'h1f, 8'h40, 8'hff};
      for (int i = 0; i < 7; i++) begin
        command(OPCODE_READ, unknown[i], 0, STATUS_UNKNOWN_ADDRESS, 0, 0, 0, value);
        command(OPCODE_WRITE, unknown[i], 32'hffff_ffff, STATUS_UNKNOWN_ADDRESS, 0, 0, 0, value);
      end
    end
    command(2'b10, REG_ID, 0, STATUS_BAD_OPCODE, 0, 0, 0, value);
    reg_check(REG_ID, ID_VALUE, '1);
    command(2'b11, REG_THRESHOLD, 0, STATUS_BAD_OPCODE, 0, 0, 0, value);
    reg_check(REG_THRESHOLD, THRESHOLD_RESET, 32'h3ff);
    command(2'b10, REG_CONTROL, 0, STATUS_BAD_OPCODE, 0, 0, 0, value);
    command(2'b11, 8'h55, 0, STATUS_BAD_OPCODE, 0, 0, 0, value);
    reg_check(REG_CONTROL, 32'hf, 32'hf);

    bring_up();
    reg_check(REG_THRESHOLD, THRESHOLD_PROGRAMMED, 32'h3ff);
    wait_tracks(16'hffff, 6 * interval_time(0), "start");
    check_status(4'h0, 4'hf, 16'hffff);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, '1);
    reg_read(REG_RESTART_LATENCY + 8'd2, value);
    reg_write(REG_RESTART_LATENCY + 8'd2, ~value);
    reg_check(REG_RESTART_LATENCY + 8'd2, value, 32'hffff);
    reg_write(REG_STATUS, 32'h0);
    check_status(4'h0, 4'hf, 16'hffff);

    // read-write registers, while every group runs
    reg_write(REG_THRESHOLD, 32'hffff_ffff);
    reg_check(REG_THRESHOLD, 32'h3ff, 32'h3ff);
    reg_write(REG_THRESHOLD, 32'h0000_0155);
    reg_check(REG_THRESHOLD, 32'h155, 32'h3ff);
    reg_write(REG_SLIP_PENALTY, 32'hffff_ffff);
    reg_check(REG_SLIP_PENALTY, 32'h3f, 32'h3f);
    reg_write(REG_SLIP_PENALTY, 32'h15);
    reg_check(REG_SLIP_PENALTY, 32'h15, 32'h3f);
    reg_write(REG_MISS_LIMIT, 32'hffff_ffff);
    reg_check(REG_MISS_LIMIT, 32'h3, 32'h3);
    reg_write(REG_MISS_LIMIT, 32'h1);
    reg_check(REG_MISS_LIMIT, 32'h1, 32'h3);
    reg_write(REG_LOCK_DELAY, 32'hffff_a5a5);
    reg_check(REG_LOCK_DELAY, 32'ha5a5, 32'hffff);
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    reg_write(REG_SLIP_PENALTY, SLIP_PENALTY_RESET);
    reg_write(REG_MISS_LIMIT, MISS_LIMIT_RESET);
    reg_write(REG_LOCK_DELAY, LOCK_DELAY_RESET);
    reg_write(REG_CONTROL, 32'hffff_ffff);
    reg_check(REG_CONTROL, 32'hf, 32'hf);
    for (int a = REG_DROP_COUNT; a <= REG_LOST_COUNT; a++) begin
      reg_write(8'(a), 32'hffff_ffff);
      reg_check(8'(a), 0, 32'hffff);
    end
    check_status(4'h0, 4'hf, 16'hffff);

    // LOCK_DELAY sets how long lock must be high before the group leaves reset
    reg_write(REG_LOCK_DELAY, 300);
    lock_fall(1);
    repeat (60) @(posedge bench_grp_clk[1]);
    #($urandom_range(0, 999) * group_period[1] / 1000.0);
    lock_rise(1);
    cycles = 0;
    begin
      real rise;
      rise = $realtime;
      do begin
        reg_read(REG_STATUS, value);
        if (value[1] && $realtime - rise > 340 * core_period)
          break;
      end while (value[1] || $realtime - rise < 100 * core_period);
      cycles = int'(($realtime - rise) / core_period);
      $display("%0.1f ns group 1 left reset about %0d core cycles after lock rose (LOCK_DELAY 300)", $realtime, cycles);
      if (value[1])
        fail("group 1 still in reset 340 core cycles after lock rose with LOCK_DELAY 300");
      else if (cycles < 300)
        fail($sformatf("group 1 left reset %0d core cycles after lock rose, LOCK_DELAY is 300", cycles));
    end
    reg_write(REG_LOCK_DELAY, LOCK_DELAY_RESET);
    wait_tracks(16'h00f0, 6 * interval_time(1), "group 1 after LOCK_DELAY");
    restart_figure(1);

    // a threshold written while a group runs waits for its next reset
    reg_write(REG_THRESHOLD, 1023);
    wait_cycles(2 * 415);
    for (int t = 0; t < 16; t++)
      if (track_abs[t] < tr_abs[t] - 3)
        fail($sformatf("track %0d stopped after THRESHOLD was written while its group ran", t));
    lock_fall(2);
    repeat (100) @(posedge bench_grp_clk[2]);
    lock_rise(2);
    wait_cycles(3 * 415);
    if (!tracks_running(16'h0f00) && track_out[8] && track_out[9] && track_out[10] && track_out[11])
      $display("%0.1f ns group 2 does not acquire with THRESHOLD 1023, as intended", $realtime);
    else
      fail("group 2 acquired after a reset with THRESHOLD 1023");
    check_status(4'h0, 4'hf, 16'hf0ff);
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    wait_cycles(3 * 415);
    if (!(track_out[8] && track_out[9] && track_out[10] && track_out[11]))
      fail("group 2 acquired with THRESHOLD 1023 still in force, after THRESHOLD was restored while it ran");
    lock_fall(2);
    repeat (100) @(posedge bench_grp_clk[2]);
    lock_rise(2);
    wait_tracks(16'h0f00, 6 * interval_time(2), "group 2 after THRESHOLD restored");
    restart_figure(2);

    // a disabled group stays in reset
    reg_write(REG_CONTROL, 32'h7);
    wait_cycles(8);
    check_status(4'h8, 4'hf, 16'h0fff);
    wait_cycles(2 * 415);
    check_status(4'h8, 4'hf, 16'h0fff);
    reg_write(REG_CONTROL, 32'hf);
    reg_check(REG_CONTROL, 32'hf, 32'hf);
    wait_tracks(16'hf000, 6 * interval_time(3), "group 3 enabled again");

    // a command waits while its predecessor's response is held by out_ready
    ready_mode = READY_LOW;
    wait_cycles(30);
    begin
      response_t e;
      while (requests.size() > 0 || command_busy)
        @(posedge bench_clk);
      command_busy = 1;
      e.tag = 4'd3;
      e.address = REG_ID;
      e.status = STATUS_DONE;
      e.write = 0;
      e.check = 1;
      e.expect_data = ID_VALUE;
      e.mask = '1;
      e.seq = commands_issued;
      commands_issued++;
      expected.push_back(e);
      put_words(1, {OPCODE_READ, 4'd3, 2'b00, REG_ID}, 0, 0);
      e.tag = 4'd4;
      e.address = REG_CONTROL;
      e.expect_data = 32'hf;
      e.mask = 32'hf;
      e.seq = commands_issued;
      commands_issued++;
      expected.push_back(e);
      cmd_valid = 1'b1;
      cmd_data = {OPCODE_READ, 4'd4, 2'b00, REG_CONTROL};
      taken = commands_taken;
      wait_cycles(100);
      if (commands_taken != taken)
        fail("a command was taken while the previous response waited for out_ready");
      ready_mode = READY_HIGH;
      while (commands_taken == taken)
        @(negedge bench_clk);
      cmd_valid = 1'b0;
      response_due = 1;
      cycles = 0;
      while (responses_done < commands_issued && cycles < 2000) begin
        @(posedge bench_clk);
        cycles++;
      end
      if (responses_done < commands_issued)
        fail("responses lost after out_ready returned");
      command_busy = 0;
    end

    // back-to-back reads with idle cycles between the words
    for (int i = 0; i < 8; i++) begin
      reg_check(REG_ID, ID_VALUE, '1);
      wait_cycles($urandom_range(0, 3));
    end
    finish_run(1);
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] lost;
    if (first_index < 0)
      first_index = 236;

    // The words in the output buffer when out_ready falls for the last stall
    // were read up to 16 intervals behind the tracks and leave 17 intervals
    // plus the stall later, so the history must cover that and a few more.
    if (stall_intervals + 40 > HISTORY) begin
      fail($sformatf("a stall of %0d intervals outlasts the bench's history of %0d intervals", stall_intervals, HISTORY));
      return;
    end

    init_tracks(2 * INTERVAL_BITS, 2 * INTERVAL_BITS);
    start_run();
    bring_up();
    wait_tracks(16'hffff, 8 * interval_time(0), "start");
    drops_allowed = 1;

    // twenty intervals of out_ready low
    ready_mode = READY_LOW;
    wait_cycles(20 * 415);
    $display("%0.1f ns out_ready low for 20 intervals", $realtime);

    // Counter clears meeting discards. Only responses, the codewords ahead of
    // them and event words leave, so the discards go on while OVERFLOW_COUNT is
    // cleared over and over.
    ready_mode = READY_RESPONSES;
    begin
      real start;
      start = $realtime;
      while ($realtime - start < 6 * interval_time(0))
        reg_write(REG_OVERFLOW_COUNT, 0);
    end
    ready_mode = READY_LOW;
    wait_cycles(415);

    // release, then random out_ready
    ready_mode = READY_HIGH;
    @(posedge bench_clk);
    flow_check <= 1'b1;
    wait_cycles(3 * 415);
    flow_check <= 1'b0;
    for (int t = 0; t < 16; t++)
      if (!track_seen[t] || track_abs[t] < cursor_abs - 1)
        fail($sformatf("track %0d not released after the backpressure", t));
    ready_mode = READY_RANDOM;
    ready_pct = 85;
    wait_cycles(3 * 415);
    ready_mode = READY_HIGH;
    wait_cycles(415);
    if (event_count == 0)
      fail("no event word after 20 intervals of out_ready low");

    // OVERFLOW_COUNT against the discard numbers, cleared while no event waits
    begin
      logic [15:0] number_at_clear;
      logic [15:0] numbered;
      number_at_clear = last_event_count[15:0];
      reg_write(REG_OVERFLOW_COUNT, 0);
      ready_mode = READY_LOW;
      wait_cycles(17 * 415);
      ready_mode = READY_HIGH;
      wait_cycles(3 * 415);
      reg_read(REG_OVERFLOW_COUNT, value);
      numbered = last_event_count[15:0] - number_at_clear;
      $display("%0.1f ns OVERFLOW_COUNT %0d, events %0d, discard numbers %0d to %0d since the clear", $realtime,
               value[15:0], event_count, number_at_clear, last_event_count[15:0]);
      if (numbered == 0)
        fail("no discard after OVERFLOW_COUNT was cleared and out_ready held low for 17 intervals");
      if (value[15:0] != numbered)
        fail($sformatf("OVERFLOW_COUNT reads %0d, the event words numbered %0d discards since it was cleared",
                       value[15:0], numbered));
    end
    reg_check(REG_SKEW_COUNT, 0, 32'hffff);

    // Every group leaves while event words wait, and group 3 alone comes
    // back with tracks 12 to 14 silent, so track 15 is the only confirmed
    // track. The read position cannot load until the events have left, so
    // track 15 writes more than 14 intervals past its first confirmed one and
    // the load must start at the oldest whole interval its bank still holds.
    ready_mode = READY_LOW;
    wait_cycles(16 * 415);
    for (int g = 0; g < 4; g++)
      lock_fall(g);
    for (int t = 12; t < 15; t++)
      silent[t] = 1;
    repeat (40) @(posedge bench_grp_clk[3]);
    lock_rise(3);
    wait_cycles(stall_intervals * 415);
    ready_mode = READY_HIGH;
    wait_tracks(16'h8000, 4 * interval_time(3), "track 15 after a stall with every other track out");
    for (int t = 12; t < 15; t++)
      silent[t] = 0;
    wait_tracks(16'h7000, 6 * interval_time(3), "tracks 12 to 14 after their silence");
    for (int g = 0; g < 3; g++)
      lock_rise(g);
    wait_tracks(16'h0fff, 6 * interval_time(0), "groups 0 to 2 after the stall");

    reg_read(REG_DROP_COUNT, drops);
    reg_read(REG_LOST_COUNT, lost);
    $display("DROP_COUNT %0d, LOST_COUNT %0d, codewords missing on the stream %0d", drops[15:0], lost[15:0], gap_words);
    if (gap_words > drops[15:0] + lost[15:0])
      fail("more codewords missing than dropped and lost");
    finish_run(0, 1);
  endtask

  task automatic test_slips();
    init_tracks(300, 60);
    start_run();
    bring_up();
    wait_tracks(16'hffff, 6 * interval_time(0), "start");

    // The second round moves the impairments eight tracks on and reacquires
    // every track with a false mark ahead of the true one. The false mark
    // takes the first candidate slot, so the impairments meet both slots.
    // The release comes 70 bits after a mark, past the 60 bits of skew
    // between a group's tracks, so no track takes a true mark first.
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        fork
          restart_group(0, 0, 70, 1, 0);
          restart_group(1, 0, 70, 1, 0);
          restart_group(2, 0, 70, 1, 0);
          restart_group(3, 0, 70, 1, 0);
        join
      impair_base = tr_abs[0];
      for (int t = 1; t < 16; t++)
        if (tr_abs[t] > impair_base)
          impair_base = tr_abs[t];
      impair_base += 2;
      impair_round = round;
      $display("%0.1f ns impairments from interval %0d", $realtime, impair_base);
      while (tr_abs[0] < impair_base + 11)
        wait_cycles(64);
    end
    finish_run(0);
    for (int k = 0; k < 4; k++)
      if (confidence_seen[k] == 0)
        fail($sformatf("confidence code %0d never seen", k));
    check_counters_zero();
  endtask


  // Stops core_clk while the lanes run, so every track FIFO fills and the
  // words after its fourth entry are dropped. Valid is held first to bring
  // the groups to one phase, so that no track drops the first word of an
  // interval, which carries the close status. A word reaches the FIFO about
  // FIFO_ENTRY_BITS after its last bit (three slots of traceback, the exchange
  // and the cut), and the words that enter first while the read side stands
  // must be kept and released.
  //
  // The stop falls about 11 bits before codeword 2 of the middle track
  // enters its FIFO. Every track has then popped codewords 0 and 1 and not
  // codeword 2, so its read count stands at 2 or 6, where the low bit of the
  // Gray read pointer is high and the full flag depends on it. This holds
  // while the tracks lie within about 20 bits of each other after the
  // alignment, which the skew run's small track skew keeps.
  localparam int FIFO_ENTRY_BITS = 113;
  localparam int FILL_BITS = 12 * SLOT_BITS;

  function automatic int phase_from(int t, int reference);
    return ((tr_pos[t] - tr_pos[reference] + INTERVAL_BITS + INTERVAL_BITS / 2) % INTERVAL_BITS) - INTERVAL_BITS / 2;
  endfunction

  task automatic hold_group(int g, int bits);
    valid_hold[g] = 1'b1;
    repeat (bits) @(posedge bench_grp_clk[g]);
    valid_hold[g] = 1'b0;
  endtask

  task automatic fill_fifos();
    int hold [4];
    int low;
    int high;
    int earliest;
    int latest;
    int start;
    longint stop_abs [16];
    int stop_pos [16];
    int kept;
    int missing;
    logic [31:0] lost;
    for (int g = 1; g < 4; g++)
      hold[g] = (tr_pos[4 * g] - tr_pos[0] + INTERVAL_BITS) % INTERVAL_BITS;
    fork
      hold_group(1, hold[1]);
      hold_group(2, hold[2]);
      hold_group(3, hold[3]);
    join
    repeat (4) @(posedge bench_grp_clk[0]);
    low = 0;
    high = 0;
    for (int t = 0; t < 16; t++) begin
      if (phase_from(t, 0) < low)
        low = phase_from(t, 0);
      if (phase_from(t, 0) > high)
        high = phase_from(t, 0);
    end
    earliest = 2 * SLOT_BITS + FIFO_ENTRY_BITS + 20 - low;
    latest = earliest + INTERVAL_BITS - 2 * 20 - FILL_BITS - (high - low);
    start = 4 * SLOT_BITS + FIFO_ENTRY_BITS - 11 - (low + high) / 2;
    if (start < earliest)
      start = earliest;
    if (start > latest)
      start = latest;
    if (high - low > INTERVAL_BITS - 2 * 20 - FILL_BITS)
      fail($sformatf("fifo fill: the groups spread over %0d bits after the alignment", high - low));
    while (tr_pos[0] != start % INTERVAL_BITS)
      @(posedge bench_grp_clk[0]);
    for (int t = 0; t < 16; t++) begin
      stop_abs[t] = tr_abs[t];
      stop_pos[t] = tr_pos[t];
    end
    reg_read(REG_LOST_COUNT, lost);
    $display("%0.1f ns core_clk stopped for %0d bits, tracks within %0d to %0d bits of track 0", $realtime, FILL_BITS, low, high);
    core_hold = 1;
    repeat (FILL_BITS) @(posedge bench_grp_clk[0]);
    core_hold = 0;
    wait_cycles(12 * 415);

    // A word that entered shortly before the stop was popped or still waits
    // in its FIFO, and at most three more fit behind it, so every word
    // entering from 20 bits before the stop to 92 bits after it is kept.
    kept = 0;
    missing = 0;
    for (int t = 0; t < 16; t++)
      for (int c = 0; c < 16; c++) begin
        int entry;
        entry = SLOT_BITS * (c + 2) + FIFO_ENTRY_BITS - stop_pos[t];
        if (entry >= -20 && entry <= 92) begin
          kept++;
          if (!hist_out[t][hindex(stop_abs[t])][c]) begin
            missing++;
            fail($sformatf("track %0d interval %0d codeword %0d entered its FIFO just before core_clk stopped or among the first three after, but was not released",
                           t, stop_abs[t], c));
          end
        end
      end
    begin
      logic [31:0] lost_after;
      reg_read(REG_LOST_COUNT, lost_after);
      $display("%0.1f ns after the fifo fill: %0d words checked as kept, %0d missing, LOST_COUNT up by %0d", $realtime,
               kept, missing, lost_after[15:0] - lost[15:0]);
      if (lost_after[15:0] == lost[15:0])
        fail("no word was lost while core_clk stood, so no track FIFO filled");
    end
  endtask

  task automatic test_skew();
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] lost;
    real start;
    init_tracks(200, 12);
    lag_start(9, 3);
    start_run();
    bring_up();

    // Track 9 runs three intervals behind the others, so it joins at the
    // first interval start after its confirmation and the read position waits
    // for it while out_ready stays high. The bound is confirmation within
    // about three intervals of lock (a whole mark after the flush, then the
    // check of the next), the three of lag before track 9 closes the
    // interval read, and three of margin.
    wait_tracks(16'hffff, (6 + lag_intervals) * interval_time(2), "start with track 9 three intervals behind");
    wait_cycles(2 * 415);
    for (int t = 0; t < 16; t++)
      if (track_seen[t] && track_abs[t] < tr_abs[lag_track] - 4)
        fail($sformatf("track %0d released up to interval %0d while track %0d sends interval %0d", t, track_abs[t],
                       lag_track, tr_abs[lag_track]));
    check_counters_zero();
    drops_allowed = 1;

    // track 6 goes silent, so the others run ahead of it
    silent[6] = 1;
    track_excuse[6] = 1;
    start = $realtime;
    do begin
      wait_cycles(415);
      reg_read(REG_SKEW_COUNT, value);
    end while (value[15:0] == 0 && $realtime - start < 20 * interval_time(0));
    $display("%0.1f ns SKEW_COUNT %0d after %0.1f intervals", $realtime, value[15:0], ($realtime - start) / interval_time(0));
    if (value[15:0] == 0)
      fail("track 6 was never dropped for skew");
    reg_read(REG_STATUS, value);
    if (value[8 + 6])
      fail("track 6 still active after the skew overflow");
    track_out[6] = 1;
    if (silent_intervals > 0) begin
      $display("%0.1f ns track 6 stays silent with lock high for %0d intervals", $realtime, silent_intervals);
      wait_cycles(silent_intervals * 415);
    end
    silent[6] = 0;

    // hold the input until the stream has caught up, then let track 6 rejoin
    valid_hold = 4'hf;
    start = $realtime;
    while (releasable() > 0 && $realtime - start < 15 * interval_time(0))
      wait_cycles(64);
    wait_cycles(200);
    valid_hold = 4'h0;
    wait_tracks(16'h0040, 6 * interval_time(1), "track 6 rejoining");
    fill_fifos();
    reg_read(REG_DROP_COUNT, drops);
    reg_read(REG_LOST_COUNT, lost);
    $display("DROP_COUNT %0d, LOST_COUNT %0d, codewords missing on the stream %0d", drops[15:0], lost[15:0], gap_words);
    if (gap_words > drops[15:0] + lost[15:0])
      fail("more codewords missing than dropped and lost");
    reg_check(REG_OVERFLOW_COUNT, 0, 32'hffff);
    finish_run(0);
  endtask

  task automatic test_slow();
    group_period = '{22.2, 22.23, 22.17, 22.21};
    init_tracks(300, 60);
    start_run();
    bring_up();
    wait_tracks(16'hffff, 6 * interval_time(0), "start");
    for (int round = 0; round < 2; round++)
      fork
        restart_group(round, $urandom_range(0, 1), $urandom_range(0, 150), 1, 0);
        restart_group(round + 2, $urandom_range(0, 1), $urandom_range(0, 150), 1, 0);
      join
    finish_run(1);
  endtask

  // Release phases 4 to 105 bits after a mark, two groups out at a time. At
  // 4 the lanes leave their flush a few bits into the mark, which they must
  // not take.
  task automatic restart_sweep(int lane);
    for (int k = lane; k < 16; k += 2) begin
      int g;
      g = (k % 2) + 2 * ((k / 2) % 2);
      restart_group(g, k % 3 == 0, (k == 0) ? 4 : 7 * k, k == 3 || k == 9 || k == 14, k == 6 || k == 12);
    end
  endtask

  // Lock is raised just after a core_clk edge, and grp_rst_n rises
  // LOCK_DELAY + 4 core edges later (two for lock_sync, LOCK_DELAY + 1 for
  // the lock count and one for the grp_rst_n register). The reset
  // synchronizer releases the lanes at the second group clock edge after
  // that or later, and the flush holds for two more edges, so the earliest
  // port bit that a lane can take is the one sampled at the fourth. The
  // first mark of the group to start begins two bits before that edge. No
  // track may release its interval, and RESTART_LATENCY must reach the first
  // write of the interval after it, since the track of that mark can confirm
  // no earlier. The figure does not depend on where the read position is.
  task automatic restart_on_edge(int g);
    real core_edge;
    real group_edge;
    real group_step;
    real first_bit;
    real release_edge;
    real estimate;
    int first_mark;
    int lead;
    logic [31:0] value;
    lock_fall(g);
    repeat (60) @(posedge grp_clk[g]);
    @(posedge core_clk);
    core_edge = $realtime;
    @(posedge grp_clk[g]);
    group_step = $realtime;
    @(posedge grp_clk[g]);
    group_edge = $realtime;
    group_step = group_edge - group_step;

    // Edge n from here samples bit tr_pos + n - 1, so the next mark of the
    // group's first track starts at edge INTERVAL_BITS - tr_pos + 1.
    lead = 0;
    for (int k = 1; k < 4; k++) begin
      int behind;
      behind = (tr_pos[4 * g] - tr_pos[4 * g + k] + INTERVAL_BITS + INTERVAL_BITS / 2) % INTERVAL_BITS - INTERVAL_BITS / 2;
      if (behind < lead)
        lead = behind;
    end
    first_mark = INTERVAL_BITS - tr_pos[4 * g] + 1 + lead;
    while (first_mark * group_step < (lock_delay + 4) * core_period + 20.0)
      first_mark += INTERVAL_BITS;

    // a core edge that puts the fourth group edge after it two bits after the mark
    release_edge = -1.0;
    for (int tries = 0; tries < 8 && release_edge < 0.0; tries++) begin
      first_bit = group_edge + (first_mark + 2) * group_step;
      for (int i = 0; core_edge + i * core_period < first_bit; i++) begin
        real edge_time;
        edge_time = core_edge + i * core_period;
        if (edge_time > first_bit - 4 * group_step + 0.6 && edge_time < first_bit - 3 * group_step - 0.6)
          release_edge = edge_time;
      end
      if (release_edge < 0.0)
        first_mark += INTERVAL_BITS;
    end
    if (release_edge < 0.0) begin
      fail($sformatf("restart of group %0d: no core_clk edge fits the release", g));
      return;
    end
    $display("%0.1f ns group %0d restarts with its lanes' first bit at %0.1f ns, two bits after a mark", $realtime, g,
             first_bit);
    #(release_edge - (lock_delay + 4) * core_period + 0.5 - $realtime);
    lock_rise(g);
    accept_from[g] = first_bit - group_step / 4.0;
    wait_tracks(16'hf << (4 * g), 6 * interval_time(g), $sformatf("restart of group %0d", g));
    restart_figure(g);

    // the restart timer starts one core cycle before grp_rst_n rises
    estimate = (group_edge + (first_mark + INTERVAL_BITS + RESTART_WRITE_BITS) * group_step - release_edge) / core_period
               + 1.0;
    reg_read(REG_RESTART_LATENCY + 8'(g), value);
    if (value[15:0] < estimate - RESTART_TOLERANCE)
      fail($sformatf("RESTART_LATENCY of group %0d reads %0d core cycles, but its first mark after the release gives %0.0f",
                     g, value[15:0], estimate));
  endtask

  // The lanes start about 80 bits after a mark of group g, so each track's
  // next mark k is its first. A copy of the field 105 bits ahead of mark k
  // opens slot 0 and mark k, dimmed to 19 against the data's 20, opens slot
  // 1. The copy fails its next mark, and a second copy 81 bits ahead of mark
  // k + 1 opens slot 0 again, scoring above mark k. Mark k + 1 is slot 1's
  // next mark, so it must leave that slot alone, and every track confirms
  // interval k there. The copies' indices lie on other bank rows. Held in
  // slot 1, each track then gets a deleted bit and an inserted bit inside
  // one interval, so its offset moves down and back up and every word of
  // that interval must leave flagged, an inserted bit in the next, and an
  // inverted bit in the one after, whose confidence the bench derives.
  task automatic kept_mark_restart(int g);
    real start;
    real release_time;
    real estimate;
    logic [31:0] value;
    fixed_magnitude = 20;
    dim_magnitude = 19;
    lock_fall(g);
    repeat (40) @(posedge bench_grp_clk[g]);
    while (lane_start_bit(4 * g) < 75 || lane_start_bit(4 * g) > 85 || 8'(tr_abs[4 * g] + 3) < 8'd3)
      @(posedge bench_grp_clk[g]);
    start = lane_start(g);
    estimate = 0.0;
    for (int k = 0; k < 4; k++) begin
      int t;
      longint first;
      t = 4 * g + k;
      first = tr_abs[t];
      while (mark_time_of(t, first) < start)
        first++;
      dim_abs[t] = first;
      plan_copy(t, first - 1, INTERVAL_BITS - 105, 8'(first + 5));
      plan_copy(t, first, INTERVAL_BITS - 81, 8'(first + 9));
      estimate = max_real(estimate, mark_time_of(t, first) + RESTART_WRITE_BITS * group_period[g]);
      $display("  track %0d: mark k of interval %0d starts %0.0f bits after the lanes' first bit", t, first,
               (mark_time_of(t, first) - start) / group_period[g]);
    end
    $display("%0.1f ns group %0d restarts, mark k dimmed between two copies", $realtime, g);
    lock_rise(g);
    wait_tracks(16'hf << (4 * g), 6 * interval_time(g), $sformatf("restart of group %0d", g));
    restart_figure(g);
    for (int k = 0; k < 4; k++) begin
      dim_abs[4 * g + k] = -1;
      pair_abs[4 * g + k] = tr_abs[4 * g + k] + 1;
    end

    // the restart timer starts one core cycle before grp_rst_n rises
    release_time = last_rise[g] + (group_lock_delay[g] + 3) * core_period;
    estimate = (estimate - release_time) / core_period;
    reg_read(REG_RESTART_LATENCY + 8'(g), value);
    $display("  mark k gives %0.0f core cycles", estimate);
    if (value[15:0] > estimate + RESTART_TOLERANCE || value[15:0] < estimate - RESTART_TOLERANCE)
      fail($sformatf("RESTART_LATENCY of group %0d reads %0d core cycles, but mark k gives %0.0f", g, value[15:0],
                     estimate));

    while (tr_abs[4 * g] < pair_abs[4 * g] + 4)
      wait_cycles(64);
    fixed_magnitude = 0;
    for (int k = 0; k < 4; k++)
      pair_abs[4 * g + k] = -1;
  endtask

  task automatic test_restart();
    init_tracks(INTERVAL_BITS, 2);
    start_run();
    bring_up();
    wait_tracks(16'hffff, 6 * interval_time(0), "start");
    fork
      restart_sweep(0);
      restart_sweep(1);
    join
    restart_on_edge(0);
    kept_mark_restart(1);
    finish_run(1);
  endtask

  // Ends a track's silence in the middle of an interval, so its next mark is
  // whole, at least delay_ns from now.
  task automatic end_silence(int t, real delay_ns);
    #(delay_ns);
    while (tr_pos[t] < 150 || tr_pos[t] > 300)
      @(posedge bench_grp_clk[t / 4]);
    silent_until[t] = $realtime;
    silent[t] = 0;
  endtask

  // the track's first interval whose mark was accepted since its group last left
  function automatic longint first_accepted(int t);
    longint first;
    first = -1;
    for (int h = 0; h < HISTORY; h++)
      if (hist_abs[t][h] >= 0 && hist_ok[t][h] && hist_epoch[t][h] == group_epoch[t / 4] &&
          (first < 0 || hist_abs[t][h] < first))
        first = hist_abs[t][h];
    return first;
  endfunction

  // A group whose last track stays silent after the release confirms that
  // track last, and its RESTART_LATENCY must be that track's. Only the
  // estimate is checked, since the silence is not part of the restart budget.
  task automatic silent_restart_check(int g);
    logic [31:0] value;
    reg_read(REG_RESTART_LATENCY + 8'(g), value);
    $display("%0.1f ns restart of group %0d with track %0d silent after the release: latency %0d core cycles",
             $realtime, g, 4 * g + 3, value[15:0]);
    restart_estimate(g, value[15:0]);
  endtask

  task automatic test_allstop();
    init_tracks(300, 60);
    start_run();
    bring_up();
    wait_tracks(16'hffff, 6 * interval_time(0), "start");
    for (int round = 0; round < 2; round++) begin
      int jump;
      real stopped_at [4];
      jump = $urandom_range(30, 220);
      for (int g = 0; g < 4; g++) begin
        #($urandom_range(0, 60) * 1.0);
        lock_fall(g);
      end
      if (round == 0) begin
        repeat (20) @(posedge bench_clk);
        for (int g = 0; g < 4; g++) begin
          #($urandom_range(0, 999) * group_period[g] / 1000.0);
          clock_enable[g] = 1'b0;
          stopped_at[g] = $realtime;
        end
      end
      #($urandom_range(1000, 2000) * 1.0);
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 4; k++) begin
          if (round == 0)
            skip_request[4 * g + k] = longint'(($realtime - stopped_at[g]) / group_period[g]);
          jump_request[4 * g + k] = jump;
        end
        clock_enable[g] = 1'b1;
      end
      $display("%0.1f ns every group stopped, interval index moved on by %0d", $realtime, jump);
      for (int g = 0; g < 4; g++) begin
        #($urandom_range(50, 300) * 1.0);
        lock_rise(g);
      end
      wait_tracks(16'hffff, 6 * interval_time(0), "after every group stopped");
      for (int g = 0; g < 4; g++)
        restart_figure(g);
    end

    // Groups 0 and 1 restart while out_ready is low, group 1 two intervals
    // later, so both confirm ahead of the held read position and cannot
    // join. Groups 2 and 3 then leave, and the load must start at codeword 0
    // of the first confirmed interval of track 0, the lowest confirmed track.
    ready_mode = READY_LOW;
    wait_cycles(100);
    lock_fall(0);
    lock_fall(1);
    silent[3] = 1;
    silent[7] = 1;
    repeat (30) @(posedge bench_grp_clk[0]);
    rise_at_phase(0, 200, 0, 0);
    fork
      end_silence(3, 2 * interval_time(0));
    join_none
    #(2 * interval_time(1));
    rise_at_phase(1, 200, 0, 0);
    fork
      end_silence(7, 2 * interval_time(1));
    join_none
    #(2.5 * interval_time(1));
    start_track = 0;
    start_abs = first_accepted(0);
    $display("%0.1f ns groups 2 and 3 leave, the load must start at interval %0d of track 0", $realtime, start_abs);
    lock_fall(2);
    lock_fall(3);
    start_check = 1;
    silent[11] = 1;
    silent[15] = 1;
    ready_mode = READY_HIGH;
    wait_cycles(200);
    if (start_check)
      fail("no word left after the load");
    fork
      rise_at_phase(2, 200, 0, 0);
      rise_at_phase(3, 200, 0, 0);
    join
    fork
      end_silence(11, 2 * interval_time(2));
      end_silence(15, 2 * interval_time(3));
    join
    wait_tracks(16'hffff, 6 * interval_time(0), "after the restarts with silent tracks");
    for (int g = 0; g < 4; g++)
      silent_restart_check(g);
    oldest_reload();
    finish_run(1);
  endtask

  // Groups 1, 3 and 0 restart in that order while out_ready is low, about
  // two intervals apart, so all three confirm ahead of the held read
  // position, and the oldest first confirmed interval, that of track 4, lies
  // between a newer one on a lower track and one on a higher track. Group 2
  // then leaves, and the load must start at codeword 0 of track 4's first
  // confirmed interval. Every waiting track must then be released from its
  // own first confirmed interval.
  task automatic oldest_reload();
    int shift;
    longint oldest;
    longint middle;
    longint newest;
    // The watched tracks send data that cannot reach the threshold and marks
    // that do, so a false hit or a weak mark cannot move a first confirmed
    // interval on and leave the release check not made.
    for (int t = 0; t < 16; t++)
      guard_first_close[t] = t < 8 || t >= 12;

    ready_mode = READY_LOW;
    wait_cycles(100);
    lock_fall(0);
    lock_fall(1);
    lock_fall(3);
    repeat (30) @(posedge bench_grp_clk[1]);

    // A compare against a stale oldest still picks track 4 when the index
    // wraps between the first confirmed intervals of tracks 4 and 12, so the
    // waiting groups are moved past such a wrap, and group 2 with them later.
    shift = ((tr_abs[4] + 2) % 256 >= 250) ? 8 : 0;
    for (int t = 0; t < 16; t++)
      if (t < 8 || t >= 12)
        jump_request[t] = shift;
    repeat (2) @(posedge bench_grp_clk[1]);

    rise_at_phase(1, 200, 0, 0);
    fork
      watch_first_close(4, last_rise[1]);
      watch_first_close(5, last_rise[1]);
      watch_first_close(6, last_rise[1]);
      watch_first_close(7, last_rise[1]);
    join_none
    #(interval_time(3));
    rise_at_phase(3, 200, 0, 0);
    fork
      watch_first_close(12, last_rise[3]);
      watch_first_close(13, last_rise[3]);
      watch_first_close(14, last_rise[3]);
      watch_first_close(15, last_rise[3]);
    join_none
    #(interval_time(0));
    rise_at_phase(0, 200, 0, 0);
    fork
      watch_first_close(0, last_rise[0]);
      watch_first_close(1, last_rise[0]);
      watch_first_close(2, last_rise[0]);
      watch_first_close(3, last_rise[0]);
    join_none
    #(2.5 * interval_time(0));

    oldest = first_accepted(4);
    middle = first_accepted(12);
    newest = first_accepted(0);
    $display("%0.1f ns group 2 leaves, the load must start at interval %0d of track 4, tracks 12 and 0 confirmed from %0d and %0d",
             $realtime, oldest, middle, newest);
    if (oldest < 0 || middle <= oldest || newest <= middle)
      fail($sformatf("first confirmed intervals %0d, %0d and %0d of tracks 4, 12 and 0 are not in the order planned", oldest,
                     middle, newest));
    start_track = 4;
    start_abs = oldest;
    lock_fall(2);
    start_check = 1;
    ready_mode = READY_HIGH;
    wait_cycles(200);
    if (start_check)
      fail("no word left after the load");

    for (int k = 0; k < 4; k++)
      jump_request[8 + k] = shift;
    rise_at_phase(2, 200, 0, 0);
    wait_tracks(16'hffff, 6 * interval_time(2), "after the load at the oldest first confirmed interval");
    for (int t = 0; t < 16; t++)
      if (t < 8 || t >= 12)
        check_first_released(t);
  endtask

  // Group g restarts with its first three tracks silent, so its last track
  // confirms alone. That track leads the others by 150 to 210 bits, and its
  // lanes are flushed 70 bits into the interval after its confirmation,
  // where the silence of the others ends. The last track then withdraws and
  // opens one interval after the others, and its bank writer sees a new
  // interval with no first write of the one before while they confirm. A
  // track's later confirmations do not count, so RESTART_LATENCY must be
  // that of the other three.
  task automatic flushed_restart(int g);
    int last;
    longint lead;
    longint opening;
    logic [31:0] value;
    last = 4 * g + 3;
    lock_fall(g);
    for (int k = 0; k < 3; k++)
      silent[4 * g + k] = 1;
    repeat (30) @(posedge bench_grp_clk[g]);

    lead = INTERVAL_BITS;
    for (int k = 0; k < 3; k++) begin
      longint behind;
      behind = (tr_abs[last] - tr_abs[4 * g + k]) * INTERVAL_BITS + tr_pos[last] - tr_pos[4 * g + k];
      if (behind < lead)
        lead = behind;
    end
    if (lead < 150)
      skip_request[last] = 150 - lead;
    repeat (2) @(posedge bench_grp_clk[g]);

    $display("%0.1f ns group %0d restarts with tracks %0d to %0d silent", $realtime, g, 4 * g, last - 1);
    rise_at_phase(g, 200, 0, 0);
    opening = -1;
    while (opening < 0) begin
      @(posedge bench_grp_clk[g]);
      opening = first_accepted(last);
    end
    while (tr_abs[last] != opening + 2 || tr_pos[last] != 70)
      @(posedge bench_grp_clk[g]);
    $display("%0.1f ns lanes of group %0d flushed, track %0d confirmed at interval %0d", $realtime, g, last, opening + 1);
    track_excuse[last] = 1;
    lock_drop_lanes_only(g);
    for (int k = 0; k < 3; k++) begin
      silent_until[4 * g + k] = $realtime;
      silent[4 * g + k] = 0;
    end

    wait_tracks(16'hf << (4 * g), 6 * interval_time(g), $sformatf("flushed restart of group %0d", g));
    reg_read(REG_RESTART_LATENCY + 8'(g), value);
    $display("%0.1f ns restart of group %0d with track %0d flushed after it confirmed: latency %0d core cycles",
             $realtime, g, last, value[15:0]);
    restart_estimate(g, value[15:0]);
  endtask

  // Track 10 comes up alone in group 2 with its index six intervals ahead
  // of the other tracks, as on a false grid, and confirms there out of the
  // release order. Its index then falls back to about the read position, so
  // the lane misses two marks, withdraws and confirms a candidate a few
  // intervals before its first confirmed interval. core_clk stands from the
  // first missed mark until the candidate has confirmed, so the full track
  // FIFO drops the candidate's first word with its close status 00, and no
  // false hit in the data can open another candidate once core_clk runs.
  // The writer keeps its confirmation and its first confirmed interval,
  // which a close behind it never moves, so the track must join no earlier
  // than that interval. Groups 0 and 1 are held while core_clk stands, so
  // that none of their words is lost. Group 2 must still be down, so the
  // step comes before the stall drops.
  localparam int FALSE_LEAD = 6;

  function automatic longint lowest_sending(logic [15:0] mask);
    longint lowest;
    lowest = -1;
    for (int t = 0; t < 16; t++)
      if (mask[t] && (lowest < 0 || tr_abs[t] < lowest))
        lowest = tr_abs[t];
    return lowest;
  endfunction

  task automatic lost_withdrawal();
    longint opening;
    longint back;
    silent[8] = 1;
    silent[9] = 1;
    silent[11] = 1;
    jump_request[10] = int'(lowest_sending(16'h00f1) + FALSE_LEAD - tr_abs[10]);
    repeat (2) @(posedge bench_grp_clk[2]);
    $display("%0.1f ns group 2 comes up with track 10 alone, %0d intervals ahead of the others", $realtime,
             FALSE_LEAD);
    rise_at_phase(2, 200, 0, 0);
    opening = -1;
    while (opening < 0) begin
      @(posedge bench_grp_clk[2]);
      opening = first_accepted(10);
    end
    while (tr_abs[10] != opening + 1 || tr_pos[10] != 300)
      @(posedge bench_grp_clk[2]);
    hold_track = 10;
    hold_abs = opening;

    back = lowest_sending(16'h00f1) - 3;
    $display("%0.1f ns track 10 confirmed from interval %0d or later, read position about %0d, its index falls back to %0d",
             $realtime, opening, cursor_abs, back);
    jump_request[10] = int'(back - tr_abs[10]);
    while (tr_abs[10] != back + 1 || tr_pos[10] != 300)
      @(posedge bench_grp_clk[2]);
    valid_hold[0] = 1'b1;
    valid_hold[1] = 1'b1;
    core_hold = 1;
    while (tr_abs[10] != back + 4 || tr_pos[10] != 280)
      @(posedge bench_grp_clk[2]);
    core_hold = 0;
    valid_hold[0] = 1'b0;
    valid_hold[1] = 1'b0;
    $display("%0.1f ns core_clk runs again, track 10 sends interval %0d", $realtime, tr_abs[10]);

    wait_tracks(16'h0400, 12 * interval_time(2), "track 10 after its lost withdrawal");
    $display("%0.1f ns track 10 joined at interval %0d", $realtime, first_after[10]);
    if (first_after[10] > opening + 1)
      fail($sformatf("track 10 joined at interval %0d, its first confirmed interval is %0d or %0d", first_after[10],
                     opening, opening + 1));
    hold_track = -1;
  endtask

  // Track 0 is the only active track when it goes silent with lock high,
  // and group 1 then comes up. Every word that group 1 writes from its
  // first confirmed interval on must leave in order while its bank still
  // holds it. Once track 0 sends again, its words leave correctly or it is
  // withdrawn and rejoins.
  task automatic test_silent();
    real start;
    bit overrun [16];
    init_tracks(300, 60);
    start_run();
    for (int t = 1; t < 4; t++)
      silent[t] = 1;
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    lock_rise(0);
    wait_tracks(16'h0001, 6 * interval_time(0), "track 0 alone");
    wait_cycles(2 * 415);
    bank_age_check = 1;

    $display("%0.1f ns track 0 goes silent with lock high, group 1 comes up", $realtime);
    silent[0] = 1;
    track_excuse[0] = 1;
    wait_cycles(415);
    lock_rise(1);
    // No word of group 1 may be lost, and its banks hold 16 intervals, so the
    // wait is bounded by the bank depth and the first-interval check below
    // decides.
    wait_tracks(16'h00f0, 16 * interval_time(1), "group 1 beside the silent track");
    for (int t = 4; t < 8; t++) begin
      $display("  track %0d: first interval released %0d, first accepted mark %0d", t, first_after[t], first_accepted(t));
      if (first_after[t] > first_accepted(t) + 1)
        fail($sformatf("track %0d released from interval %0d, its first accepted mark was interval %0d", t,
                       first_after[t], first_accepted(t)));
    end
    start = $realtime;
    while ($realtime - start < 20 * interval_time(1)) begin
      wait_cycles(415);
      for (int t = 4; t < 8; t++) begin
        longint oldest;
        oldest = track_seen[t] ? track_abs[t] + 1 : first_accepted(t);
        if (!overrun[t] && tr_abs[t] - oldest >= 16) begin
          overrun[t] = 1;
          fail($sformatf("track %0d interval %0d not released while the track sends interval %0d", t, oldest, tr_abs[t]));
        end
      end
    end

    $display("%0.1f ns track 0 sends again", $realtime);
    end_silence(0, 0.0);
    wait_tracks(16'h00f1, 8 * interval_time(0), "track 0 after its silence");
    // Track 0 confirms the interval of its first mark when it closes it. If
    // group 1 closed that interval first, its reads have begun, so track 0
    // joins at the next interval and its first word leaves about 3.1
    // intervals after the silence ends. The check therefore waits four.
    wait_cycles(4 * 415);
    for (int t = 0; t < 8; t++)
      if ((t == 0 || t >= 4) && ($realtime - track_time[t] > 2 * interval_time(t / 4) || track_abs[t] < tr_abs[t] - 5))
        fail($sformatf("track %0d is no longer released (last interval %0d, sending %0d)", t, track_abs[t], tr_abs[t]));

    flushed_restart(1);
    lost_withdrawal();
    silent_active_tracks();
  endtask

  task automatic silence_in(int t, longint interval, int position);
    while (tr_abs[t] < interval || tr_pos[t] < position)
      @(posedge bench_grp_clk[t / 4]);
    silent[t] = 1;
    track_excuse[t] = 1;
  endtask

  // Tracks 0, 4 to 7 and 10 go silent with lock high, and group 3 comes up
  // an interval later, so its first confirmed interval lies past the read
  // position and it cannot join. Group 2 is already up from the lost
  // withdrawal, with track 10 its only active track. The stall rule then
  // drops every active track at codeword 0, all but the last while another
  // active track is left and none is ahead. A dropped track must stay out
  // of the join rule until its confirmation falls, so each drop counts
  // once. Track 7 is not always back in the release order after its
  // flushed restart, so the expected count follows STATUS.
  task automatic silent_active_tracks();
    logic [15:0] silenced;
    longint latest;
    logic [31:0] earlier;
    logic [31:0] value;
    logic [15:0] waiting;
    silenced = 16'h04f1;
    latest = -1;
    for (int t = 0; t < 16; t++)
      if (silenced[t] && tr_abs[t] > latest)
        latest = tr_abs[t];

    // Each track goes silent at bit 200 of the same interval, so all of
    // them wait at its codeword 0. At one instant, a track a mark ahead
    // (track 7 after its flushed restart) would close one more interval
    // and move the read position alone, which restarts the stall count.
    $display("%0.1f ns tracks 0, 4 to 7 and 10 go silent with lock high in interval %0d", $realtime, latest + 1);
    fork
      silence_in(0, latest + 1, 200);
      silence_in(4, latest + 1, 200);
      silence_in(5, latest + 1, 200);
      silence_in(6, latest + 1, 200);
      silence_in(7, latest + 1, 200);
      silence_in(10, latest + 1, 200);
    join
    wait_cycles(415);
    reg_read(REG_STATUS, value);
    waiting = value[23:8];
    reg_read(REG_SKEW_COUNT, earlier);
    $display("%0.1f ns active tracks %04h wait on their silence, group 3 comes up", $realtime, waiting);
    if ($countones(waiting) < 2 || (waiting & ~silenced) != 16'h0000)
      fail($sformatf("active tracks %04h before the stall drops, expected two or more of tracks 0, 4 to 7 and 10",
                     waiting));
    lock_rise(3);
    wait_tracks(16'hf000, 16 * interval_time(3), "group 3 beside the silent tracks");
    reg_read(REG_SKEW_COUNT, value);
    $display("%0.1f ns SKEW_COUNT %0d with tracks %04h withdrawn, %0d before", $realtime, value[15:0], waiting, earlier[15:0]);
    if (value[15:0] - earlier[15:0] != 16'($countones(waiting)))
      fail($sformatf("SKEW_COUNT rose by %0d after the stall rule dropped tracks %04h", value[15:0] - earlier[15:0], waiting));
    check_status(4'b0000, 4'b1111, 16'hf000);
  endtask

  // Tracks 0 and 1 are the only active tracks when both go silent with lock
  // high, and group 1 then comes up. The stall rule drops track 0 and then
  // track 1, so SKEW_COUNT must read 2 once group 1 is released. Both drops
  // come at codeword 0 before its first read, while the dropped track's join
  // bit, registered before its writer has seen the drop, is still high.
  task automatic test_silent_pair();
    logic [31:0] value;
    init_tracks(300, 60);
    start_run();
    for (int t = 2; t < 4; t++)
      silent[t] = 1;
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    lock_rise(0);
    wait_tracks(16'h0003, 6 * interval_time(0), "tracks 0 and 1 alone");
    wait_cycles(2 * 415);
    bank_age_check = 1;
    reg_check(REG_SKEW_COUNT, 0, 32'hffff);

    $display("%0.1f ns tracks 0 and 1 go silent with lock high, group 1 comes up", $realtime);
    for (int t = 0; t < 2; t++) begin
      silent[t] = 1;
      track_excuse[t] = 1;
    end
    wait_cycles(415);
    lock_rise(1);
    wait_tracks(16'h00f0, 16 * interval_time(1), "group 1 beside the silent tracks");
    reg_read(REG_SKEW_COUNT, value);
    $display("%0.1f ns SKEW_COUNT %0d with tracks 0 and 1 withdrawn", $realtime, value[15:0]);
    if (value[15:0] != 2)
      fail($sformatf("SKEW_COUNT reads %0d after the stall rule dropped tracks 0 and 1, expected 2", value[15:0]));
    check_status(4'b1100, 4'b0011, 16'h00f0);

    $display("%0.1f ns tracks 0 and 1 send again", $realtime);
    end_silence(0, 0.0);
    silent_until[1] = $realtime;
    silent[1] = 0;
    wait_tracks(16'h00f3, 8 * interval_time(0), "tracks 0 and 1 after their silence");
    wait_cycles(4 * 415);
    for (int t = 0; t < 8; t++)
      if ((t < 2 || t >= 4) && ($realtime - track_time[t] > 2 * interval_time(t / 4) || track_abs[t] < tr_abs[t] - 5))
        fail($sformatf("track %0d is no longer released (last interval %0d, sending %0d)", t, track_abs[t], tr_abs[t]));
    reg_check(REG_SKEW_COUNT, 2, 32'hffff);
    reg_check(REG_OVERFLOW_COUNT, 0, 32'hffff);
    reg_check(REG_LOST_COUNT, 0, 32'hffff);
  endtask

  // Group 0 stops for about eight intervals while its lock stays high, so the
  // stall rule drops its tracks in turn at codeword 0 of the interval that
  // group 0 has not closed. The tracks of group 0 share one phase, and
  // +hold_bits places their close of that interval against the drops (4385
  // to 4390 close it within the four cycles after the first drop at the
  // default seed). A dropped track rejoins only at codeword 0 after its next
  // close, so every interval of group 0 released after the stop must leave
  // whole.
  task automatic test_held_group();
    logic [31:0] value;
    int hold_bits;
    longint first;
    init_tracks(300, 0);
    start_run();
    bring_up();
    wait_tracks(16'hffff, 6 * interval_time(0), "start");
    wait_cycles(2 * 415);
    check_counters_zero();
    hold_bits = 4388;
    if ($value$plusargs("hold_bits=%d", hold_bits))
      ;
    first = tr_abs[0];
    $display("%0.1f ns group 0 stops for %0d bits with lock high", $realtime, hold_bits);
    drops_allowed = 1;
    for (int t = 0; t < 4; t++)
      track_excuse[t] = 1;
    hold_group(0, hold_bits);
    wait_cycles(6 * 415);
    reg_read(REG_SKEW_COUNT, value);
    $display("%0.1f ns SKEW_COUNT %0d after the stop", $realtime, value[15:0]);
    for (int t = 0; t < 4; t++)
      for (longint a = first; a < track_abs[t]; a++)
        if (hist_abs[t][hindex(a)] == a && hist_out[t][hindex(a)] != 16'h0000 && hist_out[t][hindex(a)] != 16'hffff)
          fail($sformatf("track %0d interval %0d left in part, codewords %04h", t, a, hist_out[t][hindex(a)]));
    for (int t = 0; t < 16; t++)
      if ($realtime - track_time[t] > 2 * interval_time(t / 4))
        fail($sformatf("track %0d is no longer released (last interval %0d, sending %0d)", t, track_abs[t], tr_abs[t]));
    reg_check(REG_LOST_COUNT, 0, 32'hffff);
    reg_check(REG_OVERFLOW_COUNT, 0, 32'hffff);
  endtask

  // Track 4 is the only active track when it goes silent with lock high, and
  // the read position waits at codeword 0 of interval ri. Track 0 runs 13
  // intervals and 280 bits behind it, so it loses its confirmation at every
  // close until it comes within six intervals of ri. That close, at ri - 6,
  // is its ninth since the read position last moved, so its join bit and its
  // stalled bit reach the aligner in the same cycle, track 0 is at the cursor
  // and not ready, and the stall rule drops it in the cycle it joins. Track 4
  // is dropped in the next cycle. Track 0 must be confirmed again by its next
  // close and loaded at ri - 5, and each drop counts once.
  task automatic test_stalled_joiner();
    logic [31:0] value;
    longint read_interval;
    longint origin;
    init_tracks(0, 0);
    origin = start_position[4];
    for (int t = 0; t < 4; t++) begin
      start_position[t] = origin - 13 * INTERVAL_BITS - 280;
      tr_abs[t] = start_position[t] / INTERVAL_BITS;
      tr_pos[t] = int'(start_position[t] % INTERVAL_BITS);
    end
    start_run();
    for (int t = 1; t < 8; t++)
      if (t != 4)
        silent[t] = 1;
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    lock_rise(1);
    wait_tracks(16'h0010, 6 * interval_time(1), "track 4 alone");
    lock_rise(0);
    wait_cycles(4 * 415);
    reg_check(REG_SKEW_COUNT, 0, 32'hffff);
    check_status(4'b1100, 4'b0011, 16'h0010);

    // Silent after its mark, so the interval before it closes. The lane
    // passes its first missed mark, so the silent interval closes too and ri
    // stops one past it.
    while (tr_pos[4] < 250 || tr_pos[4] > 300)
      @(posedge bench_grp_clk[1]);
    read_interval = tr_abs[4] + 1;
    silent[4] = 1;
    track_excuse[4] = 1;
    $display("%0.1f ns track 4 goes silent, the read position waits at interval %0d, track 0 sends interval %0d",
             $realtime, read_interval, tr_abs[0]);
    wait_tracks(16'h0001, 14 * interval_time(0), "track 0 after the stall drops");
    wait_cycles(3 * 415);
    reg_read(REG_SKEW_COUNT, value);
    $display("%0.1f ns SKEW_COUNT %0d, track 0 released from interval %0d", $realtime, value[15:0], first_after[0]);
    if (value[15:0] != 2)
      fail($sformatf("SKEW_COUNT reads %0d after the stall rule dropped tracks 0 and 4, expected 2", value[15:0]));
    if (first_after[0] != read_interval - 5)
      fail($sformatf("track 0 released from interval %0d, expected interval %0d, its first close after the drop at %0d",
                     first_after[0], read_interval - 5, read_interval - 6));
    for (longint a = first_after[0]; a < track_abs[0]; a++)
      if (hist_abs[0][hindex(a)] == a && hist_out[0][hindex(a)] != 16'hffff)
        fail($sformatf("track 0 interval %0d left in part, codewords %04h", a, hist_out[0][hindex(a)]));
    if ($realtime - track_time[0] > 2 * interval_time(0))
      fail($sformatf("track 0 is no longer released (last interval %0d, sending %0d)", track_abs[0], tr_abs[0]));
    check_status(4'b1100, 4'b0011, 16'h0001);
    reg_check(REG_OVERFLOW_COUNT, 0, 32'hffff);
    reg_check(REG_LOST_COUNT, 0, 32'hffff);
  endtask

  // Track 4 is the only active track when it goes silent with lock high, and
  // the read position waits at codeword 0 of interval ri. Track 5 starts
  // sending in interval ri, so its first confirmed interval lies past ri and
  // it cannot join, and its ninth close since the read position last moved
  // lets the stall rule drop track 4. Track 6 starts in interval ri - 1,
  // nine intervals behind track 5 and +join_bits later in phase, so its
  // first close confirms ri and it joins ready. At the default of 2 its join
  // bit reaches the aligner in the cycle after the drop, when the load with
  // no active track would start from track 5. The read position must
  // continue at ri with track 6, with no event word and one drop counted.
  // At 0 and 1 track 6 joins in the cycle of the drop. From 3 on its join
  // bit comes after the load from track 5 has started, as the rules allow,
  // and the checks do not apply.
  task automatic test_idle_joiner();
    logic [31:0] value;
    longint read_interval;
    longint origin;
    int join_bits;
    int events;
    init_tracks(0, 0);
    join_bits = 2;
    if ($value$plusargs("join_bits=%d", join_bits))
      ;
    origin = start_position[4];
    start_position[6] = origin - 9 * INTERVAL_BITS - join_bits;
    tr_abs[6] = start_position[6] / INTERVAL_BITS;
    tr_pos[6] = int'(start_position[6] % INTERVAL_BITS);
    start_run();
    for (int t = 5; t < 8; t++)
      silent[t] = 1;
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    lock_rise(1);
    wait_tracks(16'h0010, 6 * interval_time(1), "track 4 alone");
    wait_cycles(4 * 415);
    reg_check(REG_SKEW_COUNT, 0, 32'hffff);
    check_status(4'b1101, 4'b0010, 16'h0010);

    // silent after its mark, as in test=stalled_joiner
    while (tr_pos[4] < 250 || tr_pos[4] > 300)
      @(posedge bench_grp_clk[1]);
    read_interval = tr_abs[4] + 1;
    silent[4] = 1;
    track_excuse[4] = 1;
    events = event_count;
    $display("%0.1f ns track 4 goes silent, the read position waits at interval %0d", $realtime, read_interval);
    while (tr_abs[5] != read_interval || tr_pos[5] < 150 || tr_pos[5] > 300)
      @(posedge bench_grp_clk[1]);
    silent_until[5] = $realtime;
    silent[5] = 0;
    while (tr_abs[6] != read_interval - 1 || tr_pos[6] < 150 || tr_pos[6] > 300)
      @(posedge bench_grp_clk[1]);
    $display("%0.1f ns track 6 starts sending %0d bits behind track 5's phase, interval %0d", $realtime, join_bits,
             tr_abs[6]);
    silent_until[6] = $realtime;
    silent[6] = 0;
    wait_tracks(16'h0060, 6 * interval_time(1), "tracks 5 and 6 after the stall drop");
    wait_cycles(3 * 415);
    reg_read(REG_SKEW_COUNT, value);
    $display("%0.1f ns SKEW_COUNT %0d, track 6 released from interval %0d, track 5 from %0d, %0d event words since the silence",
             $realtime, value[15:0], first_after[6], first_after[5], event_count - events);
    if (value[15:0] != 1)
      fail($sformatf("SKEW_COUNT reads %0d after the stall rule dropped track 4, expected 1", value[15:0]));
    if (first_after[6] != read_interval)
      fail($sformatf("track 6 released from interval %0d, expected interval %0d, where it joined with no active track",
                     first_after[6], read_interval));
    if (event_count != events)
      fail($sformatf("%0d event words after the drop, expected none, since the read position continues at interval %0d",
                     event_count - events, read_interval));
    if (first_after[5] != read_interval + 1)
      fail($sformatf("track 5 released from interval %0d, expected its first confirmed interval %0d", first_after[5],
                     read_interval + 1));
    for (int t = 5; t < 7; t++) begin
      for (longint a = first_after[t]; a < track_abs[t]; a++)
        if (hist_abs[t][hindex(a)] == a && hist_out[t][hindex(a)] != 16'hffff)
          fail($sformatf("track %0d interval %0d left in part, codewords %04h", t, a, hist_out[t][hindex(a)]));
      if ($realtime - track_time[t] > 2 * interval_time(1))
        fail($sformatf("track %0d is no longer released (last interval %0d, sending %0d)", t, track_abs[t], tr_abs[t]));
    end
    check_status(4'b1101, 4'b0010, 16'h0060);
    reg_check(REG_OVERFLOW_COUNT, 0, 32'hffff);
    reg_check(REG_LOST_COUNT, 0, 32'hffff);
  endtask

  // Random data that reaches the threshold between a group's lock rise and a
  // track's first close can move the track's confirmation on by an interval.
  bit           early_data_hit [16];

  task automatic watch_first_close(int t, real rise);
    longint first;
    first = -1;
    while (first < 0) begin
      @(posedge bench_grp_clk[t / 4]);
      first = first_accepted(t);
    end
    while (tr_abs[t] <= first || (tr_abs[t] == first + 1 && tr_pos[t] < 300))
      @(posedge bench_grp_clk[t / 4]);
    early_data_hit[t] = data_hit_time[t] > rise;
    guard_first_close[t] = 0;
  endtask

  // A track that came up alone beside a waiting read position must leave
  // from its first confirmed interval, that of its first mark after the
  // release, and whole from there on. A full false hit in the data or a weak
  // first mark can delay the confirmation by an interval, and a loss then
  // cannot be told from it, so the check fails as not made.
  task automatic check_first_released(int t);
    longint first;
    first = first_accepted(t);
    $display("  track %0d: first accepted mark of interval %0d, released from interval %0d", t, first, first_after[t]);
    if (first < 0 || first_after[t] < 0) begin
      fail($sformatf("track %0d was never released", t));
      return;
    end
    if (early_data_hit[t] || hist_weak[t][hindex(first)]) begin
      fail($sformatf("track %0d: random data reached the threshold or its first mark was weak, so its first confirmed interval is not known",
                     t));
      return;
    end
    if (first_after[t] == first + 1)
      fail($sformatf("track %0d released from interval %0d, its first confirmed interval is %0d, so its words of interval %0d were lost",
                     t, first_after[t], first, first));
    else if (first_after[t] > first)
      fail($sformatf("track %0d released from interval %0d, its first confirmed interval is %0d, so its words of intervals %0d to %0d were lost",
                     t, first_after[t], first, first, first_after[t] - 1));
    else if (first_after[t] < first)
      fail($sformatf("track %0d released from interval %0d, before its first accepted mark at %0d", t, first_after[t],
                     first));
    for (longint a = first_after[t]; a < track_abs[t]; a++)
      if (hist_abs[t][hindex(a)] == a && hist_out[t][hindex(a)] != 16'hffff)
        fail($sformatf("track %0d interval %0d left in part, codewords %04h", t, a, hist_out[t][hindex(a)]));
  endtask

  // Waits for the next event word and shows where the given track is then.
  task automatic wait_event(int events, int t, longint read_interval, real timeout_ns);
    real start;
    start = $realtime;
    while (event_count == events && $realtime - start < timeout_ns)
      wait_cycles(1);
    if (event_count == events)
      $display("%0.1f ns no event word", $realtime);
    else
      $display("%0.1f ns event word naming interval %0d (ri + %0d), track %0d sends interval %0d (ri + %0d) at bit %0d",
               $realtime, event_abs, event_abs - read_interval, t, tr_abs[t], tr_abs[t] - read_interval, tr_pos[t]);
  endtask

  // A lock rise time from earliest to latest at which the group's lanes take
  // their first bit at least 24 bits after the start of a mark and 16 bits
  // before the next, on every track of the group, so the first confirmed
  // interval of each track is known. Returns -1 when no such time is found.
  function automatic real clear_rise(int g, real earliest, real latest);
    for (int tries = 0; tries < 200; tries++) begin
      real rise;
      real first_bit;
      bit clear;
      rise = earliest + (latest - earliest) * $urandom_range(0, 1000) / 1000.0;
      first_bit = rise + (lock_delay + 2) * core_period + 3 * group_period[g];
      clear = 1;
      for (int k = 0; k < 4; k++) begin
        int t;
        real bits;
        t = 4 * g + k;
        bits = (first_bit - $realtime) / group_period[g] - (INTERVAL_BITS - tr_pos[t]);
        bits = bits - INTERVAL_BITS * $floor(bits / INTERVAL_BITS);
        if (bits < 24.0 || bits > INTERVAL_BITS - 16.0)
          clear = 0;
      end
      if (clear)
        return rise;
    end
    return -1.0;
  endfunction

  task automatic rise_between(int g, real earliest, real latest, string what);
    real rise;
    rise = clear_rise(g, earliest, latest);
    if (rise < 0.0) begin
      fail($sformatf("%s: no lock rise of group %0d clear of its marks", what, g));
      rise = earliest;
    end
    #(rise - $realtime);
    lock_rise(g);
  endtask

  // Input B of review case 16. Track 0 is the only active track, with
  // tracks 1 to 3 silent and lock high, and out_ready stays high. Track 0
  // goes silent after a mark, so the read position waits at codeword 0 of
  // interval ri. Group 3 locks 1.0 to 1.5 intervals later and group 1 2.0
  // to 2.5 intervals after group 3, so both confirm past ri and cannot
  // join. Track 0 then leaves the release order, by the stall rule or, with
  // +by_lock_fall, by the fall of its group's lock once track 4 has
  // confirmed. Every track of groups 1 and 3 must be released from its
  // first confirmed interval on, whole.
  task automatic test_reload_order();
    bit by_lock_fall;
    longint read_interval;
    real silence;
    int events;
    logic [31:0] value;
    by_lock_fall = $test$plusargs("by_lock_fall");
    init_tracks(300, 60);
    start_run();
    for (int t = 1; t < 4; t++)
      silent[t] = 1;
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    lock_rise(0);
    wait_tracks(16'h0001, 6 * interval_time(0), "track 0 alone");
    wait_cycles(2 * 415);
    bank_age_check = 1;

    // silent after its mark, as in test=stalled_joiner
    while (tr_pos[0] < 250 || tr_pos[0] > 300)
      @(posedge bench_grp_clk[0]);
    silence = $realtime;
    read_interval = tr_abs[0] + 1;
    silent[0] = 1;
    track_excuse[0] = 1;
    events = event_count;
    $display("%0.1f ns track 0 goes silent, the read position waits at interval %0d", $realtime, read_interval);

    rise_between(3, silence + 1.0 * interval_time(3), silence + 1.5 * interval_time(3), "group 3");
    fork
      watch_first_close(12, last_rise[3]);
      watch_first_close(13, last_rise[3]);
      watch_first_close(14, last_rise[3]);
      watch_first_close(15, last_rise[3]);
    join_none
    rise_between(1, last_rise[3] + 2.0 * interval_time(1), last_rise[3] + 2.5 * interval_time(1), "group 1");
    fork
      watch_first_close(4, last_rise[1]);
      watch_first_close(5, last_rise[1]);
      watch_first_close(6, last_rise[1]);
      watch_first_close(7, last_rise[1]);
    join_none
    $display("%0.1f ns group 3 locked %0.2f intervals after the silence, group 1 %0.2f intervals after group 3", $realtime,
             (last_rise[3] - silence) / interval_time(3), (last_rise[1] - last_rise[3]) / interval_time(1));

    if (by_lock_fall) begin
      longint first;
      first = -1;
      while (first < 0) begin
        @(posedge bench_grp_clk[1]);
        first = first_accepted(4);
      end
      while (tr_abs[4] <= first || (tr_abs[4] == first + 1 && tr_pos[4] < 300))
        @(posedge bench_grp_clk[1]);
      $display("%0.1f ns track 4 has confirmed, lock of group 0 falls, track 12 sends interval %0d (ri + %0d)", $realtime,
               tr_abs[12], tr_abs[12] - read_interval);
      lock_fall(0);
    end else begin
      wait_event(events, 12, read_interval, 14 * interval_time(3));
    end
    wait_tracks(16'hf0f0, 16 * interval_time(1), "groups 1 and 3 after the reload");
    wait_cycles(2 * 415);
    reg_read(REG_SKEW_COUNT, value);
    $display("%0.1f ns SKEW_COUNT %0d, %0d event words since the silence", $realtime, value[15:0], event_count - events);
    for (int t = 4; t < 16; t++)
      if (t < 8 || t >= 12)
        check_first_released(t);
    if (value[15:0] != (by_lock_fall ? 0 : 1))
      fail($sformatf("SKEW_COUNT reads %0d, expected %0d", value[15:0], by_lock_fall ? 0 : 1));
    reg_check(REG_OVERFLOW_COUNT, 0, 32'hffff);
    reg_check(REG_LOST_COUNT, 0, 32'hffff);
  endtask

  // the newest interval of track t closed in its group's present lock epoch
  function automatic longint newest_closed(int t);
    longint newest;
    newest = -1;
    for (int h = 0; h < HISTORY; h++)
      if (hist_abs[t][h] > newest && hist_closed[t][h] && hist_epoch[t][h] == group_epoch[t / 4])
        newest = hist_abs[t][h];
    return newest;
  endfunction

  // Input A of review case 18. Track 0 is the only active track, with
  // tracks 1 to 3 silent and lock high. out_ready falls after a mark of
  // track 0, which goes silent one interval later. Group 1 locks 1.7 to 2.0
  // intervals after the silence (+lock_after to 0.1 more), and out_ready
  // stays low until +low_after intervals (8 by default) after the lock, so
  // the read position reaches the silent interval late. The stall rule then
  // withdraws track 0, and every track of group 1 must be released from its
  // first confirmed interval on, whole, while its bank still holds that
  // interval at the reload.
  task automatic test_stall_backlog();
    real low_after;
    real lock_after;
    real lock_span;
    real silence;
    longint read_interval;
    longint held [8];
    int events;
    logic [31:0] value;
    low_after = 8.0;
    if ($value$plusargs("low_after=%f", low_after))
      ;
    lock_after = 1.7;
    lock_span = 0.3;
    if ($value$plusargs("lock_after=%f", lock_after))
      lock_span = 0.1;
    init_tracks(300, 60);
    start_run();
    for (int t = 1; t < 4; t++)
      silent[t] = 1;
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    lock_rise(0);
    wait_tracks(16'h0001, 6 * interval_time(0), "track 0 alone");
    wait_cycles(2 * 415);
    bank_age_check = 1;

    while (tr_pos[0] < 250 || tr_pos[0] > 300)
      @(posedge bench_grp_clk[0]);
    ready_mode = READY_LOW;
    #(interval_time(0));
    // Words read before out_ready fell wait in the output buffer for the
    // whole hold, so the bank age is judged only once they have left.
    bank_age_check = 0;
    silence = $realtime;
    read_interval = tr_abs[0] + 1;
    silent[0] = 1;
    track_excuse[0] = 1;
    events = event_count;
    $display("%0.1f ns track 0 goes silent an interval after out_ready fell, the read position is to wait at interval %0d",
             $realtime, read_interval);

    rise_between(1, silence + lock_after * interval_time(1), silence + (lock_after + lock_span) * interval_time(1), "group 1");
    fork
      watch_first_close(4, last_rise[1]);
      watch_first_close(5, last_rise[1]);
      watch_first_close(6, last_rise[1]);
      watch_first_close(7, last_rise[1]);
    join_none
    $display("%0.1f ns group 1 locked %0.2f intervals after the silence, out_ready low for %0.1f intervals more", $realtime,
             (last_rise[1] - silence) / interval_time(1), low_after);
    #(last_rise[1] + low_after * interval_time(1) - $realtime);
    ready_mode = READY_HIGH;
    $display("%0.1f ns out_ready rises, track 4 sends interval %0d (ri + %0d)", $realtime, tr_abs[4],
             tr_abs[4] - read_interval);
    wait_cycles(64);
    bank_age_check = 1;
    wait_event(events, 4, read_interval, 14 * interval_time(1));
    for (int t = 4; t < 8; t++) begin
      held[t] = newest_closed(t) - first_accepted(t);
      $display("  track %0d: newest closed interval %0d at the reload, %0d past its first confirmed interval", t,
               newest_closed(t), held[t]);
    end
    wait_tracks(16'h00f0, 6 * interval_time(1), "group 1 after the stall drop");
    wait_cycles(2 * 415);
    reg_read(REG_SKEW_COUNT, value);
    $display("%0.1f ns SKEW_COUNT %0d, %0d event words since the silence", $realtime, value[15:0], event_count - events);

    // a first confirmed interval is held until the track closes the fourteenth after it
    for (int t = 4; t < 8; t++)
      if (held[t] > 13)
        fail($sformatf("track %0d had closed %0d intervals past its first confirmed interval at the reload, so the bank no longer held it and the check is not made",
                       t, held[t]));
      else
        check_first_released(t);
    if (value[15:0] != 1)
      fail($sformatf("SKEW_COUNT reads %0d after the stall rule dropped track 0, expected 1", value[15:0]));
    reg_check(REG_OVERFLOW_COUNT, 0, 32'hffff);
    reg_check(REG_LOST_COUNT, 0, 32'hffff);
  endtask

  // test=failed_candidate drives group 0 bit by bit through the case path.
  // Interval 0 of the stream holds the release, and track 0 carries planted
  // full marks in its slots 15 and 16 there. Its marks of intervals 1 and 2
  // are near, and every other mark is full.
  localparam int DIRECT_INTERVALS = 8;
  localparam int DIRECT_BITS = DIRECT_INTERVALS * INTERVAL_BITS;
  localparam int DIRECT_FULL = 24;
  localparam int DIRECT_NEAR = 16;
  localparam int PLANT_FIRST = 15 * SLOT_BITS;
  localparam int PLANT_SECOND = 16 * SLOT_BITS;

  bit           direct_hard [4][DIRECT_BITS];
  int           direct_magnitude [4][DIRECT_BITS];
  logic [31:0]  direct_data [4][DIRECT_INTERVALS][16];
  int           direct_first;
  real          direct_mark_time [DIRECT_INTERVALS];

  function automatic bit direct_planted(int k, int n, int p);
    return k == 0 && n == 0 && p >= PLANT_FIRST;
  endfunction

  function automatic bit direct_mark_end(int k, int i);
    int p;
    p = i % INTERVAL_BITS;
    return p == 23 || (direct_planted(k, i / INTERVAL_BITS, p) && (p == PLANT_FIRST + 23 || p == PLANT_SECOND + 23));
  endfunction

  function automatic bit direct_mark_bit(int k, int n, int p);
    return p < 24 || (direct_planted(k, n, p) && (p - PLANT_FIRST) % SLOT_BITS < 24);
  endfunction

  function automatic void direct_interval(int k, int n);
    logic [31:0] data [16];
    logic [560:0] bits;
    for (int c = 0; c < 16; c++)
      data[c] = direct_data[k][n][c];
    bits = interval_bits(8'(direct_first + n), data);

    // planted indices on bank rows that no true interval of the stream uses
    if (k == 0 && n == 0) begin
      bits[560 - PLANT_FIRST -: 33] = resync_bits(8'(direct_first + 12));
      bits[560 - PLANT_SECOND -: 33] = resync_bits(8'(direct_first + 8));
    end
    for (int p = 0; p < INTERVAL_BITS; p++) begin
      direct_hard[k][n * INTERVAL_BITS + p] = bits[560 - p];
      if (direct_mark_bit(k, n, p))
        direct_magnitude[k][n * INTERVAL_BITS + p] = (k == 0 && (n == 1 || n == 2) && p < 24) ? DIRECT_NEAR : DIRECT_FULL;
    end
  endfunction

  function automatic int direct_score(int k, int i);
    int score;
    score = 0;
    for (int q = 0; q < 24; q++)
      score += (direct_hard[k][i - 23 + q] == SYNC_MARK[23 - q]) ? direct_magnitude[k][i - 23 + q] :
               -direct_magnitude[k][i - 23 + q];
    return score;
  endfunction

  // Random data gets new values wherever a window other than a mark would
  // score a near hit, so the only candidates are the ones planned.
  function automatic bit direct_build(int near);
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < DIRECT_INTERVALS; n++) begin
        for (int c = 0; c < 16; c++)
          direct_data[k][n][c] = $urandom;
        for (int p = 0; p < INTERVAL_BITS; p++)
          direct_magnitude[k][n * INTERVAL_BITS + p] = $urandom_range(MAGNITUDE_LOW, MAGNITUDE_HIGH);
        direct_interval(k, n);
      end
    for (int pass = 0; pass < 100; pass++) begin
      int changes;
      changes = 0;
      for (int k = 0; k < 4; k++)
        for (int i = 23; i < DIRECT_BITS; i++)
          if (!direct_mark_end(k, i) && direct_score(k, i) >= near) begin
            bit done;
            done = 0;
            changes++;
            for (int e = i; e >= i - 23 && !done; e -= 23) begin
              int n;
              int p;
              n = e / INTERVAL_BITS;
              p = e % INTERVAL_BITS;
              if (p >= SLOT_BITS && !direct_planted(k, n, p)) begin
                direct_data[k][n][p / SLOT_BITS - 1] = $urandom;
                direct_interval(k, n);
                done = 1;
              end
            end
            for (int b = i - 23; b <= i && !done; b++)
              if (!direct_mark_bit(k, b / INTERVAL_BITS, b % INTERVAL_BITS))
                direct_magnitude[k][b] = $urandom_range(MAGNITUDE_LOW, MAGNITUDE_HIGH);
          end
      if (changes == 0)
        return 1;
    end
    return 0;
  endfunction

  // every word of intervals first to last, a start allowed up to start_last
  function automatic void direct_expect(int k, int first, int start_last, int required_last, inout int entry);
    case_next[k] = entry;
    for (int n = first; n < DIRECT_INTERVALS - 1; n++)
      for (int c = 0; c < 16; c++) begin
        logic [3:0] flags;
        flags = {1'b0, n <= required_last, 1'b0, n <= start_last};
        case_expect[entry] = {flags, 4'd0, 8'(direct_first + n), 1'b0, 4'(k), 4'(c), 3'(direct_first + n), 1'b0, 2'd3,
                              1'b0, direct_data[k][n][c]};
        if (n <= required_last)
          case_required[k] = entry;
        entry++;
      end
    case_end[k] = entry;
    case_started[k] = 0;
  endfunction

  // The release comes about 330 bits into interval 0. The planted marks open
  // both slots, so the near mark of interval 1 is ignored, as the rules
  // allow. The planted candidates' next marks fall in random data 33 and 66
  // bits ahead of the near mark of interval 2, which both have failed at
  // every offset before it, while their checks come about 70 and 100 bits
  // after it. Four tracks confirm from interval 1 or 2 at the latest, and
  // the restart must meet two resync intervals (review case 19).
  task automatic test_failed_candidate();
    int near;
    int rise_bit;
    int entry;
    int weakest;
    logic [31:0] value;
    real rise;
    real budget;
    init_tracks(300, 60);
    start_run();
    near = THRESHOLD_PROGRAMMED - (THRESHOLD_PROGRAMMED >> 3);
    direct_first = $urandom_range(0, 255);
    if (!direct_build(near)) begin
      fail("failed candidate: no stream without near hits in its data");
      return;
    end
    weakest = -1000;
    for (int o = -2; o <= 2; o++)
      for (int m = 0; m < 2; m++) begin
        int score;
        score = direct_score(0, INTERVAL_BITS + (m == 0 ? PLANT_FIRST : PLANT_SECOND) + 23 + o);
        if (score > weakest)
          weakest = score;
      end
    $display("%0.1f ns track 0: planted marks score %0d and %0d, true marks of intervals 1 and 2 score %0d and %0d (near from %0d, full from %0d), the planted candidates' next marks at most %0d at offsets -2 to 2",
             $realtime, direct_score(0, PLANT_FIRST + 23), direct_score(0, PLANT_SECOND + 23),
             direct_score(0, INTERVAL_BITS + 23), direct_score(0, 2 * INTERVAL_BITS + 23), near, THRESHOLD_PROGRAMMED,
             weakest);
    if (weakest >= near)
      fail("failed candidate: a planted candidate's next mark scores a near hit");

    entry = 0;
    direct_expect(0, 2, 5, 5, entry);
    for (int k = 1; k < 4; k++)
      direct_expect(k, 1, 3, 5, entry);
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    for (int a = REG_DROP_COUNT; a <= REG_LOST_COUNT; a++)
      reg_write(8'(a), 0);

    // the lanes leave reset about 55 bits after lock rises
    rise_bit = $urandom_range(260, 290);
    case_mode = 1;
    case_group = 0;
    case_valid = 1'b0;
    rise = 0.0;
    for (int i = 0; i < DIRECT_BITS; i++) begin
      @(posedge grp_clk[0]);
      if (i % INTERVAL_BITS == 0)
        direct_mark_time[i / INTERVAL_BITS] = $realtime;
      if (i == rise_bit) begin
        rise = $realtime;
        lock_rise(0);
      end
      case_valid = 1'b1;
      for (int k = 0; k < 4; k++)
        case_value[k] = soft_value(direct_hard[k][i], direct_magnitude[k][i]);
    end
    @(posedge grp_clk[0]);
    case_valid = 1'b0;
    for (int c = 0; c < 1000 && !case_done(); c += 8)
      wait_cycles(8);
    wait_cycles(100);
    for (int k = 0; k < 4; k++)
      if (case_next[k] <= case_required[k])
        fail($sformatf("failed candidate: track %0d stopped before interval %0d codeword %0d", k,
                       case_expect[case_next[k]][55:48], case_expect[case_next[k]][42:39]));

    // the restart timer starts LOCK_DELAY + 3 core cycles after lock rises
    reg_read(REG_RESTART_LATENCY, value);
    budget = 2.0 * INTERVAL_BITS * group_period[0] / core_period;
    $display("%0.1f ns restart of group 0: latency %0d core cycles, %0.1f%% of two resync intervals (%0.0f)", $realtime,
             value[15:0], value[15:0] * 100.0 / budget, budget);
    for (int n = 2; n < 4; n++)
      $display("  track 0 confirmed from interval %0d would take about %0.0f core cycles", direct_first + n,
               (direct_mark_time[n] + RESTART_WRITE_BITS * group_period[0] - rise) / core_period - LOCK_DELAY_RESET - 3);
    if (value[15:0] == 0)
      fail("RESTART_LATENCY of group 0 reads 0 after every track was released");
    if (value[15:0] > budget)
      fail($sformatf("restart of group 0 took %0d core cycles, over two resync intervals (%0.0f)", value[15:0], budget));
    reg_check(REG_DROP_COUNT, 0, 32'hffff);
    reg_check(REG_LOST_COUNT, 0, 32'hffff);
    lock_fall(0);
  endtask

  // Track 0 runs 200 bits behind group 1 in phase. It goes silent with lock
  // high, so the stall rule drops it while its group runs, and it then
  // confirms the interval of its first mark again after group 1's reads of
  // that interval have begun and out_ready has stopped them. Group 1 then
  // leaves, and the read position is loaded with the current interval at a
  // codeword other than 0. The stream does not continue, so an event word
  // must name the interval of the last word released.
  task automatic test_current_reload();
    logic [31:0] value;
    longint first;
    real start;
    init_tracks(0, 0);
    start_position[0] -= 200;
    tr_abs[0] = start_position[0] / INTERVAL_BITS;
    tr_pos[0] = int'(start_position[0] % INTERVAL_BITS);
    start_run();
    for (int t = 1; t < 4; t++)
      silent[t] = 1;
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    lock_rise(0);
    lock_rise(1);
    wait_tracks(16'h00f1, 6 * interval_time(0), "tracks 0 and 4 to 7");
    wait_cycles(2 * 415);

    // silent after its mark, as in test=stalled_joiner
    while (tr_pos[0] < 250 || tr_pos[0] > 300)
      @(posedge bench_grp_clk[0]);
    silent[0] = 1;
    track_excuse[0] = 1;
    $display("%0.1f ns track 0 goes silent, the read position waits at interval %0d", $realtime, tr_abs[0]);
    start = $realtime;
    do begin
      wait_cycles(415);
      reg_read(REG_SKEW_COUNT, value);
    end while (value[15:0] == 0 && $realtime - start < 16 * interval_time(0));
    if (value[15:0] != 1)
      fail($sformatf("SKEW_COUNT reads %0d after the silence of track 0, expected 1", value[15:0]));
    wait_cycles(3 * 415);

    end_silence(0, 0.0);
    first = tr_abs[0] + 1;
    $display("%0.1f ns track 0 sends again, its first mark starts interval %0d", $realtime, first);
    while (track_abs[4] < first)
      @(posedge bench_clk);
    ready_mode = READY_LOW;
    while (tr_abs[0] != first + 1 || tr_pos[0] < 300)
      @(posedge bench_grp_clk[0]);
    $display("%0.1f ns track 0 has closed interval %0d, group 1 leaves with its reads stopped", $realtime, first);
    lock_fall(1);
    wait_cycles(50);
    ready_mode = READY_HIGH;
    start = $realtime;
    while (track_abs[0] <= first && $realtime - start < 3 * interval_time(0))
      wait_cycles(32);
    $display("%0.1f ns %0d event words named the interval of the last word released, track 0 at interval %0d",
             $realtime, current_events, track_abs[0]);
    if (current_events != 1)
      fail($sformatf("%0d event words named the interval of the last word released, expected 1", current_events));
    if (hist_out[0][hindex(first)] != 16'hffff)
      fail($sformatf("track 0 interval %0d left in part, codewords %04h", first, hist_out[0][hindex(first)]));

    lock_rise(1);
    wait_tracks(16'h00f0, 6 * interval_time(1), "group 1 after the reload");
    wait_cycles(2 * 415);
    reg_check(REG_SKEW_COUNT, 1, 32'hffff);
    reg_check(REG_OVERFLOW_COUNT, 0, 32'hffff);
    reg_check(REG_LOST_COUNT, 0, 32'hffff);
  endtask

  // Moves each track's tape on so that, with every lock rising at rise,
  // track t's first whole mark after its lanes start arrives first_bits[t]
  // bits after that start and carries the index base + lead[t].
  task automatic place_first_marks(real rise, int first_bits [16], int lead [16], output longint base);
    longint first [16];
    base = 0;
    for (int t = 0; t < 16; t++) begin
      int g;
      real bits;
      int skip;
      g = t / 4;
      bits = (rise + (lock_delay + 4) * core_period + 4 * group_period[g] - $realtime) / group_period[g];
      skip = ((INTERVAL_BITS - first_bits[t] - tr_pos[t] - int'(bits)) % INTERVAL_BITS + INTERVAL_BITS) % INTERVAL_BITS;
      skip_request[t] = skip;
      first[t] = tr_abs[t] + (tr_pos[t] + int'(bits) + skip) / INTERVAL_BITS + 1;
      if (first[t] - lead[t] + 1 > base)
        base = first[t] - lead[t] + 1;
    end
    for (int t = 0; t < 16; t++)
      jump_request[t] = int'(base + lead[t] - first[t]);
    wait_cycles(4);
    if ($realtime > rise - 50.0)
      fail("first marks placed too late for the lock rise");
  endtask

  // lock of every group at rise, the power-up after THRESHOLD is programmed
  task automatic rise_all(real rise);
    #(rise - $realtime);
    for (int g = 0; g < 4; g++)
      lock_rise(g);
  endtask

  // Track +far (0 unless set) runs +lead intervals (14 by default) ahead of
  // the other tracks, and out_ready stays high. The others lie within 360
  // bits of each other, and the far track's group locks an interval after
  // the others, so that a track within the skew loads the read position.
  // With +far_bits every group locks at once, the far track's first whole
  // mark arrives +far_bits after its lanes start and every other track's 250
  // to 500 bits after, so the far track confirms first and alone. The run
  // then lasts 26 intervals from the lock. The other 15 tracks must stay
  // active and be released without a gap to the end of the run. The far
  // track may stay out, join or be dropped, and its lost words are only
  // counted.
  task automatic test_far_track();
    int lead;
    int far;
    int far_bits;
    int intervals;
    real rise;
    logic [31:0] value;
    logic [15:0] shut_out;
    logic [15:0] others;
    lead = 14;
    if ($value$plusargs("lead=%d", lead))
      ;
    far = 0;
    if ($value$plusargs("far=%d", far))
      ;
    far_bits = -1;
    if ($value$plusargs("far_bits=%d", far_bits))
      ;
    others = ~(16'h0001 << far);
    init_tracks(300, 60);
    if (far_bits < 0) begin
      start_position[far] += longint'(lead) * INTERVAL_BITS;
      tr_abs[far] = start_position[far] / INTERVAL_BITS;
      tr_pos[far] = int'(start_position[far] % INTERVAL_BITS);
    end
    gap_track = far;
    start_run();
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);

    if (far_bits >= 0) begin
      int first_bits [16];
      int leads [16];
      longint base;
      for (int t = 0; t < 16; t++) begin
        first_bits[t] = (t == far) ? far_bits : $urandom_range(250, 500);
        leads[t] = (t == far) ? lead : 0;
      end
      rise = $realtime + 200.0;
      place_first_marks(rise, first_bits, leads, base);
      rise_all(rise);
      $display("%0.1f ns every group locks, track %0d's first whole mark of interval %0d comes %0d bits after its lanes start, the others' of interval %0d 250 to 500 bits after",
               $realtime, far, base + lead, far_bits, base);
      wait_tracks(others, 8 * interval_time(0), $sformatf("tracks other than %0d", far));
      intervals = 26 - int'(($realtime - rise) / interval_time(0));
    end else begin
      for (int g = 0; g < 4; g++)
        if (g != far / 4)
          lock_rise(g);
      #(interval_time(0));
      lock_rise(far / 4);
      wait_tracks(others, 8 * interval_time(0), $sformatf("tracks other than %0d", far));
      intervals = lead + 12;
    end
    $display("%0.1f ns read position at interval %0d, track %0d sends interval %0d, %0d ahead", $realtime, cursor_abs,
             far, tr_abs[far], lead);

    // a track never released is reported once, by the wait above
    shut_out = '0;
    for (int i = 0; i < intervals; i++) begin
      wait_cycles(415);
      reg_read(REG_STATUS, value);
      for (int t = 0; t < 16; t++)
        if (t != far && track_seen[t] && !shut_out[t] &&
            (!value[8 + t] || $realtime - track_time[t] > 2 * interval_time(t / 4))) begin
          shut_out[t] = 1;
          fail($sformatf("track %0d shut out at read position %0d: active %0d, last released interval %0d, sending %0d",
                         t, cursor_abs, value[8 + t], track_abs[t], tr_abs[t]));
        end
    end
    reg_read(REG_SKEW_COUNT, value);
    $display("%0.1f ns SKEW_COUNT %0d, tracks shut out %04h, track %0d %s, %0d of its codewords missing", $realtime,
             value[15:0], shut_out, far,
             track_seen[far] ? $sformatf("released from interval %0d", first_after[far]) : "never released", gap_words);
    reg_read(REG_STATUS, value);
    $display("%0.1f ns STATUS track active %04h", $realtime, value[23:8]);
    for (int t = 0; t < 16; t++)
      if (t != far && track_seen[t] && !shut_out[t] && track_abs[t] < tr_abs[t] - 4)
        fail($sformatf("track %0d released up to interval %0d while it sends %0d", t, track_abs[t], tr_abs[t]));
    reg_check(REG_OVERFLOW_COUNT, 0, 32'hffff);
  endtask

  // Every group locks at once. Group 1's first whole mark after its lanes
  // start arrives 250 to 450 bits in, and groups 2 and 3 are in step with
  // it. Group 0's tapes lag one interval and +lag_bits (4 to 14 unless set),
  // so its first confirmed interval is one older than group 1's and it
  // confirms while the load that group 1 starts is under way. Every track
  // must be released from its own first confirmed interval.
  task automatic test_load_survey();
    int first_bits [16];
    int leads [16];
    int group_bits;
    int lag_bits;
    longint base;
    real rise;
    group_bits = $urandom_range(250, 450);
    lag_bits = $urandom_range(4, 14);
    if ($value$plusargs("lag_bits=%d", lag_bits))
      ;
    init_tracks(0, 0);
    start_run();
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);

    // The tracks send data that cannot reach the threshold and marks that
    // do, so a false hit or a weak mark cannot move a first confirmed
    // interval on and leave the check not made.
    for (int t = 0; t < 16; t++) begin
      first_bits[t] = (t < 4) ? group_bits + lag_bits : group_bits;
      leads[t] = (t < 4) ? -1 : 0;
      guard_first_close[t] = 1;
    end
    rise = $realtime + 200.0;
    place_first_marks(rise, first_bits, leads, base);
    rise_all(rise);
    for (int t = 0; t < 16; t++)
      fork
        automatic int k = t;
        watch_first_close(k, rise);
      join_none
    $display("%0.1f ns every group locks, group 1's first whole mark of interval %0d comes %0d bits after its lanes start, group 0's of interval %0d %0d bits after that",
             $realtime, base, group_bits, base - 1, lag_bits);
    wait_tracks(16'hffff, 6 * interval_time(0), "start");
    wait_cycles(2 * 415);
    for (int t = 0; t < 16; t++)
      check_first_released(t);
    finish_run(1);
  endtask

  // Tracks in step, except track +lag (chosen by the seed unless set) five
  // intervals behind the others and track +far, in another group, nine
  // ahead of them. Every group locks at once. The first whole marks come 250
  // to 450 bits after the lanes start, and the far track's 480 to 540 bits
  // after, so that it does not confirm first and alone. The lagging track's
  // group restarts ten intervals after the lock. The read position then
  // runs with the others while the far track joins, and waits for the
  // lagging track once it confirms again. For 20 intervals after the
  // restart, every track but the far one must stay active and be released
  // without a gap, the lagging track from its return on. The far track may
  // stay out, join or be dropped, and its lost words are only counted.
  task automatic test_far_joiner();
    int lag;
    int far;
    int first_bits [16];
    int leads [16];
    longint base;
    real rise;
    real restart;
    logic [31:0] value;
    logic [15:0] shut_out;
    logic [15:0] others;
    lag = $urandom_range(0, 15);
    if ($value$plusargs("lag=%d", lag))
      ;
    far = 4 * ((lag / 4 + $urandom_range(1, 3)) % 4) + $urandom_range(0, 3);
    if ($value$plusargs("far=%d", far))
      ;
    if (far / 4 == lag / 4) begin
      fail($sformatf("tracks %0d and %0d share a group", lag, far));
      return;
    end
    others = ~(16'h0001 << far);
    init_tracks(0, 0);
    gap_track = far;
    lag_track = lag;
    lag_intervals = 5;
    start_run();
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    for (int t = 0; t < 16; t++) begin
      first_bits[t] = (t == far) ? $urandom_range(480, 540) : $urandom_range(250, 450);
      leads[t] = (t == lag) ? -5 : (t == far) ? 9 : 0;
    end
    rise = $realtime + 200.0;
    place_first_marks(rise, first_bits, leads, base);
    rise_all(rise);
    $display("%0.1f ns every group locks, track %0d five intervals behind the others and track %0d nine ahead", $realtime,
             lag, far);
    // the read position waits up to six intervals for the lagging track
    wait_tracks(others, rise + 10 * interval_time(0) - $realtime, $sformatf("tracks other than %0d", far));
    if ($realtime < rise + 10 * interval_time(0))
      #(rise + 10 * interval_time(0) - $realtime);

    // lock low for 16 to 36 group-clock cycles
    lock_fall(lag / 4);
    repeat ($urandom_range(16, 36)) @(posedge bench_grp_clk[lag / 4]);
    #($urandom_range(0, 999) * group_period[lag / 4] / 1000.0);
    lock_rise(lag / 4);
    restart = $realtime;
    $display("%0.1f ns group %0d restarts, read position at interval %0d, track %0d sends interval %0d and track %0d %0d",
             $realtime, lag / 4, cursor_abs, lag, tr_abs[lag], far, tr_abs[far]);
    wait_tracks(others, 12 * interval_time(0), $sformatf("group %0d after its restart", lag / 4));
    $display("%0.1f ns track %0d released again from interval %0d", $realtime, lag, first_after[lag]);

    // A track not released since the restart is reported once, by the wait
    // above. The read position may wait up to six intervals for the lagging
    // track to close it, so a pause of eight is allowed.
    shut_out = '0;
    while ($realtime < restart + 20 * interval_time(0)) begin
      wait_cycles(415);
      reg_read(REG_STATUS, value);
      for (int t = 0; t < 16; t++)
        if (t != far && !track_out[t] && !shut_out[t] &&
            (!value[8 + t] || $realtime - track_time[t] > 8 * interval_time(t / 4))) begin
          shut_out[t] = 1;
          fail($sformatf("track %0d shut out at read position %0d: active %0d, last released interval %0d, sending %0d",
                         t, cursor_abs, value[8 + t], track_abs[t], tr_abs[t]));
        end
    end
    reg_read(REG_SKEW_COUNT, value);
    $display("%0.1f ns SKEW_COUNT %0d, tracks shut out %04h, track %0d %s, %0d of its codewords missing", $realtime,
             value[15:0], shut_out, far,
             track_seen[far] ? $sformatf("last released at interval %0d", track_abs[far]) : "never released", gap_words);
    reg_read(REG_STATUS, value);
    $display("%0.1f ns STATUS track active %04h", $realtime, value[23:8]);
    for (int t = 0; t < 16; t++)
      if (t != far && !track_out[t] && !shut_out[t] && track_abs[t] < tr_abs[t] - release_lag(t))
        fail($sformatf("track %0d released up to interval %0d while it sends %0d", t, track_abs[t], tr_abs[t]));
    reg_check(REG_OVERFLOW_COUNT, 0, 32'hffff);
  endtask

  // test=event_overflow
  bit           stream_placed;
  longint       stream_abs;
  int           stream_cw;
  int           stream_track;
  bit           stream_event;
  logic [7:0]   stream_event_index;
  bit           stream_note_event;
  logic [15:0]  stream_noted_number;

  function automatic longint sent_interval(int t, int c, logic [31:0] data);
    longint found;
    found = -1;
    for (int h = 0; h < HISTORY; h++)
      if (hist_abs[t][h] >= 0 && hist_data[t][h][c] == data && hist_abs[t][h] > found)
        found = hist_abs[t][h];
    return found;
  endfunction

  // Places each codeword by its data rather than its label. A codeword that
  // does not continue the stream must follow an event word naming its
  // interval. The bench's cursor is then set to the true interval, so that
  // one fault reports once.
  task automatic watch_stream();
    logic [47:0] w;
    int t;
    int c;
    longint a;
    bit continues;
    stream_placed = 0;
    stream_event = 0;
    forever begin
      @(posedge bench_clk);
      if (!(rst_n && out_valid === 1'b1 && out_ready === 1'b1))
        continue;
      w = out_data;
      if (w[47] && w[46]) begin
        stream_event = 1;
        stream_event_index = w[39:32];
        if (stream_note_event) begin
          stream_note_event = 0;
          stream_noted_number = w[15:0];
        end
      end
      if (w[47])
        continue;
      @(negedge bench_clk);
      t = w[46:43];
      c = w[42:39];
      a = sent_interval(t, c, w[31:0]);
      if (a < 0)
        continue;
      continues = (a == stream_abs && {c, t} > {stream_cw, stream_track}) ||
                  (a == stream_abs + 1 && stream_cw == 15 && c == 0);
      if (stream_placed && stream_event && (a[7:0] != stream_event_index || c != 0))
        fail($sformatf("track %0d codeword %0d of interval index %0d follows an event word naming interval index %0d",
                       t, c, a[7:0], stream_event_index));
      else if (stream_placed && !stream_event && !continues)
        fail($sformatf("track %0d codeword %0d of interval index %0d follows codeword %0d of interval index %0d with no event word",
                       t, c, a[7:0], stream_cw, stream_abs[7:0]));
      if (cursor_abs != a) begin
        cursor_abs = a;
        track_abs[t] = a;
      end
      stream_placed = 1;
      stream_abs = a;
      stream_cw = c;
      stream_track = t;
      stream_event = 0;
    end
  endtask

  // Group 0 runs alone, with the other groups' locks low and their clocks
  // stopped. out_ready is low for +stall_intervals intervals (285 by
  // default), high for 3, low for 16, then high, so more than 255 discards
  // wait in the first stall. Every codeword after a discard must follow an
  // event word naming its interval, and the event numbers, gaps included,
  // must count every discard.
  task automatic test_event_overflow();
    logic [31:0] first_count;
    logic [31:0] count;
    logic [31:0] value;
    int first_events;
    longint first_unsent;
    logic [31:0] first_numbered;
    real window;
    if (stall_intervals < 270) begin
      fail($sformatf("a first stall of %0d intervals queues no more than 255 discards, it needs 270 or more", stall_intervals));
      return;
    end
    init_tracks(300, 60);
    start_run();
    for (int g = 1; g < 4; g++)
      clock_enable[g] = 1'b0;
    reg_write(REG_THRESHOLD, THRESHOLD_PROGRAMMED);
    lock_rise(0);
    wait_tracks(16'h000f, 6 * interval_time(0), "group 0 alone");
    wait_cycles(2 * 415);
    check_counters_zero();
    event_gaps_allowed = 1;
    fork
      watch_stream();
    join_none

    $display("%0.1f ns out_ready low for %0d intervals", $realtime, stall_intervals);
    ready_mode = READY_LOW;
    #(stall_intervals * interval_time(0));
    ready_mode = READY_HIGH;
    window = $realtime;
    #(2.8 * interval_time(0));
    reg_read(REG_OVERFLOW_COUNT, first_count);
    first_events = event_count;
    first_unsent = events_unsent;
    first_numbered = last_event_count;
    $display("%0.1f ns after the first stall: OVERFLOW_COUNT %0d, %0d event words numbered up to %0d, %0d numbers skipped",
             $realtime, first_count[15:0], first_events, first_numbered, first_unsent);
    if (first_count[15:0] < 256)
      fail($sformatf("OVERFLOW_COUNT reads %0d after the first stall, so no more than 255 discards waited", first_count[15:0]));
    #(window + 3 * interval_time(0) - $realtime);

    ready_mode = READY_LOW;
    #(16 * interval_time(0));
    stream_note_event = 1;
    ready_mode = READY_HIGH;
    wait_cycles(8 * 415);
    reg_read(REG_OVERFLOW_COUNT, count);
    $display("%0.1f ns after the second stall: OVERFLOW_COUNT %0d, %0d event words numbered up to %0d, %0d numbers skipped, the first after the stall numbered %0d",
             $realtime, count[15:0], event_count, last_event_count, events_unsent,
             stream_note_event ? 0 : stream_noted_number);
    if (stream_note_event)
      fail("no event word after the second stall");
    if (last_event_count[15:0] != count[15:0])
      fail($sformatf("the last event word carries number %0d, but OVERFLOW_COUNT counts %0d discards and no reload took place",
                     last_event_count[15:0], count[15:0]));
    for (int t = 0; t < 4; t++)
      if ($realtime - track_time[t] > 2 * interval_time(0) || track_abs[t] < tr_abs[t] - 4)
        fail($sformatf("track %0d is no longer released (last interval %0d, sending %0d)", t, track_abs[t], tr_abs[t]));
    reg_read(REG_DROP_COUNT, value);
    $display("DROP_COUNT %0d", value[15:0]);
  endtask

  // Capture mode: scan_mode high and scan_en low put every domain on
  // scan_clk, so the bench runs on scan_clk too. The functional clocks keep
  // their own periods, so a domain left on one of them loses words. Group
  // resets follow rst_n, so the groups keep the reset threshold.
  task automatic test_scan();
    core_clock_period = core_period;
    group_clock_period = group_period;
    core_period = 20.0;
    group_period = '{20.0, 20.0, 20.0, 20.0};
    capture_clocks = 1;
    scan_mode = 1'b1;
    scan_clock_on = 1;
    init_tracks(300, 60);
    start_run();
    lock_delay_floor = 0;
    for (int g = 0; g < 4; g++)
      lock_rise(g);
    wait_tracks(16'hffff, 10 * interval_time(0), "start in capture mode");
    finish_run(1);
  endtask

  // One group cycle of lock low, between two core_clk edges, reaches the
  // lanes' lock synchronizer but not the sequencer's, so the lanes flush
  // without a group reset.
  task automatic lock_drop_lanes_only(int g);
    @(posedge core_clk);
    #0.3;
    grp_lock[g] = 1'b0;
    @(posedge grp_clk[g]);
    #0.2;
    grp_lock[g] = 1'b1;
  endtask

  function automatic bit case_done();
    for (int k = 0; k < 4; k++)
      if (case_required[k] >= 0 && case_next[k] <= case_required[k])
        return 0;
    return 1;
  endfunction

  task automatic play_case(string name, int g = 0);
    int lines;
    int entries;
    int t;
    logic [63:0] counts;
    logic [31:0] value;
    real release_time;
    real latency;
    $display("%0.1f ns case %s on group %0d", $realtime, name, g);
    case_group = g;
    foreach (case_soft[i])
      case_soft[i] = '1;
    foreach (case_expect[i])
      case_expect[i] = '1;
    $readmemh($sformatf("tests/cases/%s_soft.mem", name), case_soft);
    $readmemh($sformatf("tests/cases/%s_expect.mem", name), case_expect);
    lines = 0;
    while (lines < $size(case_soft) && case_soft[lines] != '1)
      lines++;
    entries = 0;
    while (entries < $size(case_expect) && case_expect[entries] != '1)
      entries++;
    if (lines == 0 || entries < 2 || case_expect[entries - 1][63:60] != 4'd8) begin
      fail($sformatf("case %s: files incomplete", name));
      return;
    end
    entries--;
    counts = case_expect[entries];
    for (int a = REG_DROP_COUNT; a <= REG_LOST_COUNT; a++)
      reg_write(8'(a), 0);

    // each track's words, in track order
    for (int k = 0; k < 4; k++) begin
      case_next[k] = entries;
      case_end[k] = entries;
      case_required[k] = -1;
      case_started[k] = 0;
    end
    for (int i = entries - 1; i >= 0; i--) begin
      t = case_expect[i][46:43];
      case_next[t] = i;
      if (case_required[t] < 0 && case_expect[i][62])
        case_required[t] = i;
    end
    for (int k = 0; k < 3; k++)
      case_end[k] = case_next[k + 1];

    // the lanes start from their flush with valid low
    case_valid = 1'b0;
    lock_rise(g);
    release_time = $realtime + (LOCK_DELAY_RESET + 3) * core_period;
    wait_cycles(LOCK_DELAY_RESET + 20);
    repeat (8) @(posedge grp_clk[g]);
    latency = (($realtime - release_time) / core_period) + counts[59:48];
    for (int i = 0; i < lines; i++) begin
      if (case_soft[i][25]) begin
        case_valid = 1'b0;
        repeat (2) @(posedge grp_clk[g]);
        lock_drop_lanes_only(g);
        repeat (4) @(posedge grp_clk[g]);
      end else begin
        @(posedge grp_clk[g]);
        case_valid = case_soft[i][24];
        for (int k = 0; k < 4; k++)
          case_value[k] = case_soft[i][6 * k +: 6];
      end
    end
    @(posedge grp_clk[g]);
    case_valid = 1'b0;
    for (int c = 0; c < 1000 && !case_done(); c += 8)
      wait_cycles(8);
    wait_cycles(100);

    for (int k = 0; k < 4; k++) begin
      $display("  track %0d: %0d of %0d listed words released, %0d required", k,
               case_next[k] - (k == 0 ? 0 : case_end[k - 1]), case_end[k] - (k == 0 ? 0 : case_end[k - 1]),
               case_required[k] < 0 ? 0 : case_required[k] + 1 - (k == 0 ? 0 : case_end[k - 1]));
      if (case_required[k] >= 0 && case_next[k] <= case_required[k])
        fail($sformatf("case %s: track %0d stopped before interval %0d codeword %0d, which the model releases",
                       name, k, case_expect[case_next[k]][55:48], case_expect[case_next[k]][42:39]));
    end

    // The model drops a first word with close status 00 that lands 16
    // intervals ahead and so misses the withdrawal it shows, and then drops
    // the words after it too. The lane's writer takes the withdrawal. The
    // specification gives no order between the two rules, so only a count
    // from one to the model's is asked for there.
    reg_read(REG_DROP_COUNT, value);
    if (counts[47:36] == 0 ? value[15:0] != 0 : (value[15:0] == 0 || value[15:0] > counts[47:36]))
      fail($sformatf("case %s: DROP_COUNT reads %0d, the model gives %0d", name, value[15:0], counts[47:36]));
    reg_check(REG_SKEW_COUNT, 32'(counts[35:24]), 32'hffff);
    reg_read(REG_RESTART_LATENCY + 8'(g), value);
    $display("  RESTART_LATENCY of group %0d reads %0d core cycles, the model gives %0.0f", g, value[15:0], latency);
    if (value[15:0] > latency + RESTART_TOLERANCE || value[15:0] < latency - RESTART_TOLERANCE)
      fail($sformatf("case %s: RESTART_LATENCY of group %0d reads %0d core cycles, the model gives %0.0f",
                     name, g, value[15:0], latency));
    reg_check(REG_OVERFLOW_COUNT, 32'(counts[23:12]), 32'hffff);
    reg_check(REG_LOST_COUNT, 32'(counts[11:0]), 32'hffff);
    lock_fall(g);
    wait_cycles(100);
  endtask

  task automatic test_cases();
    init_tracks(300, 60);
    start_run();
    case_mode = 1;
    play_case("slips_noise");
    play_case("false_mark");
    play_case("trellis");
    play_case("slots");
    play_case("near_mark");
    play_case("corners");
    play_case("bad_row");
    play_case("double_hit");
    play_case("kept_mark");
    play_case("acquisition_rules");
    play_case("upward_drift");
    play_case("reopened_slot");
    play_case("kept_mark", 1);
    play_case("two_bit_slips", 2);
    play_case("saturation");
    play_case("slot_rules");
    play_case("doubt_tie");
    play_case("lead_sums");
    play_case("grid_lead");
    play_case("own_mark");
    play_case("older_tie", 2);
    play_case("confidence_edge", 3);
    play_case("slip_traceback");
    play_case("opening_rival", 3);
    play_case("older_tie", 0);
    play_case("older_window");
    play_case("copy_confirm");
    if (case_errors > 0)
      $display("case words differing from the model: %0d", case_errors);
  endtask

  // Copies of the resync field in the data. The lanes take their first bit
  // at about the fourth group clock edge after grp_rst_n rises, LOCK_DELAY + 4
  // core edges after lock (see restart_on_edge).
  function automatic real lane_start(int g);
    return $realtime + (lock_delay + 4) * core_period + 4 * group_period[g];
  endfunction

  function automatic int lane_start_bit(int t);
    return (tr_pos[t] + int'((lane_start(t / 4) - $realtime) / group_period[t / 4])) % INTERVAL_BITS;
  endfunction

  // the time at which the first bit of interval a of track t is sampled
  function automatic real mark_time_of(int t, longint a);
    return $realtime + (real'((a - tr_abs[t]) * INTERVAL_BITS) - tr_pos[t]) * group_period[t / 4];
  endfunction

  // a start bit in the data, off the slot grid, where a copy leaves every
  // codeword that it overlaps a data bit to restore parity
  function automatic int copy_position();
    int start;
    do
      start = $urandom_range(SLOT_BITS + 1, INTERVAL_BITS - SLOT_BITS - 1);
    while (start % SLOT_BITS == 0);
    return start;
  endfunction

  function automatic void plan_copy(int t, longint a, int start, logic [7:0] index);
    int n;
    n = -1;
    for (int i = 0; i < COPY_SLOTS && n < 0; i++)
      if (copy_abs[t][i] < tr_abs[t])
        n = i;
    if (n < 0 || a < tr_abs[t] || (a == tr_abs[t] && tr_pos[t] >= SLOT_BITS * (start / SLOT_BITS))) begin
      fail($sformatf("track %0d: copy of the resync field at bit %0d of interval %0d planned too late", t, start, a));
      return;
    end
    copy_abs[t][n] = a;
    copy_start[t][n] = start;
    copy_index[t][n] = index;
    if (a == tr_abs[t])
      copy_request[t] = 1;
  endfunction

  // Lock low for 16 to 36 group-clock cycles, then high. With tied set, k
  // is the first mark of each track that starts 200 bits or more after its
  // lanes' first bit, and the interval before it carries copies 105 and 70
  // bits ahead of mark k, with indices k + 50 to k + 149 and 77 more. They
  // score as mark k does at the nominal magnitude. Otherwise j is the first
  // mark after the lanes' first bit, and intervals j and j + 1 each carry
  // one copy at a random bit with the index 16 on, on the same bank row.
  task automatic restart_with_copies(int g, bit tied);
    real start;
    #($urandom_range(0, 5000) / 1000.0);
    lock_fall(g);
    repeat ($urandom_range(16, 36)) @(posedge bench_grp_clk[g]);
    #($urandom_range(0, 999) * group_period[g] / 1000.0);
    start = lane_start(g);
    for (int k = 0; k < 4; k++) begin
      int t;
      longint first;
      t = 4 * g + k;
      first = tr_abs[t];
      if (tied) begin
        logic [7:0] index;
        while (mark_time_of(t, first) < start + 200 * group_period[g])
          first++;
        index = 8'(first + $urandom_range(50, 149));
        plan_copy(t, first - 1, INTERVAL_BITS - 105, index);
        plan_copy(t, first - 1, INTERVAL_BITS - 70, index + 8'd77);
        $display("  track %0d: mark k of interval %0d starts %0.0f bits after the lanes' first bit, copies with indices %0d and %0d",
                 t, first, (mark_time_of(t, first) - start) / group_period[g], index, index + 8'd77);
      end else begin
        int position [2];
        while (mark_time_of(t, first) < start)
          first++;
        for (int n = 0; n < 2; n++) begin
          position[n] = copy_position();
          plan_copy(t, first + n, position[n], 8'(first + n + 16));
        end
        $display("  track %0d: mark j of interval %0d starts %0.0f bits after the lanes' first bit, copies at bits %0d and %0d of intervals j and j + 1",
                 t, first, (mark_time_of(t, first) - start) / group_period[g], position[0], position[1]);
      end
    end
    lock_rise(g);
    wait_tracks(16'hf << (4 * g), 6 * interval_time(g), $sformatf("restart of group %0d", g));
    restart_figure(g);
  endtask

  // Each group in turn is restarted beside the others, at the nominal
  // magnitude and the reset threshold.
  task automatic test_copy_restarts(bit tied);
    fixed_magnitude = MAGNITUDE_NOMINAL;
    init_tracks(300, 60);
    start_run();
    for (int g = 0; g < 4; g++) begin
      #($urandom_range(0, 3000) / 1000.0);
      lock_rise(g);
    end
    wait_tracks(16'hffff, 6 * interval_time(0), "start");
    for (int g = 0; g < 4; g++) begin
      #($urandom_range(0, 999) * interval_time(g) / 1000.0);
      $display("%0.1f ns group %0d restarts, %s", $realtime, g,
               string'(tied ? "two copies ahead of mark k" : "a copy on the true bank row in intervals j and j + 1"));
      restart_with_copies(g, tied);
    end
    finish_run(1);
  endtask

  // A copy with the index k + 16, on the bank row of interval k, whose
  // grid passes parity across mark k only if the parity of its last s bits
  // equals that of mark k's first s bits, s being its distance from the slot
  // grid.
  function automatic bit grid_fits(longint k, int shift);
    logic [32:0] copy;
    logic [32:0] mark;
    logic copy_parity;
    logic mark_parity;
    copy = resync_bits(8'(k + 16));
    mark = resync_bits(8'(k));
    copy_parity = 0;
    mark_parity = 0;
    for (int q = 0; q < shift; q++) begin
      copy_parity ^= copy[q];
      mark_parity ^= mark[32 - q];
    end
    return copy_parity == mark_parity;
  endfunction

  // Lock low for 16 to 36 group-clock cycles, then high, and k the first
  // mark of each track that starts 200 bits or more after its lanes' first
  // bit. Without strong_error, interval k - 1 carries a copy with the index
  // k + 16 that starts 1 to 5 codewords ahead of mark k, 3 to 30 bits off
  // the slot grid, and the windows of its grid pass parity up to codeword 5
  // of interval k. With strong_error, one bit of codeword 0, 1 or 2 of
  // interval k arrives inverted at the nominal magnitude, and the copy starts
  // at a random bit after that codeword.
  task automatic restart_with_row_copy(int g, bit strong_error);
    real start;
    #($urandom_range(0, 5000) / 1000.0);
    lock_fall(g);
    repeat ($urandom_range(16, 36)) @(posedge bench_grp_clk[g]);
    #($urandom_range(0, 999) * group_period[g] / 1000.0);
    start = lane_start(g);
    for (int k = 0; k < 4; k++) begin
      int t;
      longint first;
      int position;
      t = 4 * g + k;
      first = tr_abs[t];
      while (mark_time_of(t, first) < start + 200 * group_period[g])
        first++;
      if (!strong_error) begin
        int ahead;
        int shift;
        do begin
          ahead = $urandom_range(1, 5);
          shift = $urandom_range(3, 30);
        end while (!grid_fits(first, shift));
        position = (16 - ahead) * SLOT_BITS + shift;
        grid_abs[t] = first - 1;
        grid_bit[t] = position;
        plan_copy(t, first - 1, position, 8'(first + 16));
        $display("  track %0d: mark k of interval %0d starts %0.0f bits after the lanes' first bit, copy with index %0d at bit %0d of interval k - 1",
                 t, first, (mark_time_of(t, first) - start) / group_period[g], 8'(first + 16), position);
      end else begin
        int word;
        word = $urandom_range(0, 2);
        error_abs[t] = first;
        error_bit[t] = (word + 1) * SLOT_BITS + $urandom_range(0, SLOT_BITS - 1);
        do
          position = $urandom_range((word + 2) * SLOT_BITS + 1, INTERVAL_BITS - SLOT_BITS - 1);
        while (position % SLOT_BITS == 0);
        plan_copy(t, first, position, 8'(first + 16));
        $display("  track %0d: mark k of interval %0d starts %0.0f bits after the lanes' first bit, bit %0d inverted in codeword %0d, copy with index %0d at bit %0d",
                 t, first, (mark_time_of(t, first) - start) / group_period[g], error_bit[t], word, 8'(first + 16),
                 position);
      end
    end
    lock_rise(g);
    wait_tracks(16'hf << (4 * g), 6 * interval_time(g), $sformatf("restart of group %0d", g));
    restart_figure(g);
  endtask

  // each group in turn restarted beside the others, at the nominal magnitude
  task automatic test_row_copy(bit strong_error);
    fixed_magnitude = MAGNITUDE_NOMINAL;
    init_tracks(300, 60);
    start_run();
    for (int g = 0; g < 4; g++) begin
      #($urandom_range(0, 3000) / 1000.0);
      lock_rise(g);
    end
    wait_tracks(16'hffff, 6 * interval_time(0), "start");
    for (int g = 0; g < 4; g++) begin
      #($urandom_range(0, 999) * interval_time(g) / 1000.0);
      $display("%0.1f ns group %0d restarts, %s", $realtime, g,
               string'(strong_error ? "a strong bit error and a copy on the true bank row in interval k" :
                                      "a copy on the true bank row ahead of mark k"));
      restart_with_row_copy(g, strong_error);
    end
    finish_run(1);
  endtask

  // The lanes of group 1 must hold the true grid in each lock epoch: every
  // word released from it has the tape's data, and at least one interval.
  // Under noise the tape's data may differ in a few bits, so there only
  // the misframed words count, and those that leave unflagged fail.
  task automatic check_grid(int phase, bit noisy);
    logic [31:0] value;
    reg_read(REG_RESTART_LATENCY + 8'd1, value);
    $display("%0.1f ns group 1, lock epoch %0d: RESTART_LATENCY %0d core cycles", $realtime, phase, value[15:0]);
    if (noisy) begin
      for (int t = 4; t < 8; t++) begin
        $display("  track %0d: %0d words released, %0d misframed, %0d of them unflagged", t, grid_words[t][phase],
                 grid_misframed[t][phase], grid_misframed_unflagged[t][phase]);
        if (grid_words[t][phase] < 16)
          fail($sformatf("track %0d released %0d words in lock epoch %0d", t, grid_words[t][phase], phase));
      end
      return;
    end
    for (int t = 4; t < 8; t++) begin
      $display("  track %0d: %0d words released, %0d differ from the tape", t, grid_words[t][phase],
               grid_wrong[t][phase]);
      if (grid_wrong[t][phase] > 0)
        fail($sformatf("track %0d released %0d words off the true grid in lock epoch %0d", t, grid_wrong[t][phase],
                       phase));
      else if (grid_words[t][phase] < 16)
        fail($sformatf("track %0d released %0d words in lock epoch %0d", t, grid_words[t][phase], phase));
    end
  endtask

  // Every interval of group 1's tracks carries a copy of the resync field
  // with its own index from +copy_bit (445 unless set, at random with
  // +copy_random), so the copies follow each other 561 bits apart like
  // marks. Group 1 comes up after the others and is restarted twice. With
  // +sigma those four tracks get gaussian noise of that sigma, and with
  // +no_copy they carry no copy.
  task automatic test_data_copy();
    int copy_bit;
    real sigma;
    bit with_copy;
    real rise;
    copy_bit = 445;
    if ($value$plusargs("copy_bit=%d", copy_bit))
      ;
    if ($test$plusargs("copy_random"))
      copy_bit = copy_position();
    if (copy_bit <= SLOT_BITS || copy_bit >= INTERVAL_BITS - SLOT_BITS || copy_bit % SLOT_BITS == 0) begin
      fail($sformatf("copy at bit %0d: not in the data or on the slot grid", copy_bit));
      return;
    end
    sigma = 0.0;
    if ($value$plusargs("sigma=%f", sigma))
      ;
    with_copy = !$test$plusargs("no_copy");
    fixed_magnitude = MAGNITUDE_NOMINAL;
    init_tracks(300, 60);
    for (int t = 4; t < 8; t++) begin
      copy_every_bit[t] = with_copy ? copy_bit : -1;
      noise_sigma[t] = sigma;
    end
    start_run();
    tally_words = 1;
    for (int g = 0; g < 4; g++)
      if (g != 1) begin
        #($urandom_range(0, 3000) / 1000.0);
        lock_rise(g);
      end
    wait_tracks(16'hff0f, 6 * interval_time(0), "start of groups 0, 2 and 3");
    grid_epoch = group_epoch;
    #($urandom_range(0, 999) * interval_time(1) / 1000.0);

    for (int phase = 0; phase < 3; phase++) begin
      if (phase > 0) begin
        lock_fall(1);
        repeat ($urandom_range(16, 36)) @(posedge bench_grp_clk[1]);
        #($urandom_range(0, 999) * group_period[1] / 1000.0);
      end
      if (with_copy)
        $display("%0.1f ns group 1 comes up, a copy of the resync field at bit %0d of every interval, noise sigma %0.1f",
                 $realtime, copy_bit, sigma);
      else
        $display("%0.1f ns group 1 comes up, no copy of the resync field, noise sigma %0.1f", $realtime, sigma);
      for (int t = 4; t < 8; t++)
        $display("  track %0d: the lanes' first bit is about bit %0d of an interval", t, lane_start_bit(t));
      rise = $realtime;
      lock_rise(1);

      // The epoch lasts 4 intervals and at least two after the lanes are
      // released, and then up to one more, so that each start falls at a
      // phase of its own against the copies.
      wait_tracks(16'h00f0, 6 * interval_time(1), $sformatf("group 1 in lock epoch %0d", phase));
      wait_cycles(int'(2 * interval_time(1) / core_period));
      if ($realtime < rise + 4 * interval_time(1))
        #(rise + 4 * interval_time(1) - $realtime);
      #($urandom_range(0, 999) * interval_time(1) / 1000.0);
      check_grid(phase, sigma > 0.0);
    end
    finish_run(0);

    if (sigma > 0.0) begin
      $display("words more than %0d bits off the tape %0d, unflagged %0d (noise sigma %0.1f, %s)", MISFRAME_BITS,
               misframed_words, misframed_unflagged, sigma,
               string'(with_copy ? $sformatf("copy at bit %0d", copy_bit) : "no copy"));
      if (misframed_unflagged > 0)
        fail($sformatf("%0d misframed codewords left unflagged, of %0d misframed", misframed_unflagged,
                       misframed_words));
      else if (!with_copy && misframed_words > 0)
        fail($sformatf("%0d codewords left more than %0d bits off the tape, with noise and no copy", misframed_words,
                       MISFRAME_BITS));
      return;
    end

    $display("corrupted words %0d, unflagged %0d (confidence 1/2/3: %0d/%0d/%0d), tape's data flagged in clean intervals %0d",
             wrong_words, wrong_unflagged, wrong_unflagged_confidence[1], wrong_unflagged_confidence[2],
             wrong_unflagged_confidence[3], clean_flagged);
    if (wrong_words > 0)
      fail($sformatf("%0d codewords left whose data differs from the tape at their label, %0d of them unflagged",
                     wrong_words, wrong_unflagged));
    if (clean_flagged > 0)
      fail($sformatf("%0d codewords of clean intervals left flagged", clean_flagged));
  endtask

  // main

  initial begin
    real period_ns;
    core_clk = 1'b0;
    scan_clk = 1'b0;
    grp_clk = 4'h0;
    rst_n = 1'b1;
    grp_lock = 4'hf;
    grp_valid = 4'h0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clock_enable = 4'hf;
    clock_stopped = 4'h0;
    valid_hold = 4'h0;
    valid_plan = 4'h0;
    ready_mode = READY_HIGH;
    ready_pct = 100;
    ready_reg = 1'b1;
    response_due = 0;
    valid_gap_pct = 0;
    scan_clock_on = 0;
    capture_clocks = 0;
    case_mode = 0;
    case_group = 0;
    case_valid = 1'b0;
    case_errors = 0;
    error_count = 0;
    first_index = -1;
    stall_intervals = 19;
    silent_intervals = 0;
    core_hold = 0;
    bank_age_check = 0;
    impair_base = -1;
    impair_round = 0;
    fixed_magnitude = 0;
    for (int t = 0; t < 16; t++) begin
      for (int n = 0; n < COPY_SLOTS; n++)
        copy_abs[t][n] = -1;
      copy_every_bit[t] = -1;
      copy_request[t] = 0;
    end
    tally_words = 0;
    wrong_words = 0;
    wrong_unflagged = 0;
    clean_flagged = 0;
    for (int k = 0; k < 4; k++) begin
      wrong_unflagged_confidence[k] = 0;
      grid_epoch[k] = 0;
    end
    for (int t = 0; t < 16; t++)
      for (int p = 0; p < 3; p++) begin
        grid_words[t][p] = 0;
        grid_wrong[t][p] = 0;
      end
    for (int g = 0; g < 4; g++) begin
      group_epoch[g] = 0;
      last_rise[g] = 0.0;
      last_enable[g] = 0.0;
      accept_from[g] = 0.0;
      group_enabled[g] = 1;
      group_threshold[g] = THRESHOLD_RESET;
      group_lock_delay[g] = LOCK_DELAY_RESET;
      epoch_end_cycles[g] = 0;
    end
    last_reset_release = 0.0;
    lock_delay = LOCK_DELAY_RESET;
    lock_delay_floor = LOCK_DELAY_RESET;
    threshold_written = THRESHOLD_RESET;
    groups_out = 0;
    cursor_valid = 0;
    cursor_abs = 0;
    cursor_cw = 0;
    cursor_track = 0;
    jump_ok = 1;
    event_pending = 0;
    event_abs = 0;
    last_event_count = 0;
    event_count = 0;
    current_events = 0;
    fresh_start = 1;
    ready_cycles = 0;
    for (int t = 0; t < 16; t++) begin
      track_seen[t] = 0;
      track_abs[t] = 0;
      track_cw[t] = 0;
      track_time[t] = 0.0;
      track_excuse[t] = 0;
      track_event_excuse[t] = 0;
      track_out[t] = 1;
      track_epoch_seen[t] = 0;
      first_after[t] = -1;
    end
    lag_track = -1;
    lag_intervals = 0;
    gap_words = 0;
    drops_allowed = 0;
    skip_ok = 0;
    words_released = 0;
    flagged_words = 0;
    strict_words = 0;
    for (int k = 0; k < 4; k++)
      confidence_seen[k] = 0;
    weak_marks = 0;
    data_hits = 0;
    for (int t = 0; t < 16; t++) begin
      data_hit_time[t] = -1.0e9;
      guard_first_close[t] = 0;
    end
    hold_track = -1;
    hold_abs = 0;
    start_check = 0;
    start_track = 0;
    start_abs = 0;
    held_valid = 0;
    held_data = '0;
    reset_cycles = 0;
    flow_check = 0;
    drain_counting = 0;
    drain_cycles = 0;
    drain_words = 0;
    responses_done = 0;
    commands_issued = 0;
    command_busy = 0;
    commands_taken = 0;
    next_tag = 4'd0;
    restart_worst_pct = 0.0;
    restart_count = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    period_ns = 7.518;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    core_period = period_ns;
    group_period = '{5.555, 5.561, 5.549, 5.558};
    seed = 1;
    foreach (test_name[i])
      seed = seed * 31 + test_name[i];
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    if ($value$plusargs("first_index=%d", first_index))
      ;
    if (test_name == "event_overflow")
      stall_intervals = 285;
    if ($value$plusargs("stall_intervals=%d", stall_intervals))
      ;
    if ($value$plusargs("silent_intervals=%d", silent_intervals))
      ;
    limit_ns = 800000.0 + (stall_intervals + silent_intervals) * 3200.0;
    if (test_name == "reset")
      scan_clock_on = 1;
    trace_commands = $test$plusargs("trace");
    verbose = $test$plusargs("verbose");
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);

    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "slips": test_slips();
      "skew": test_skew();
      "slow": test_slow();
      "restart": test_restart();
      "allstop": test_allstop();
      "silent": test_silent();
      "silent_pair": test_silent_pair();
      "held_group": test_held_group();
      "stalled_joiner": test_stalled_joiner();
      "idle_joiner": test_idle_joiner();
      "reload_order": test_reload_order();
      "stall_backlog": test_stall_backlog();
      "failed_candidate": test_failed_candidate();
      "current_reload": test_current_reload();
      "far_track": test_far_track();
      "load_survey": test_load_survey();
      "far_joiner": test_far_joiner();
      "event_overflow": test_event_overflow();
      "data_copy": test_data_copy();
      "tied_copies": test_copy_restarts(1);
      "row_copies": test_copy_restarts(0);
      "guard_copy": test_row_copy(0);
      "doubt_copy": test_row_copy(1);
      "scan": test_scan();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    print_summary();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
