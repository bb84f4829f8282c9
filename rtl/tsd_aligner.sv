module tsd_aligner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] ready_now,
  input  logic [15:0] ready_next,
  input  logic [15:0] bad_now,
  input  logic [15:0] bad_next,
  input  logic [15:0] join_now,
  input  logic [15:0] join_next,
  input  logic [15:0] join_edge,
  input  logic [15:0] far,
  input  logic [15:0] ahead_now,
  input  logic [15:0] ahead_next,
  input  logic [15:0] stalled,
  input  logic [15:0] behind,
  input  logic [15:0] trailing,
  input  logic [15:0] confirmed,
  input  logic [3:0]  group_running,

  output logic        first_select_valid,
  output logic [3:0]  first_select_track,
  input  logic [7:0]  first_interval,

  output logic [7:0]  read_interval,
  output logic [15:0] active,
  output logic [15:0] drop_select,
  output logic        reading,
  output logic        read_moved,
  output logic [15:0] read_select,
  output logic [7:0]  read_address,

  input  logic [47:0] north_data,
  input  logic [47:0] south_data,

  output logic        buffer_write,
  output logic [47:0] buffer_data,
  input  logic        credit_return,

  output logic        skew_event,
  output logic        overflow_event,
  output logic        lost_event
);

  localparam logic [4:0] CREDITS = 5'd16;

  // status registers at the middle of the strip
  logic [15:0] ready_now_q;
  logic [15:0] ready_next_q;
  logic [15:0] bad_now_q;
  logic [15:0] bad_next_q;
  logic [15:0] join_now_q;
  logic [15:0] join_next_q;
  logic [15:0] far_q;
  logic [15:0] ahead_now_q;
  logic [15:0] ahead_next_q;
  logic [15:0] stalled_q;
  logic [15:0] behind_q;
  logic [15:0] confirmed_q;
  logic [7:0]  first_interval_q;

  // read position and release order
  logic [7:0]  ri;
  logic [3:0]  rc;
  logic [15:0] done;
  logic        join_window;
  logic        moved_1;
  logic        moved_2;
  logic        stepped_1;
  logic        stepped_2;
  logic        status_exact;
  logic        status_valid;
  logic        ri_step;
  logic        ri_load;
  logic [4:0]  credits;
  logic [1:0]  load_step;
  logic [7:0]  events_pending;
  logic [7:0]  event_interval;
  logic [7:0]  newest_event_interval;
  logic [7:0]  head_event_interval;
  logic [15:0] kept;
  logic [15:0] dropped;
  logic [15:0] loadable;
  logic [15:0] running;

  // survey of the first confirmed intervals during a load
  logic        survey;
  logic        sample_valid_1;
  logic        sample_valid_2;
  logic [3:0]  sample_track_1;
  logic [3:0]  sample_track_2;
  logic        oldest_valid;
  logic [3:0]  oldest_track;
  logic [7:0]  oldest_interval;
  logic [15:0] loadable_q;
  logic        survey_again;

  // issue and return pipeline
  logic        tag_valid_1;
  logic        tag_event_1;
  logic [3:0]  tag_track_1;
  logic [7:0]  tag_interval_1;
  logic [3:0]  tag_codeword_1;
  logic        tag_valid_2;
  logic        tag_event_2;
  logic [3:0]  tag_track_2;
  logic [7:0]  tag_interval_2;
  logic [3:0]  tag_codeword_2;
  logic        tag_valid_3;
  logic        tag_event_3;
  logic [3:0]  tag_track_3;
  logic [7:0]  tag_interval_3;
  logic [3:0]  tag_codeword_3;
  logic        tag_valid_4;
  logic        tag_event_4;
  logic [3:0]  tag_track_4;
  logic [7:0]  tag_interval_4;
  logic [3:0]  tag_codeword_4;
  logic        tag_valid_5;
  logic        tag_event_5;
  logic [3:0]  tag_track_5;
  logic [7:0]  tag_interval_5;
  logic [3:0]  tag_codeword_5;
  logic        event_skipped;
  logic        event_skipped_1;
  logic        event_skipped_2;
  logic        event_skipped_3;
  logic        event_issued;
  logic [7:0]  event_issued_interval;
  logic [47:0] event_word;
  logic [15:0] event_number;
  logic [47:0] returned;

  // decision
  logic        moved_now;
  logic        stepped_now;
  logic        exact_next;
  logic        step_next;
  logic [15:0] ready_sel;
  logic [15:0] bad_sel;
  logic [15:0] join_sel;
  logic        hold_now;
  logic        hold_next;
  logic        edge_clear;
  logic        trail_now;
  logic        trail_next;
  logic [15:0] live;
  logic [15:0] active_live;
  logic [15:0] joiners;
  logic [15:0] members;
  logic [15:0] candidates;
  logic [15:0] cursor;
  logic [15:0] prefix;
  logic [15:0] below;
  logic        last_candidate;
  logic [3:0]  cursor_track;
  logic        cursor_ready;
  logic        any_far;
  logic        any_stalled;
  logic        credit_free;
  logic        idle_load;
  logic        event_go;
  logic        read_go;
  logic        skew_drop;
  logic        far_drop;
  logic        outvoted_drop;
  logic [15:0] drop_mask;
  logic [4:0]  active_count;
  logic [4:0]  ahead_count;
  logic [4:0]  behind_count;
  logic        ahead_major;
  logic        outvoted;
  logic        discard;
  logic        codeword_end;
  logic        interval_end;
  logic [7:0]  sample_lead;
  logic        sample_take;
  logic        survey_end;
  logic        load_start;
  logic        load_now;
  logic        returned_match;
  logic        lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_now_q <= '0;
      ready_next_q <= '0;
      bad_now_q <= '0;
      bad_next_q <= '0;
      join_now_q <= '0;
      join_next_q <= '0;
      far_q <= '0;
      ahead_now_q <= '0;
      ahead_next_q <= '0;
      stalled_q <= '0;
      behind_q <= '0;
      confirmed_q <= '0;
      first_interval_q <= '0;
    end else begin
      ready_now_q <= ready_now;
      ready_next_q <= ready_next;
      bad_now_q <= bad_now;
      bad_next_q <= bad_next;
      join_now_q <= (join_now & (ready_now | bad_now | {16{~hold_now}}) & ~(ahead_now & {16{trail_now}}))
                  | (join_edge & {16{edge_clear}});
      join_next_q <= join_next & (ready_next | bad_next | {16{~hold_next}}) & ~(ahead_next & {16{trail_next}});
      far_q <= far;
      ahead_now_q <= ahead_now;
      ahead_next_q <= ahead_next;
      stalled_q <= stalled;
      behind_q <= behind;
      confirmed_q <= confirmed;
      first_interval_q <= first_interval;
    end
  end

  // the status seen now was formed from the read interval three cycles ago, so
  // it is exact after three quiet cycles and one interval early after one step.
  // The select is registered from the moves of this cycle, so the status
  // multiplexers hang off a flop instead of the decision.
  assign ready_sel = status_exact ? ready_now_q : ready_next_q;
  assign bad_sel = status_exact ? bad_now_q : bad_next_q;
  assign join_sel = status_exact ? join_now_q : join_next_q;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      running[4*group +: 4] = {4{group_running[group]}};
    end
  end

  assign live = confirmed_q & running;

  assign active_live = active & live;

  // Joins stay open at codeword 0 until the interval's first read. A track
  // that has not yet closed the read interval waits while an active track runs
  // JOIN_AHEAD or more intervals ahead of the read position, so that its lag
  // and that lead stay under the far distance. The hold is folded into the
  // join bits at the middle registers, off the decision path, and may see the
  // active set of the cycle before.
  assign hold_now = |(ahead_now_q & active_live) & ahead_major;
  assign hold_next = |(ahead_next_q & active_live) & ahead_major;

  // The active tracks with their ahead bit set are out of range of the others
  // when they are fewer, so they hold no joiner and their far bits drop
  // themselves. The active tracks are outvoted when more tracks left out
  // close behind ri than are active. Both counts are registered, since they
  // change only over intervals.
  function automatic logic [4:0] count_of(logic [15:0] bits);
    count_of = '0;
    for (int track = 0; track < 16; track++) begin
      count_of = count_of + {4'd0, bits[track]};
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_count <= '0;
      ahead_count <= '0;
      behind_count <= '0;
    end else begin
      active_count <= count_of(active_live);
      ahead_count <= count_of(ahead_now_q & active_live);
      behind_count <= count_of(behind_q & live & ~active_live & ~dropped);
    end
  end

  assign ahead_major = ({ahead_count, 1'b0} >= {1'b0, active_count});
  assign outvoted = (behind_count > active_count);

  // A joiner 13 ahead of ri joins only while every member and every other
  // joiner has closed ri + 1, so that it leads none of them by 13 or more and
  // cannot set its far bit first. The test takes the writers' bits of the
  // same cycle as the join bits, so it is exact whenever join_now_q is used.
  assign edge_clear = ~|((active_live | (join_now & live)) & ~ready_next & ~bad_next);

  // A joiner with its ahead bit set waits while a member or another joiner
  // lags ri by two or more, since it could lead that one by 14. For ri + 1
  // those are the ones that have not closed ri.
  assign trail_now = |((active_live | (join_now & live)) & trailing);
  assign trail_next = |((active_live | (join_next & live)) & ~ready_now & ~bad_now);

  assign joiners = (join_window && status_valid && load_step == 2'd0) ? (join_sel & live & ~active_live & ~dropped) : 16'd0;
  assign members = active_live | joiners;
  assign candidates = members & ~bad_sel & ~done;
  // lowest candidate by a prefix or in four levels, not a ripple
  always_comb begin
    prefix = candidates;
    for (int span = 1; span < 16; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
  end

  assign below = {prefix[14:0], 1'b0};
  assign cursor = candidates & ~below;
  assign last_candidate = ((candidates & below) == 16'd0);
  assign cursor_ready = |(cursor & ready_sel);
  assign any_far = status_exact & |(far_q & active_live);
  assign any_stalled = status_exact & |(stalled_q & live);
  assign credit_free = (credits != 5'd0);

  // the cursor is one-hot, so each bit of its number is an or
  assign cursor_track[0] = |(cursor & 16'haaaa);
  assign cursor_track[1] = |(cursor & 16'hcccc);
  assign cursor_track[2] = |(cursor & 16'hf0f0);
  assign cursor_track[3] = |(cursor & 16'hff00);

  // No active track: the load reads every writer's first confirmed interval
  // in turn and keeps the oldest, the lowest track on a tie. A sample returns
  // two cycles after its select, so the running minimum takes one compare a
  // cycle and stays off the decision paths.
  assign loadable = live & ~dropped;
  assign sample_lead = first_interval_q - oldest_interval;
  assign sample_take = sample_valid_2 & loadable[sample_track_2] & (~oldest_valid | sample_lead[7]);
  assign survey_end = sample_valid_2 & (sample_track_2 == 4'd15);

  // A track confirmed after its turn, up to the fetch of the oldest, starts
  // the survey again from track 0, and the samples still in flight are
  // dropped so that the new survey ends on its own sample of track 15.
  assign survey_again = (load_step == 2'd1 || load_step == 2'd2) & |(loadable & ~loadable_q);

  assign idle_load = (active_live == 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= ~idle_load;
    end
  end
  // a track joining while none is active holds off the load, which would move
  // the read position under it; the idle test stays off the decision path
  assign load_start = idle_load & (loadable != 16'd0) & (load_step == 2'd0) & (events_pending == 8'd0) & ~overflow_event
                    & (joiners == 16'd0);
  assign load_now = (load_step == 2'd3);

  // release decisions
  assign event_go = (events_pending != 8'd0) & credit_free;
  assign read_go = status_valid & ~idle_load & (load_step == 2'd0) & (candidates != 16'd0) & cursor_ready
                 & credit_free & ~event_go & ~overflow_event & ((cursor & read_select) == 16'd0);
  assign skew_drop = ((any_far & ahead_major) | any_stalled) & ~idle_load & (load_step == 2'd0) & (candidates != 16'd0) & ~cursor_ready;
  assign discard = any_far & ahead_major & ~idle_load & (load_step == 2'd0) & (candidates != 16'd0) & cursor_ready & ~credit_free;
  assign far_drop = any_far & ~ahead_major & ~idle_load & (load_step == 2'd0);
  assign outvoted_drop = outvoted & ~idle_load & (load_step == 2'd0);
  assign drop_mask = (skew_drop ? cursor : 16'd0) | (far_drop ? (far_q & active_live) : 16'd0) | (outvoted_drop ? members : 16'd0);
  assign codeword_end = status_valid & ~idle_load & (load_step == 2'd0) & ~discard
                      & ((read_go & last_candidate) | (candidates == 16'd0));
  assign interval_end = codeword_end & (rc == 4'd15);
  assign ri_step = discard | interval_end;
  assign ri_load = load_now & live[first_select_track];

  assign moved_now = ri_step | ri_load;
  assign stepped_now = ri_step & ~ri_load;
  assign exact_next = ~moved_now & ~moved_1 & ~moved_2;
  assign step_next = (stepped_now & ~moved_1 & ~moved_2) | (~moved_now & stepped_1 & ~moved_2) | (~moved_now & ~moved_1 & stepped_2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ri <= '0;
      rc <= '0;
      done <= '0;
      active <= '0;
      join_window <= 1'b0;
      moved_1 <= 1'b1;
      moved_2 <= 1'b1;
      read_moved <= 1'b0;
      stepped_1 <= 1'b0;
      stepped_2 <= 1'b0;
      status_exact <= 1'b0;
      status_valid <= 1'b0;
      credits <= CREDITS;
      load_step <= '0;
      survey <= 1'b0;
      sample_valid_1 <= 1'b0;
      sample_valid_2 <= 1'b0;
      sample_track_1 <= '0;
      sample_track_2 <= '0;
      oldest_valid <= 1'b0;
      oldest_track <= '0;
      oldest_interval <= '0;
      loadable_q <= '0;
      first_select_valid <= 1'b0;
      first_select_track <= '0;
      events_pending <= '0;
      event_interval <= '0;
      newest_event_interval <= '0;
      kept <= '0;
      dropped <= '0;
      drop_select <= '0;
      skew_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      moved_1 <= moved_now;
      moved_2 <= moved_1;
      read_moved <= moved_now;
      stepped_1 <= stepped_now;
      stepped_2 <= stepped_1;
      status_exact <= exact_next;
      status_valid <= exact_next | step_next;
      credits <= credits - {4'd0, read_go | event_go} + {4'd0, credit_return} + {4'd0, lost};
      skew_event <= skew_drop | far_drop | outvoted_drop;
      overflow_event <= discard;

      // release order
      active <= members & ~drop_mask;
      // A dropped track's writer clears its confirmation, which arrives here
      // four cycles later. Until then its join bit is stale, so the track is
      // kept out of the join rule and the load.
      drop_select <= drop_mask;
      dropped <= (dropped | drop_mask) & live;

      sample_valid_1 <= survey & first_select_valid & ~survey_again;
      sample_valid_2 <= sample_valid_1 & ~survey_again;
      sample_track_1 <= first_select_track;
      sample_track_2 <= sample_track_1;
      loadable_q <= loadable;

      if (load_start || survey_again) begin
        oldest_valid <= 1'b0;
      end else if (sample_take) begin
        oldest_valid <= 1'b1;
        oldest_track <= sample_track_2;
        oldest_interval <= first_interval_q;
      end

      // the survey holds load_step at 1, then the oldest is fetched again
      // for the load itself, which aborts if no sampled track was loadable
      if (load_start || survey_again) begin
        load_step <= 2'd1;
        survey <= 1'b1;
        first_select_valid <= 1'b1;
        first_select_track <= 4'd0;
      end else if (survey) begin
        first_select_valid <= first_select_valid & (first_select_track != 4'd15);
        first_select_track <= first_select_track + 4'd1;
        if (survey_end) begin
          survey <= 1'b0;
          first_select_valid <= sample_take | oldest_valid;
          first_select_track <= sample_take ? sample_track_2 : oldest_track;
          if (!sample_take && !oldest_valid) begin
            load_step <= 2'd0;
          end
        end
      end else if (load_step == 2'd1 || load_step == 2'd2) begin
        load_step <= load_step + 2'd1;
        first_select_valid <= 1'b0;
      end else if (load_now) begin
        load_step <= 2'd0;
        if (live[first_select_track]) begin
          ri <= first_interval_q;
          rc <= 4'd0;
          done <= '0;
          join_window <= 1'b1;
          active[first_select_track] <= 1'b1;
        end
      end

      if (read_go || codeword_end) begin
        join_window <= 1'b0;
      end

      if (discard) begin
        ri <= ri + 8'd1;
        rc <= 4'd0;
        done <= '0;
        join_window <= 1'b1;
      end else if (codeword_end) begin
        rc <= rc + 4'd1;
        done <= '0;
        if (interval_end) begin
          ri <= ri + 8'd1;
          join_window <= 1'b1;
        end
      end else if (read_go) begin
        done <= done | cursor;
      end

      // One event word per discard, in order, counted from the registered
      // discard. The waiting events are named from the oldest in steps of one,
      // and the last one from the newest discard, because a bad interval of
      // every active track steps the read position without a discard.
      if (overflow_event) begin
        newest_event_interval <= ri;
      end
      if (overflow_event && event_go) begin
        // an event that leaves in the cycle of a discard still steps the
        // interval, or its word would leave twice and the count would gain one
        event_interval <= event_interval + 8'd1;
      end else if (overflow_event) begin
        // a full queue drops its oldest event and keeps the newest
        if (events_pending != 8'hff) begin
          events_pending <= events_pending + 8'd1;
        end else begin
          event_interval <= event_interval + 8'd1;
        end
        if (events_pending == 8'd0) begin
          event_interval <= ri;
        end
      end else if (event_go) begin
        events_pending <= events_pending - 8'd1;
        event_interval <= event_interval + 8'd1;
      end

      // A load that does not continue from the last release queues an event
      // word ahead of its first codeword, unless every track read since the
      // last fresh start has seen its group leave. No discard event waits or
      // is in flight at a load, since load_start waits for both.
      kept <= (kept | active) & running;
      if (ri_load && kept != 16'd0 && (first_interval_q != ri || rc != 4'd0 || ~join_window)) begin
        events_pending <= 8'd1;
        event_interval <= first_interval_q;
        newest_event_interval <= first_interval_q;
      end
    end
  end

  assign read_interval = ri;

  // event queue head and drop
  assign head_event_interval = (events_pending == 8'd1) ? newest_event_interval : event_interval;
  assign event_skipped = overflow_event & ~event_go & (events_pending == 8'hff);

  // issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
      read_address <= '0;
      tag_valid_1 <= 1'b0;
      tag_event_1 <= 1'b0;
      tag_track_1 <= '0;
      tag_interval_1 <= '0;
      tag_codeword_1 <= '0;
    end else begin
      read_select <= read_go ? cursor : 16'd0;
      read_address <= {ri[3:0], rc};
      tag_valid_1 <= read_go | event_go;
      tag_event_1 <= event_go;
      tag_track_1 <= cursor_track;
      tag_interval_1 <= event_go ? head_event_interval : ri;
      tag_codeword_1 <= rc;
    end
  end

  // tags follow the bank clock, the capture, the quarter stage and the middle register
  assign event_issued = tag_valid_3 & tag_event_3;
  assign event_issued_interval = tag_interval_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_2 <= 1'b0;
      tag_event_2 <= 1'b0;
      tag_track_2 <= '0;
      tag_interval_2 <= '0;
      tag_codeword_2 <= '0;
      tag_valid_3 <= 1'b0;
      tag_event_3 <= 1'b0;
      tag_track_3 <= '0;
      tag_interval_3 <= '0;
      tag_codeword_3 <= '0;
      tag_valid_4 <= 1'b0;
      tag_event_4 <= 1'b0;
      tag_track_4 <= '0;
      tag_interval_4 <= '0;
      tag_codeword_4 <= '0;
      tag_valid_5 <= 1'b0;
      tag_event_5 <= 1'b0;
      tag_track_5 <= '0;
      tag_interval_5 <= '0;
      tag_codeword_5 <= '0;
      event_skipped_1 <= 1'b0;
      event_skipped_2 <= 1'b0;
      event_skipped_3 <= 1'b0;
      event_word <= '0;
      event_number <= 16'd1;
      returned <= '0;
    end else begin
      tag_valid_2 <= tag_valid_1;
      tag_event_2 <= tag_event_1;
      tag_track_2 <= tag_track_1;
      tag_interval_2 <= tag_interval_1;
      tag_codeword_2 <= tag_codeword_1;
      tag_valid_3 <= tag_valid_2;
      tag_event_3 <= tag_event_2;
      tag_track_3 <= tag_track_2;
      tag_interval_3 <= tag_interval_2;
      tag_codeword_3 <= tag_codeword_2;
      tag_valid_4 <= tag_valid_3;
      tag_event_4 <= tag_event_3;
      tag_track_4 <= tag_track_3;
      tag_interval_4 <= tag_interval_3;
      tag_codeword_4 <= tag_codeword_3;
      tag_valid_5 <= tag_valid_4;
      tag_event_5 <= tag_event_4;
      tag_track_5 <= tag_track_4;
      tag_interval_5 <= tag_interval_4;
      tag_codeword_5 <= tag_codeword_4;
      // Events are numbered in queue order. A dropped event reaches the
      // counter in step with the tags of the words issued around it, so its
      // number is left out.
      event_skipped_1 <= event_skipped;
      event_skipped_2 <= event_skipped_1;
      event_skipped_3 <= event_skipped_2;
      event_word <= event_issued ? {1'b1, 1'b1, 4'd1, 2'b00, event_issued_interval, 16'd0, event_number} : 48'd0;
      if (event_issued || event_skipped_3) begin
        event_number <= event_number + 16'd1;
      end
      returned <= north_data | south_data | event_word;
    end
  end

  // interval check, then the buffer entry
  assign returned_match = (returned[47:40] == tag_interval_5) & (returned[39:36] == tag_codeword_5);
  assign buffer_write = tag_valid_5 & (tag_event_5 | returned_match);
  assign lost = tag_valid_5 & ~tag_event_5 & ~returned_match;
  assign buffer_data = tag_event_5 ? returned : {1'b0, tag_track_5, returned[39:36], returned[42:40], returned[35:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_event <= 1'b0;
    end else begin
      lost_event <= lost;
    end
  end

endmodule
