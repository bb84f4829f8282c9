`timescale 1ns/1ps

module tsd_tb_track (
  input  logic       clk,
  input  int         track,
  output logic [5:0] soft_bits
);
  // Kept out of line so the sixteen instances share one compiled copy. What
  // is sent goes straight into the bench's history by upward reference.
  /*verilator no_inline_module*/
  import tsd_tb_pkg::*;

  longint       abs_index;
  int           pos;
  logic [560:0] bits;
  int           group;
  int           flip_offset [17];
  int           flip_magnitude [17];
  int           slip_position;
  bit           slip_insert;
  bit           slip_done;
  int           insert_position;
  bit           insert_done;
  int           drop_from;
  int           drop_length;
  logic [23:0]  mark_flips;
  bit           mark_close;
  bit           zero_data;
  bit           mark_pending;
  int           mark_score;
  int           mark_bits;

  // bits as the lane takes them, for the margin of an inverted bit's word
  bit           sent_hard [128];
  int           sent_magnitude [128];
  longint       sent_count;
  int           margin_slot;
  bit           margin_armed;
  longint       margin_first;
  longint       margin_abs;
  int           margin_word;

  function automatic void mark_noisy(longint a);
    int h;
    h = int'(a % HISTORY);
    if (tsd_tb.hist_abs[track][h] == a)
      tsd_tb.hist_noisy[track][h] = 1;
  endfunction

  function automatic void mark_lossy(longint a);
    int h;
    h = int'(a % HISTORY);
    if (tsd_tb.hist_abs[track][h] == a) begin
      tsd_tb.hist_lossy[track][h] = 1;
      tsd_tb.hist_withdraw[track][h] = 1;
    end
  endfunction

  // judged when the first mark bit is sampled, half a period after it is driven
  function automatic bit accepted();
    return tsd_tb.grp_lock[group] && tsd_tb.rst_n && tsd_tb.group_enabled[group] &&
           $realtime + tsd_tb.group_period[group] / 2.0 >= tsd_tb.accept_from[group];
  endfunction

  function automatic void plan_interval(longint a);
    int r;
    int role;
    int magnitudes [6];
    magnitudes = '{4, 9, 12, 17, 23, 30};
    for (int s = 0; s < 17; s++) begin
      flip_offset[s] = -1;
      flip_magnitude[s] = 0;
    end
    slip_position = -1;
    slip_insert = 0;
    drop_from = -1;
    drop_length = 0;
    mark_flips = '0;
    mark_close = 0;
    zero_data = 0;

    if (tsd_tb.acq_drop_abs[track] == a) begin
      drop_from = tsd_tb.acq_drop_from[track];
      drop_length = 30;
    end

    // a deleted bit in codeword 0 and an inserted bit before codeword 15,
    // then an inserted bit before codeword 7 of the next interval
    insert_position = -1;
    if (tsd_tb.pair_abs[track] >= 0 && tsd_tb.pair_abs[track] == a) begin
      slip_position = SLOT_BITS + 10;
      insert_position = 16 * SLOT_BITS;
    end
    if (tsd_tb.pair_abs[track] >= 0 && tsd_tb.pair_abs[track] + 1 == a) begin
      slip_position = 8 * SLOT_BITS;
      slip_insert = 1;
    end

    if (tsd_tb.impair_base < 0 || a < tsd_tb.impair_base || a >= tsd_tb.impair_base + 8)
      return;
    r = int'(a - tsd_tb.impair_base);
    role = (track + 8 * tsd_tb.impair_round) % 16;

    // Noise that lowers confidence, one inverted bit an interval so the
    // evidence against the true offset stays below the slip penalty. Odd
    // magnitudes in a word's last eight bits show a parity cost off by one.
    // After a slip the inverted bit falls ahead of the recentring, so its
    // word is decided at an offset beside the centre.
    if (role < 4) begin
      int s;
      s = (r == 2 || r == 5) ? 1 + role % 3 : 1 + ((r * 5 + role * 4) % 16);
      flip_offset[s] = (r % 2 == 1) ? $urandom_range(25, 32) : $urandom_range(0, 32);
      flip_magnitude[s] = magnitudes[(r + role * 2) % 6];
    end

    // deleted and inserted bits mid-interval
    if (role == 4 && r == 1)
      slip_position = 274;
    if (role == 4 && r == 4) begin
      slip_position = 400;
      slip_insert = 1;
    end
    if (role == 5 && r == 2) begin
      slip_position = 150;
      slip_insert = 1;
    end
    if (role == 5 && r == 5)
      slip_position = 480;
    if ((role < 4 || role >= 10) && r == 1)
      slip_position = 100 + 23 * role;
    if ((role < 4 || role >= 10) && r == 4) begin
      slip_position = 120 + 19 * role;
      slip_insert = 1;
    end

    // all-zero data, with a bit lost between codewords 7 and 8
    if (role == 6 && (r == 1 || r == 2))
      zero_data = 1;
    if (role == 6 && r == 1)
      slip_position = 9 * SLOT_BITS;

    // A mark scoring two under the threshold, from magnitudes whose sum is
    // four over it, so a score off by two in either sum shows.
    if (role == 7 && r == 2)
      mark_close = 1;
    if (role != 7 && role != 8 && role != 9 && r == 7)
      mark_flips = 24'h820410;

    // drift, one bit in each of four dropouts
    if (role == 8 && r >= 1 && r <= 4) begin
      drop_from = 203;
      drop_length = 30;
      slip_position = 218;
    end
    if (role == 9 && (r % 2) == 1) begin
      drop_from = 335;
      drop_length = 30;
      slip_position = 350;
      slip_insert = 1;
    end
  endfunction

  function automatic void put_field(inout logic [560:0] bits, inout logic [560:0] covered, input int start,
                                    input logic [7:0] index);
    logic [32:0] field;
    field = resync_bits(index);
    for (int q = 0; q < SLOT_BITS; q++) begin
      bits[560 - start - q] = field[32 - q];
      covered[560 - start - q] = 1'b1;
    end
  endfunction

  // Copies of the resync field go into the data wherever the bench plans
  // them. Each codeword that a copy leaves with even parity gets its first
  // data bit that no copy covers inverted, so the tape stays legal.
  function automatic void place_copies(inout logic [31:0] data [16]);
    logic [560:0] bits;
    logic [560:0] covered;
    bit placed;
    bits = interval_bits(abs_index[7:0], data);
    covered = '0;
    placed = 0;
    for (int n = 0; n < COPY_SLOTS; n++)
      if (tsd_tb.copy_abs[track][n] == abs_index) begin
        put_field(bits, covered, tsd_tb.copy_start[track][n], tsd_tb.copy_index[track][n]);
        placed = 1;
      end
    if (tsd_tb.copy_every_bit[track] >= 0) begin
      put_field(bits, covered, tsd_tb.copy_every_bit[track], abs_index[7:0]);
      placed = 1;
    end
    if (!placed)
      return;

    for (int c = 0; c < 16; c++) begin
      logic [32:0] word;
      word = bits[527 - SLOT_BITS * c -: 33];
      if (!(^word)) begin
        int free;
        free = -1;
        for (int i = 0; i < SLOT_BITS && free < 0; i++)
          if (i != 16 && !covered[527 - SLOT_BITS * c - i])
            free = i;
        if (free < 0)
          tsd_tb.fail($sformatf("track %0d interval %0d: codeword %0d lies under copies of the resync field", track,
                                abs_index, c));
        else
          word[32 - free] = ~word[32 - free];
      end
      data[c] = {word[32:17], word[15:0]};
    end
  endfunction

  function automatic logic head_parity(logic [560:0] bits, int slot, int length);
    logic parity;
    parity = 0;
    for (int q = 0; q < length; q++)
      parity ^= bits[560 - SLOT_BITS * slot - q];
    return parity;
  endfunction

  // The windows of the grid that a copy at grid_bit of interval grid_abs
  // starts pass parity up to codeword 5 of the next interval. With s the
  // copy's distance from the slot grid, a window across two codewords passes
  // when the first s bits of both have equal parity, and a window across a
  // resync field when they differ, because the field has even parity. One
  // data bit away from the parity bit sets the parity of a codeword's first
  // s bits and keeps the codeword odd.
  function automatic void align_grid(inout logic [31:0] data [16]);
    logic [560:0] bits;
    int shift;
    int first;
    int last;
    logic want;
    if (tsd_tb.grid_abs[track] < 0 || abs_index < tsd_tb.grid_abs[track] || abs_index > tsd_tb.grid_abs[track] + 1)
      return;
    bits = interval_bits(abs_index[7:0], data);
    shift = tsd_tb.grid_bit[track] % SLOT_BITS;
    if (abs_index == tsd_tb.grid_abs[track]) begin
      first = tsd_tb.grid_bit[track] / SLOT_BITS + 2;
      last = 16;
      want = head_parity(bits, first - 1, shift);
      if (want != head_parity({resync_bits(8'(abs_index + 1)), 528'd0}, 0, shift))
        tsd_tb.fail($sformatf("track %0d interval %0d: the copy's grid cannot pass parity across the next mark", track,
                              abs_index));
    end else begin
      first = 1;
      last = 6;
      want = ~head_parity(bits, 0, shift);
    end
    for (int slot = first; slot <= last; slot++)
      if (head_parity(bits, slot, shift) != want) begin
        if (shift <= 16)
          data[slot - 1][31] = ~data[slot - 1][31];
        else
          data[slot - 1][0] = ~data[slot - 1][0];
      end
  endfunction

  // One inverted bit in codeword 0, 1 or 2, decided one bit late before the
  // recentring. Its place in the word is chosen so that the window one bit
  // earlier passes parity and the window one bit later fails, so the earlier
  // neighbour alone sets the word's margin. No place serves a word whose
  // last bit equals the bit before it and whose first bit differs from the
  // bit after it.
  function automatic void plan_margin_flip(logic [31:0] data [16]);
    logic [560:0] sent;
    sent = interval_bits(abs_index[7:0], data);
    for (int s = 1; s < 4; s++) begin
      bit last_differs;
      bit first_differs;
      last_differs = sent[560 - SLOT_BITS * s - 32] != sent[561 - SLOT_BITS * s];
      first_differs = sent[560 - SLOT_BITS * s] != sent[560 - SLOT_BITS * s - SLOT_BITS];
      if (last_differs || !first_differs) begin
        flip_offset[s] = !last_differs ? 32 : first_differs ? 0 : 10;
        flip_magnitude[s] = 17;
        return;
      end
    end
  endfunction

  function automatic void build_interval(bit sent);
    int h;
    logic [31:0] data [16];
    logic [15:0] flips;
    h = int'(abs_index % HISTORY);
    plan_interval(abs_index);
    for (int c = 0; c < 16; c++)
      data[c] = zero_data ? 32'd0 : $urandom;
    if (tsd_tb.plant_abs[track] == abs_index)
      plant_pattern(data[tsd_tb.plant_slot[track] - 1], data[tsd_tb.plant_slot[track]], 20, resync_bits(8'($urandom)));
    place_copies(data);
    align_grid(data);
    if (tsd_tb.pair_abs[track] >= 0 && tsd_tb.pair_abs[track] + 2 == abs_index)
      plan_margin_flip(data);
    flips = '0;
    for (int s = 1; s < 17; s++)
      if (flip_offset[s] >= 0)
        flips[s - 1] = 1'b1;

    tsd_tb.hist_abs[track][h] = abs_index;
    for (int c = 0; c < 16; c++)
      tsd_tb.hist_data[track][h][c] = data[c];
    tsd_tb.hist_ok[track][h] = 0;
    mark_pending = sent;
    tsd_tb.hist_epoch[track][h] = tsd_tb.group_epoch[group];
    tsd_tb.hist_closed[track][h] = 0;
    tsd_tb.hist_slip[track][h] = slip_position >= 0;
    tsd_tb.hist_flip[track][h] = flips;
    tsd_tb.hist_out[track][h] = '0;
    tsd_tb.hist_noisy[track][h] = (slip_position >= 0) || (flips != 0) || (drop_from >= 0) ||
                                  (mark_flips != 0) || mark_close || tsd_tb.silent[track];
    tsd_tb.hist_lossy[track][h] = (slip_position >= 0) || (drop_from >= 0) || tsd_tb.silent[track];
    tsd_tb.hist_withdraw[track][h] = tsd_tb.silent[track] || tsd_tb.acq_drop_abs[track] == abs_index;
    tsd_tb.hist_weak[track][h] = 0;
    if (mark_flips != 0 || mark_close)
      mark_noisy(abs_index - 1);

    for (int c = 0; c < 16; c++)
      tsd_tb.hist_confidence[track][h][c] = -1;
    margin_slot = -1;
    if ($countones(flips) == 1 && slip_position < 0 && drop_from < 0 && mark_flips == 0 && !mark_close &&
        !zero_data && !tsd_tb.silent[track])
      for (int k = 0; k < 16; k++)
        if (flips[k])
          margin_slot = k + 1;

    if (tsd_tb.noise_sigma[track] > 0.0)
      tsd_tb.hist_noisy[track][h] = 1;
    if (tsd_tb.error_abs[track] == abs_index) begin
      tsd_tb.hist_flip[track][h][tsd_tb.error_bit[track] / SLOT_BITS - 1] = 1'b1;
      tsd_tb.hist_noisy[track][h] = 1;
    end

    bits = interval_bits(abs_index[7:0], data);
    slip_done = 0;
    insert_done = 0;
    mark_score = 0;
    mark_bits = 0;
    tsd_tb.tr_abs[track] = abs_index;
  endfunction

  // Interval a closes when slot 1 of a+1 has been sent in the same lock epoch.
  // It counts as ready for the backlog estimate once slot 9 has been sent.
  function automatic void advance();
    longint a;
    int h;
    int hc;
    pos++;
    if (pos == 2 * SLOT_BITS || pos == 10 * SLOT_BITS) begin
      a = abs_index - 1;
      h = int'(a % HISTORY);
      hc = int'(abs_index % HISTORY);
      if (pos == 2 * SLOT_BITS) begin
        if (tsd_tb.hist_abs[track][h] == a && tsd_tb.hist_ok[track][h] &&
            tsd_tb.hist_epoch[track][h] == tsd_tb.group_epoch[group] &&
            tsd_tb.hist_abs[track][hc] == abs_index && tsd_tb.hist_ok[track][hc] &&
            tsd_tb.hist_epoch[track][hc] == tsd_tb.group_epoch[group])
          tsd_tb.hist_closed[track][h] = 1;
      end else if (tsd_tb.hist_abs[track][h] == a && tsd_tb.hist_closed[track][h]) begin
        tsd_tb.ready_abs[track] = a;
      end
    end
    if (pos == INTERVAL_BITS) begin
      abs_index++;
      pos = 0;
      build_interval(1);
    end
    tsd_tb.tr_pos[track] = pos;
  endfunction

  // agreement score of the last 23 bits sent and this one, below any
  // threshold when the window is the mark itself
  function automatic int data_score(logic hard, int magnitude);
    int score;
    bit exact;
    score = (hard == SYNC_MARK[0]) ? magnitude : -magnitude;
    exact = hard == SYNC_MARK[0];
    for (int i = 1; i < 24; i++) begin
      int b;
      b = int'((sent_count - i) % 128);
      score += (sent_hard[b] == SYNC_MARK[i]) ? sent_magnitude[b] : -sent_magnitude[b];
      exact &= sent_hard[b] == SYNC_MARK[i];
    end
    return exact ? -1000 : score;
  endfunction

  // The data of a guarded track stays under the threshold in every window. A
  // data bit that agrees with a window is lowered until the window would stay
  // under with each later bit at MAGNITUDE_LOW, so at the programmed threshold
  // MAGNITUDE_LOW is always enough. A mark bit is raised until the mark can
  // still reach the threshold with its later bits at MAGNITUDE_HIGH.
  function automatic int guarded_magnitude(logic hard, int magnitude);
    int threshold;
    int result;
    threshold = tsd_tb.group_threshold[group];
    result = magnitude;
    if (pos < 24) begin
      if (threshold - mark_score - (23 - pos) * MAGNITUDE_HIGH > result)
        result = threshold - mark_score - (23 - pos) * MAGNITUDE_HIGH;
      return (result > MAGNITUDE_HIGH) ? MAGNITUDE_HIGH : result;
    end
    for (int e = pos; e < pos + 24 && e < INTERVAL_BITS; e++) begin
      int bound;
      if (hard != SYNC_MARK[e - pos])
        continue;
      bound = threshold - 1;
      for (int q = e - 23; q < pos; q++) begin
        int b;
        b = int'((sent_count - (pos - q)) % 128);
        bound -= (sent_hard[b] == SYNC_MARK[e - q]) ? sent_magnitude[b] : -sent_magnitude[b];
      end
      for (int q = pos + 1; q <= e; q++)
        bound -= (bits[560 - q] == SYNC_MARK[e - q]) ? MAGNITUDE_LOW : -MAGNITUDE_LOW;
      if (bound < result)
        result = bound;
    end
    return (result < MAGNITUDE_LOW) ? MAGNITUDE_LOW : result;
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'({32'd0, $urandom}) + 1.0) / 4294967297.0;
    u2 = real'({32'd0, $urandom}) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  // noise added to the signed soft value, rounded and clipped to -32 to 31
  function automatic void add_noise(inout logic hard, inout int magnitude);
    int value;
    value = (hard ? -magnitude : magnitude) + int'(tsd_tb.noise_sigma[track] * gaussian());
    if (value < -32)
      value = -32;
    if (value > 31)
      value = 31;
    hard = value < 0;
    magnitude = hard ? -value : value;
  endfunction

  function automatic logic [5:0] next_soft();
    int slot;
    int offset;
    int magnitude;
    logic hard;
    if (slip_position == pos && !slip_done) begin
      slip_done = 1;
      if (slip_insert)
        return soft_value(1'($urandom), $urandom_range(MAGNITUDE_LOW, MAGNITUDE_HIGH));
      advance();
    end
    if (insert_position == pos && !insert_done) begin
      insert_done = 1;
      return soft_value(1'($urandom), $urandom_range(MAGNITUDE_LOW, MAGNITUDE_HIGH));
    end
    if (pos == margin_slot * SLOT_BITS && !margin_armed) begin
      margin_armed = 1;
      margin_first = sent_count;
      margin_abs = abs_index;
      margin_word = margin_slot - 1;
    end
    if (pos == 0 && mark_pending) begin
      mark_pending = 0;
      tsd_tb.hist_ok[track][int'(abs_index % HISTORY)] = accepted();
      tsd_tb.hist_mark_time[track][int'(abs_index % HISTORY)] = $realtime + tsd_tb.group_period[group] / 2.0;
    end
    hard = bits[560 - pos];
    slot = pos / SLOT_BITS;
    offset = pos % SLOT_BITS;
    magnitude = $urandom_range(MAGNITUDE_LOW, MAGNITUDE_HIGH);
    if (tsd_tb.fixed_magnitude > 0)
      magnitude = tsd_tb.fixed_magnitude;
    if (pos < 24 && tsd_tb.dim_abs[track] == abs_index)
      magnitude = tsd_tb.dim_magnitude;
    if (flip_offset[slot] >= 0) begin
      if (offset == flip_offset[slot]) begin
        hard = ~hard;
        magnitude = flip_magnitude[slot];
      end else begin
        magnitude = 31;
      end
    end
    if (tsd_tb.error_abs[track] == abs_index && pos == tsd_tb.error_bit[track])
      hard = ~hard;
    if (mark_flips != 0 && pos < 24) begin
      magnitude = 12;
      if (mark_flips[23 - pos]) begin
        hard = ~hard;
        magnitude = 16;
      end
    end
    if (drop_from >= 0 && pos >= drop_from && pos < drop_from + drop_length)
      magnitude = 0;
    if (mark_close && pos < 24) begin
      int others;
      others = (pos < 11) ? pos : pos - 1;
      magnitude = (pos == 11) ? 3 : (tsd_tb.group_threshold[group] + 1) / 23 +
                  ((others < (tsd_tb.group_threshold[group] + 1) % 23) ? 1 : 0);
      hard = SYNC_MARK[23 - pos] ^ (pos == 11);
    end
    if (tsd_tb.silent[track]) begin
      magnitude = 0;
      mark_noisy(abs_index);
      mark_lossy(abs_index);
      if (pos < SLOT_BITS) begin
        mark_noisy(abs_index - 1);
        mark_lossy(abs_index - 1);
      end
    end

    if (tsd_tb.guard_first_close[track] && !tsd_tb.silent[track] && tsd_tb.fixed_magnitude == 0 &&
        tsd_tb.dim_abs[track] != abs_index && flip_offset[slot] < 0 && mark_flips == 0 && !mark_close &&
        drop_from < 0 && slip_position < 0 && insert_position < 0)
      magnitude = guarded_magnitude(hard, magnitude);

    if (tsd_tb.noise_sigma[track] > 0.0)
      add_noise(hard, magnitude);

    if (tsd_tb.verbose && pos >= 24 && data_score(hard, magnitude) >= tsd_tb.group_threshold[group] -
        tsd_tb.group_threshold[group] / 8 && data_score(hard, magnitude) < tsd_tb.group_threshold[group])
      $display("%0.1f ns track %0d: random data scored %0d at bit %0d of interval %0d", $realtime, track,
               data_score(hard, magnitude), pos, abs_index);

    // false hits in random data, counted only
    if (pos >= 24 && data_score(hard, magnitude) >= tsd_tb.group_threshold[group]) begin
      tsd_tb.data_hits++;
      tsd_tb.data_hit_time[track] = $realtime;
      if (tsd_tb.verbose)
        $display("%0.1f ns track %0d: random data reached the threshold at bit %0d of interval %0d", $realtime, track, pos,
                 abs_index);
    end

    // A mark whose agreement score stays under the threshold counts as
    // missed, so the interval before it may close suspect.
    if (pos < 24) begin
      mark_score += (hard == SYNC_MARK[23 - pos]) ? magnitude : -magnitude;
      mark_bits++;
      if (pos == 23 && mark_bits == 24 && mark_score < tsd_tb.group_threshold[group]) begin
        tsd_tb.weak_marks++;
        tsd_tb.hist_weak[track][int'(abs_index % HISTORY)] = 1;
        mark_noisy(abs_index);
        mark_noisy(abs_index - 1);
        if (tsd_tb.verbose)
          $display("%0.1f ns track %0d: mark of interval %0d scored %0d", $realtime, track, abs_index, mark_score);
      end
    end
    advance();
    return soft_value(hard, magnitude);
  endfunction

  function automatic int window_cost(longint first);
    bit parity;
    int smallest;
    parity = 0;
    smallest = 31;
    for (longint b = first; b < first + SLOT_BITS; b++) begin
      parity ^= sent_hard[int'(b % 128)];
      if (sent_magnitude[int'(b % 128)] < smallest)
        smallest = sent_magnitude[int'(b % 128)];
    end
    return parity ? 0 : smallest;
  endfunction

  // After a clean mark every state one offset from the true one sits
  // exactly P above it, and this holds while the true offset costs nothing,
  // before and after a recentring. The margin of the word with the inverted
  // bit is then P plus the cheaper neighbour window's parity cost less the
  // true window's, and its confidence code follows from the thresholds.
  function automatic void take_sent(logic [5:0] value);
    int margin;
    int code;
    int penalty;
    sent_hard[int'(sent_count % 128)] = value[5];
    sent_magnitude[int'(sent_count % 128)] = value[5] ? 64 - int'(value) : int'(value);
    sent_count++;
    if (margin_armed && sent_count == margin_first + SLOT_BITS + 2) begin
      margin_armed = 0;
      penalty = SLIP_PENALTY_RESET;
      margin = penalty + ((window_cost(margin_first - 1) < window_cost(margin_first + 1)) ?
                          window_cost(margin_first - 1) : window_cost(margin_first + 1)) - window_cost(margin_first);
      code = (margin >= penalty) ? 3 : (margin >= penalty - penalty / 4) ? 2 : (margin >= penalty / 2) ? 1 : 0;
      if (tsd_tb.hist_abs[track][int'(margin_abs % HISTORY)] == margin_abs)
        tsd_tb.hist_confidence[track][int'(margin_abs % HISTORY)][margin_word] = code;
    end
  endfunction

  // the tape moves on while the group clock is stopped
  function automatic void skip_bits(longint count);
    longint remaining;
    remaining = count;
    while (remaining > 0) begin
      if (remaining >= INTERVAL_BITS - pos) begin
        remaining -= INTERVAL_BITS - pos;
        abs_index++;
        pos = 0;
        build_interval(remaining == 0);
      end else begin
        pos += int'(remaining);
        remaining = 0;
      end
    end
    tsd_tb.tr_pos[track] = pos;
  endfunction

  function automatic void take_requests();
    if (tsd_tb.start_request[track] || tsd_tb.skip_request[track] > 0 || tsd_tb.jump_request[track] != 0)
      margin_armed = 0;
    if (tsd_tb.start_request[track]) begin
      tsd_tb.start_request[track] = 0;
      group = track / 4;
      abs_index = tsd_tb.start_position[track] / INTERVAL_BITS;
      pos = int'(tsd_tb.start_position[track] % INTERVAL_BITS);
      build_interval(0);
      tsd_tb.tr_pos[track] = pos;
    end
    if (tsd_tb.skip_request[track] > 0) begin
      skip_bits(tsd_tb.skip_request[track]);
      tsd_tb.skip_request[track] = 0;
    end
    if (tsd_tb.jump_request[track] != 0) begin
      abs_index += tsd_tb.jump_request[track];
      tsd_tb.jump_request[track] = 0;
      build_interval(pos == 0);
    end

    // copies planned into the interval being sent, ahead of its position
    if (tsd_tb.copy_request[track]) begin
      logic [31:0] data [16];
      int h;
      tsd_tb.copy_request[track] = 0;
      h = int'(abs_index % HISTORY);
      for (int c = 0; c < 16; c++)
        data[c] = tsd_tb.hist_data[track][h][c];
      place_copies(data);
      align_grid(data);
      for (int c = 0; c < 16; c++)
        tsd_tb.hist_data[track][h][c] = data[c];
      bits = interval_bits(abs_index[7:0], data);
    end
  endfunction

  initial begin
    abs_index = 0;
    pos = 0;
    bits = '0;
    group = 0;
    slip_position = -1;
    slip_insert = 0;
    slip_done = 0;
    insert_position = -1;
    insert_done = 0;
    drop_from = -1;
    drop_length = 0;
    mark_flips = '0;
    mark_close = 0;
    zero_data = 0;
    mark_pending = 0;
    mark_score = 0;
    mark_bits = 0;
    sent_count = 0;
    margin_slot = -1;
    margin_armed = 0;
    for (int s = 0; s < 17; s++) begin
      flip_offset[s] = -1;
      flip_magnitude[s] = 0;
    end
    soft_bits = '0;
  end

  always @(negedge clk) begin
    take_requests();
    if (tsd_tb.case_mode && track / 4 == tsd_tb.case_group)
      soft_bits <= tsd_tb.case_value[track % 4];
    else if (tsd_tb.valid_plan[group]) begin
      logic [5:0] value;
      value = next_soft();
      take_sent(value);
      soft_bits <= value;
    end else
      soft_bits <= 6'($urandom);
  end

endmodule
