module tsd_bank_writer #(
  parameter logic [3:0] TRACK = 4'd0,
  parameter logic [7:0] FAR_AHEAD = 8'd14,
  parameter logic [7:0] JOIN_BEHIND = 8'd6,
  parameter logic [7:0] JOIN_AHEAD = 8'd7,
  parameter logic [7:0] JOIN_LEAD = 8'd12,
  parameter logic [7:0] HELD_SPAN = 8'd13,
  parameter logic [3:0] STALL_CLOSES = 4'd9,
  parameter logic [3:0] WAIT_CLOSES = 4'd3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        group_running,
  input  logic        lock_sync,
  input  logic [15:0] restart_time,

  input  logic        cw_valid,
  input  logic [49:0] cw_data,
  output logic        cw_ready,

  input  logic [7:0]  read_interval,
  input  logic        active,
  input  logic        release_drop,
  input  logic        reading,
  input  logic        read_moved,
  input  logic        read_select,
  input  logic [7:0]  read_address,
  input  logic        first_select_valid,
  input  logic [3:0]  first_select_track,
  output logic [7:0]  first_interval,

  output logic        bank_read,
  output logic        bank_write,
  output logic [7:0]  bank_address,
  output logic [47:0] bank_write_data,
  output logic        read_suspect,

  output logic        ready_now,
  output logic        ready_next,
  output logic        bad_now,
  output logic        bad_next,
  output logic        join_now,
  output logic        join_next,
  output logic        join_edge,
  output logic        far,
  output logic        ahead_now,
  output logic        ahead_next,
  output logic        trailing,
  output logic        stalled,
  output logic        behind,
  output logic        confirmed,
  output logic        drop,
  output logic        restart_done,
  output logic [15:0] restart_latency
);

  logic [7:0]  local_interval;
  logic        local_active;
  logic        local_active_q;
  logic        local_release_drop;
  logic        local_reading;
  logic        local_moved;
  logic [3:0]  stall_count;
  logic        read_here;
  logic        take;
  logic        write_word;
  logic [7:0]  ahead;
  logic        take_drop;
  logic        book_take;
  logic        book_write;
  logic        book_close;
  logic [13:0] book_word;

  logic [15:0] closed;
  logic [15:0] suspect;
  logic [15:0] bad;
  logic        has_closed;
  logic [7:0]  newest_closed;
  logic [7:0]  first_confirmed;
  logic        first_ending;
  logic        record_valid_a;
  logic        record_valid_b;
  logic [7:0]  record_interval_a;
  logic [7:0]  record_interval_b;
  logic [15:0] record_time_a;
  logic [15:0] record_time_b;
  logic        record_replace_b;
  logic        record_write;
  logic        record_write_a;
  logic        record_write_b;
  logic        latency_write;
  logic        latency_write_q;
  logic [15:0] confirm_time_q;
  logic        record_a_clk;
  logic        record_b_clk;

  logic [7:0]  word_interval;
  logic [3:0]  word_codeword;
  logic [1:0]  word_status;
  logic [7:0]  closing_interval;
  logic        opens_row;
  logic        closes_row;
  logic        withdraws;
  logic        expires;
  logic        leaves;
  logic        stale;
  logic        left_behind;
  logic        stale_seen;
  logic [7:0]  first_span;
  logic        confirms;
  logic        in_record_a;
  logic        in_record_b;
  logic [15:0] confirm_time;
  logic [3:0]  next_row;
  logic [7:0]  distance_now;
  logic [7:0]  join_distance_now;
  logic [7:0]  join_floor_now;
  logic [7:0]  join_floor_next;
  logic [7:0]  stale_limit;
  logic        held_now;
  logic        held_next;
  logic        after_first_now;
  logic        after_first_next;
  logic        caught_up_now;
  logic        caught_up_next;
  logic        at_edge_now;
  logic        waiting_full;

  // local copies of the read position, so the long wires run flop to flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_interval <= '0;
      local_active <= 1'b0;
      local_active_q <= 1'b0;
      local_release_drop <= 1'b0;
      local_reading <= 1'b0;
      local_moved <= 1'b0;
    end else begin
      local_interval <= read_interval;
      local_active <= active;
      local_active_q <= local_active;
      local_release_drop <= release_drop;
      local_reading <= reading;
      local_moved <= read_moved;
    end
  end

  // the fifo's output register is the write register, a read of this bank holds the word for a cycle
  assign read_here = read_select;
  assign cw_ready = lock_sync & group_running & ~read_here;
  assign take = cw_valid & cw_ready;
  assign ahead = cw_data[47:40] - local_interval;
  assign take_drop = local_active & (ahead >= 8'd16) & (ahead < 8'd128);
  assign write_word = take & ~take_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= take & take_drop;
    end
  end

  // The row bookkeeping runs a cycle behind the bank write, from a register
  // of the taken word, because the word arrives late in the cycle from the
  // partition. The status it feeds is used only after it has settled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      book_take <= 1'b0;
      book_write <= 1'b0;
      book_close <= 1'b0;
      book_word <= '0;
    end else begin
      book_take <= take;
      book_write <= write_word;
      book_close <= ~take_drop | (ahead == 8'd16);
      book_word <= cw_data[49:36];
    end
  end

  // bank port
  assign bank_read = read_here;
  assign bank_write = write_word;
  assign bank_address = read_here ? read_address : cw_data[43:36];
  assign bank_write_data = cw_data[47:0];
  assign read_suspect = suspect[read_address[7:4]];

  // row bookkeeping
  assign word_interval = book_word[11:4];
  assign word_codeword = book_word[3:0];
  assign word_status = book_word[13:12];
  assign closing_interval = word_interval - 8'd1;
  assign opens_row = book_write & (word_codeword == 4'd0);
  assign closes_row = book_take & (word_codeword == 4'd0) & (word_status != 2'b00) & book_close;
  assign withdraws = book_take & (word_codeword == 4'd0) & (word_status == 2'b00) & confirmed;
  assign confirms = closes_row & ~confirmed;

  // While some track is read, a track left out whose newest closed interval
  // has fallen more than JOIN_BEHIND behind the read position gives up its
  // confirmation at the next move of the read position, so that its old rows
  // can never meet the read position again after the interval index wraps.
  // One left behind by a move gives it up at once. One that closes behind
  // stays confirmed until the move, so that tracks confirming together behind
  // a far track that was loaded alone can outvote it.
  assign stale = (distance_now > 8'd128) & (distance_now <= stale_limit);
  assign left_behind = confirmed & has_closed & local_reading & ~local_active & stale;
  assign expires = left_behind & stale_seen;

  // A track dropped from the release order is confirmed again by its next
  // close. One dropped in the cycle it joins was never active, so the drop
  // itself counts as leaving too.
  assign leaves = (local_active_q & ~local_active) | local_release_drop;

  // the first confirmed interval follows the oldest row still held
  assign first_span = closing_interval - first_confirmed;

  assign in_record_a = record_valid_a & (record_interval_a == word_interval);
  assign in_record_b = record_valid_b & (record_interval_b == word_interval);

  always_comb begin
    confirm_time = restart_time;
    if (word_status != 2'b01) begin
      if (record_valid_a && record_interval_a == closing_interval) begin
        confirm_time = record_time_a;
      end else if (record_valid_b && record_interval_b == closing_interval) begin
        confirm_time = record_time_b;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= '0;
      bad <= '0;
      has_closed <= 1'b0;
      newest_closed <= '0;
      confirmed <= 1'b0;
      first_confirmed <= '0;
      first_ending <= 1'b0;
      record_replace_b <= 1'b0;
      restart_done <= 1'b0;
    end else begin
      // a withdrawn track starts over like a restarted one
      if (withdraws || expires || leaves) begin
        closed <= '0;
        bad <= '0;
        has_closed <= 1'b0;
        confirmed <= 1'b0;
      end

      if (opens_row) begin
        closed[word_interval[3:0]] <= 1'b0;
        bad[word_interval[3:0]] <= 1'b0;
      end

      if (closes_row) begin
        closed[closing_interval[3:0]] <= 1'b1;
        bad[closing_interval[3:0]] <= (word_status == 2'b01);
        has_closed <= 1'b1;
        newest_closed <= closing_interval;
      end

      if (confirms) begin
        confirmed <= 1'b1;
        first_confirmed <= (word_status == 2'b01) ? word_interval : closing_interval;
      end else if (closes_row && !first_span[7] && first_span > HELD_SPAN) begin
        first_confirmed <= closing_interval - HELD_SPAN;
      end

      // the first confirmed interval has one spare close left in the bank
      if (confirms) begin
        first_ending <= 1'b0;
      end else if (closes_row) begin
        first_ending <= ~first_span[7] & (first_span >= HELD_SPAN - 8'd1) & (first_span <= HELD_SPAN);
      end

      if (latency_write_q) begin
        restart_done <= 1'b1;
      end

      if (record_write) begin
        record_replace_b <= ~record_replace_b;
      end
    end
  end

  // The suspect bits clear one cycle into a group reset instead of at once,
  // because a read issued in the cycle before the reset looks up its row's
  // bit in the first cycle of the reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      suspect <= '0;
    end else if (!group_running) begin
      suspect <= '0;
    end else begin
      if (opens_row) begin
        suspect[word_interval[3:0]] <= 1'b0;
      end

      if (closes_row) begin
        suspect[closing_interval[3:0]] <= (word_status == 2'b11);
      end
    end
  end

  // time of the first write of the last two intervals, and the restart figure
  assign record_write = book_write & ~in_record_a & ~in_record_b;
  assign record_write_a = record_write & ~record_replace_b;
  assign record_write_b = record_write & record_replace_b;
  assign latency_write = confirms & ~restart_done;

  tsd_clock_gate u_record_a_gate (
    .clk         (clk),
    .enable      (record_write_a),
    .test_enable (scan_en),
    .gated_clk   (record_a_clk)
  );

  tsd_clock_gate u_record_b_gate (
    .clk         (clk),
    .enable      (record_write_b),
    .test_enable (scan_en),
    .gated_clk   (record_b_clk)
  );

  always_ff @(posedge record_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_a <= 1'b0;
      record_interval_a <= '0;
      record_time_a <= '0;
    end else begin
      record_valid_a <= 1'b1;
      record_interval_a <= word_interval;
      record_time_a <= restart_time;
    end
  end

  always_ff @(posedge record_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_b <= 1'b0;
      record_interval_b <= '0;
      record_time_b <= '0;
    end else begin
      record_valid_b <= 1'b1;
      record_interval_b <= word_interval;
      record_time_b <= restart_time;
    end
  end

  // The restart figure is written a cycle after its confirmation, from
  // registered copies, because the take decision arrives late from the
  // aligner's read select and the FIFO word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_write_q <= 1'b0;
      confirm_time_q <= '0;
    end else begin
      latency_write_q <= latency_write;
      confirm_time_q <= confirm_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_latency <= '0;
    end else if (latency_write_q) begin
      restart_latency <= confirm_time_q;
    end
  end

  // status for the aligner, for the read interval and the one after it
  assign next_row = local_interval[3:0] + 4'd1;
  assign distance_now = newest_closed - local_interval;
  assign join_distance_now = local_interval - first_confirmed;
  assign join_floor_now = 8'd0 - JOIN_BEHIND;
  assign join_floor_next = 8'd1 - JOIN_BEHIND;
  assign stale_limit = 8'd255 - JOIN_BEHIND;

  // window tests for ri and ri+1 from one distance each
  assign held_now = (distance_now <= 8'd15);
  assign held_next = (distance_now != 8'd0) & (distance_now <= 8'd16);
  assign after_first_now = ~join_distance_now[7];
  assign after_first_next = (~join_distance_now[7] & (join_distance_now != 8'h7f)) | (join_distance_now == 8'hff);
  // A joiner at most JOIN_LEAD ahead of ri leads the member that ri waits for,
  // one interval behind ri, by under FAR_AHEAD, so it never sets its far bit
  // while that member closes ri.
  assign caught_up_now = (distance_now <= JOIN_LEAD) | (distance_now >= join_floor_now);
  assign caught_up_next = (distance_now <= JOIN_LEAD + 8'd1) | (distance_now >= join_floor_next);
  // one past the window, the oldest row held when ri is the first confirmed interval
  assign at_edge_now = (distance_now == JOIN_LEAD + 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_now <= 1'b0;
      ready_next <= 1'b0;
      bad_now <= 1'b0;
      bad_next <= 1'b0;
      join_now <= 1'b0;
      join_next <= 1'b0;
      join_edge <= 1'b0;
      far <= 1'b0;
      ahead_now <= 1'b0;
      ahead_next <= 1'b0;
      trailing <= 1'b0;
    end else begin
      ready_now <= has_closed & held_now & closed[local_interval[3:0]] & ~bad[local_interval[3:0]];
      ready_next <= has_closed & held_next & closed[next_row] & ~bad[next_row];
      bad_now <= has_closed & held_now & closed[local_interval[3:0]] & bad[local_interval[3:0]];
      bad_next <= has_closed & held_next & closed[next_row] & bad[next_row];
      join_now <= confirmed & has_closed & after_first_now & caught_up_now;
      join_next <= confirmed & has_closed & after_first_next & caught_up_next;
      join_edge <= confirmed & has_closed & after_first_now & at_edge_now;
      far <= has_closed & ~distance_now[7] & (distance_now >= FAR_AHEAD);
      ahead_now <= has_closed & ~distance_now[7] & (distance_now >= JOIN_AHEAD);
      ahead_next <= has_closed & ~distance_now[7] & (distance_now > JOIN_AHEAD);
      trailing <= has_closed & distance_now[7] & (distance_now != 8'hff);
    end
  end

  // Intervals closed since the read position last moved. A track that the
  // read position waits for while another has closed STALL_CLOSES intervals
  // has stopped, because a live one closes its next interval within six.
  // A track waiting for the read position to reach its first confirmed
  // interval counts as stalled sooner once that interval is near the end of
  // its bank, so an output backlog before the last move costs it no word.
  // WAIT_CLOSES keeps a stream that moves once an interval from setting it.
  assign waiting_full = confirmed & first_ending & join_distance_now[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= '0;
      stalled <= 1'b0;
      stale_seen <= 1'b0;
      behind <= 1'b0;
    end else begin
      if (local_moved || !local_reading) begin
        stall_count <= '0;
      end else if (closes_row && stall_count != STALL_CLOSES) begin
        stall_count <= stall_count + 4'd1;
      end
      stalled <= local_reading & ~local_moved & ((stall_count == STALL_CLOSES) | (waiting_full & (stall_count >= WAIT_CLOSES)));
      stale_seen <= left_behind & (stale_seen | local_moved);
      // left behind and live, it has closed since the last move
      behind <= left_behind & ~local_moved & (stall_count != 4'd0);
    end
  end

  // The start leaves a register for the long or across the slot, sampled two
  // cycles before the aligner loads it. A start row that the writer overtakes
  // after sampling is the same case as one overtaken while it is read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_interval <= '0;
    end else if (first_select_valid && first_select_track == TRACK) begin
      first_interval <= first_confirmed;
    end else begin
      first_interval <= '0;
    end
  end

endmodule
