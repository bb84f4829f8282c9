=============
Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan added cases
S1 to S5, two readings of the changed join rule added cases 12 to 14, and a
reading of the rules changed after the freeze (the hold buffer and the
stall rule), with only the requirements and the specification in hand,
added cases 16 to 19. Its findings on the hold buffer, which was not taken
(Change control), are in the run record of the restart sweep after the
freeze. A probe of the silent run added case 20. Each finding below has the
failing case, its severity, the fix that the specification now carries, and
the test or run that covers it.
Bench runs are named by their plusargs (for example ``test=workload``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The output read loop is longer than the credits. Issue, bank access,
       capture, one north-south stage, buffer and transfer take at least 5
       core cycles, so 4 credits give at most 800 words per 1,000 cycles, and
       a registered out_ready alone caps the stream at 500.
     - serious
     - Sixteen buffer entries and credits against a loop of seven cycles.
       out_valid and out_data come from registers, and out_ready drives the
       pop and credit return through a few gates.
     - ``test=workload`` figure drain_words_per_kcycle (must read 1,000),
       the bench assertion that out_valid never falls while out_ready is
       high and words wait, and ``test=backpressure``.
   * - 2
     - Confirmation never reaches the aligner, so after a restart the top
       cannot tell a tentative interval's words from confirmed ones. Holding
       words until confirmation puts the first write at 1,164 bit times
       against a budget of 1,122.
     - serious
     - The FIFO word carries the close status of the previous interval. The
       bank writer keeps the first confirmed interval per track, and the
       release and join rules read it.
     - ``test=workload`` restarts at random phases, and ``test=restart``
       with false marks planted ahead of the true one.
   * - 3
     - A mismatch-cost score takes a cleared window after reset or flush as
       a mark, so confirmation fails and the first good write lands near bit
       1,163 in about 11% of release phases.
     - serious
     - Acquisition uses an agreement score against a positive threshold and
       starts only after 24 valid bits since reset or flush. Restart latency
       is timed to the first write of a word from a later-confirmed
       interval.
     - ``test=restart`` (release phases swept from 0 to 105 bits after a
       mark, 30-bit dropouts during acquisition) with the restart figure.
   * - 4
     - One false hit in random data makes the track tentative on the wrong
       mark, and the first good write lands at 106% to 156% of the budget.
     - serious
     - Acquisition keeps searching while a candidate is open, with two
       candidate slots, and confirms whichever repeats with index plus one.
     - ``test=restart`` at 180 MHz and ``test=slow`` at 45 MHz, both with
       false marks planted in codeword data ahead of the true mark.
   * - 5
     - The trellis sees evidence only at the mark, so a bit deleted in
       codeword 5 leaves words 5 to 15 cut one bit off, about half with good
       parity.
     - serious
     - Branch metrics add each offset's soft parity cost at its slot end,
       states exchange once per slot, and the framer cuts D slots late along
       the traced-back path, flagging the first word cut at a new offset.
     - ``test=slips`` (deleted and inserted bits mid-interval) and the
       lane-against-model comparisons of the RTL.
   * - 6
     - Confidence codes 2 and 3 never occur when neighbours exchange every
       bit, because the margin is then at most P.
     - moderate
     - Exchange once per slot, margin taken before the exchange, thresholds
       at P, P/2 and P/4, checked on the model.
     - The model's code distribution. The bench checks confidence 3 on
       clean words and confidence 0 on suspect intervals, but has no
       coverage point on codes 1 and 2.
   * - 7
     - Scan shift resets come from a scan flop: a 0011 flush clears every
       partition chain, and the core-side lock synchronizer holds every
       group in reset after rst_n.
     - serious
     - The top forces the sequencer's requests inactive in shift. The
       partition has rst_n (also for lock_sync) and grp_rst_n. The bypass
       multiplexer sits at each reset leaf, and every clock gate's test
       enable is scan_en.
     - The scan shift simulation with a 0011 flush and rst_n high, and the
       four-state simulation after rst_n with lock high.
   * - 8
     - Long backpressure drops every track one by one, and after release no
       slot past plus 16 holds the expected interval.
     - serious
     - A track is dropped only when the spread of active frontiers reaches
       15 intervals. Backpressure advances the read position one whole
       interval for every active track, discarding and counting it.
     - ``test=backpressure``: 2 intervals of skew, out_ready low for 20
       intervals, then order, counts and all 16 tracks released.
   * - 9
     - No room for north-south routing beside the banks in a 640-um strip.
     - serious
     - A slot of about 1,120 um, banks flush to the east core edge, a
       corridor of about 100 um, a ready bit per bank writer and a corridor
       track budget.
     - The top's global route at the middle bank rows and the floorplan
       check's keep-out items.
   * - 10
     - Partition clock and reset pins on the west side add about 760 um to
       u_group0's core clock and cross all four lanes.
     - moderate
     - Only the group pins are on the west side.
     - The floorplan check's pin sides and core_clk latency at u_group0's
       FIFO read flops in the top's clock report.
   * - S1
     - No rule sets the read position when no track is active. After a tape
       stop and a restart at an unrelated index the output hangs, or waits
       about 96 intervals for the modulo compare to wrap.
     - serious
     - With no active track, the read position is loaded with the oldest
       first confirmed interval among the confirmed tracks, codeword 0, and
       that track is activated.
     - ``test=allstop`` and the aligner model's case.
   * - S2
     - Parity cannot place a slip inside an interval. With all-zero data a
       bit lost between codewords 7 and 8 leaves later words cut at the old
       offset with clean parity and no flag.
     - serious
     - An interval is released only after its closing mark. If the offsets
       at its two marks differ, every word of it leaves with the slip flag
       and confidence 0 (close status 11).
     - ``test=slips`` (all-zero data with a bit lost between codewords 7
       and 8) and the model's case.
   * - S3
     - Two open candidates sharing one trellis and framer: a false mark at
       bit 450 holds the framer until about bit 1,035, and the true
       candidate's first whole word leaves after bit 1,150.
     - serious
     - Each candidate slot has its own trellis, decision and framer state.
       A word of one slot written to the row of the other's interval marks
       that interval bad (close status 01).
     - ``test=restart`` and the second round of ``test=slips``, with a false
       mark ahead of the true one, and the model's restart sweep.
   * - S4
     - A confirmed track that drifts beyond the trellis range is never
       recentred or reacquired.
     - serious
     - After every surviving mark check the traced-back offset becomes the
       nominal boundary. After a set number of missed marks the slot is
       withdrawn and acquisition restarts.
     - ``test=slips`` (one track slips one bit in each of four dropouts),
       the model's drift case (12 of 12 words framed) and the
       lane-against-model comparisons.
   * - S5
     - With three interval bits in the output word, eight discarded intervals
       are invisible to the formatter.
     - moderate
     - Each discard queues an event word with the full 8-bit interval index
       ahead of the next codeword.
     - ``test=backpressure``.
   * - 11
     - Two false candidates ahead of a true mark, a planted false mark and
       then a false hit in random data, fill both slots, and a hit with both
       slots busy is ignored. The true mark opens one interval late and a
       group restart takes 922 core cycles, 111% of two resync intervals. A
       near true mark (418 against a threshold of 430) cannot open while a
       false candidate holds one slot.
     - serious
     - A near hit opens any free slot. With both slots busy, a hit takes the
       slot of the lower-scoring candidate if it scores as high or higher,
       but never that of a candidate whose next mark it may be. No
       candidate is displaced while a mark check is under way. A near hit
       whose index lies on the bank row of an open candidate's interval may
       only take that candidate's slot. A candidate not in doubt refuses, at
       its cut, a word of the other candidate that would close its first
       interval bad, and that candidate leaves (Acquisition).
     - ``test=restart`` over seeds 1 to 100, ``test=slow``,
       ``test=workload``, ``test=allstop``, and ``test=row_copies`` (a full
       copy of the field on the true interval's row in each of the first
       two intervals after a restart) outside the default list, which
       failed on release 1.1's RTL at 17 of seeds 1 to 20 (up to 116.6%)
       and passes. Restart seeds 38 and 54 and workload seed 24, which
       missed by such a hit, pass. Two earlier fixes were not taken (Change
       control).
   * - 12
     - Under a join test of ``ri - 1``, a track that lags the first-read
       track by more than about one interval never joins while the stream
       keeps up (``test=backpressure`` at seed 1: tracks 13 and 14, 1.09
       and 1.5 intervals behind, still out after 25 intervals). Widened to
       ``ri - 6`` alone, a silent track dropped for skew rejoins and drops
       five more times, and a track lagging 14 to 19 intervals rejoins and
       drops every interval. A track that stays silent with lock high keeps
       its rows, so 256 intervals later its old words pass the interval
       check and leave as current ones.
     - serious
     - A track joins when its newest closed interval lies from ``ri - 6``
       to ``ri + 12``, and joins wait while an active track is 7 or more
       intervals ahead of ``ri``. While some track is active, a track left
       out that falls 7 or more intervals behind ``ri`` loses its
       confirmation and rows as on a withdrawal, and so does a track
       dropped from the release order.
     - ``test=skew``: track 9 starts three intervals behind track 8 and
       every track must be released within nine intervals with no count
       raised, then track 6 goes silent, must be dropped for skew and must
       rejoin within six intervals once it resumes. It fails under the join test of ``ri - 1``
       and passes at seeds 1 to 12, as does ``test=backpressure``, which
       starts at interval index 236 and crosses the wrap. The skew run with
       ``+silent_intervals=270`` keeps track 6 silent past the wrap and
       passes (outside CI).
   * - 13
     - A group that confirms during an output stall of more than about 128
       intervals is taken as before its first confirmed interval once the
       stall ends, and waits up to 128 more intervals. The load at the
       newest closed interval minus 14 races the first word of the next
       interval but one for that row. The no-active load can pick a track
       dropped for skew and release its rows again.
     - moderate
     - The first confirmed interval follows the newest closed interval
       minus 13, and the load starts there. A track dropped from the
       release order loses its confirmation.
     - ``test=backpressure`` (20 intervals of out_ready low) and
       ``test=allstop``. The backpressure run with
       ``+stall_intervals=140`` holds the output for 140 intervals while
       track 15 confirms (outside CI) and passes. The 17 words that the
       output register and buffer held since out_ready fell leave first,
       read about 170 intervals earlier, so the bench keeps 256 intervals
       of history and refuses a stall that it cannot cover. One loss is
       not caught: after a group has left, the last word of one of its
       tracks still waiting in the output buffer can be dropped unseen,
       because the track's next word at codeword 0 then reads as a rejoin,
       as after words lost at the lock fall.
   * - 14
     - The only active track goes silent with lock high. No other active
       track runs ahead of it, so the skew rule never drops it, and tracks
       that confirm meanwhile lie after ``ri`` and cannot join. The output
       stops until the track's lane reacquires or its group is reset, while
       the waiting tracks' banks, 16 intervals deep, overwrite their first
       confirmed intervals.
     - serious
     - Stall rule, a change after the freeze (Change control): a track at
       the cursor that is not ready is dropped from the release order, and
       counted as a skew overflow, once any confirmed track of a running
       group has closed 9 intervals since the read position last moved. A
       live track within the absorbed skew of five intervals lets another
       close at most 7, and a waiting track's first confirmed interval
       stays in its bank for 10. Far bits of tracks not joined still do not
       count, because one track far ahead of the others would drop the
       track at the cursor every interval. The join hold now applies only
       to a track that has not closed ``ri``, because after the withdrawal
       the reloaded track runs ahead and the hold kept the waiting tracks
       out while the read position passed their first intervals.
     - ``test=silent``, a directed run written apart from the RTL: track 0
       is the only active track when it goes silent with lock high, and
       group 1 comes up beside it. Every word of group 1 from its first
       confirmed interval on must leave in order within the bank's 16
       intervals, and track 0 must be released again once it sends. With
       other tracks active, ``test=skew`` now drops its silent track by the
       stall rule, 13.2 intervals after the silence begins against 16.3
       under the far bit alone (default seed, commits 8ce38ed and 54a61d5),
       and 12.2 to 13.2 over seeds 1 to 12. The reload after the withdrawal
       sends an event word (case 17).
   * - 16
     - A reload of the read position after a withdrawal (or after a lock
       fall that removes the only active group) starts at the first
       confirmed interval of the lowest-numbered confirmed track. Track 12
       confirms at ``ri + 1`` and track 4 later at ``ri + 3``: the reload
       takes ``ri + 3`` and track 12 loses ``ri + 1`` and ``ri + 2``.
     - moderate
     - The load with no active track reads every writer's first confirmed
       interval in turn, one a cycle, and keeps the oldest (modulo 256, the
       lowest-numbered track on a tie), so the load takes 22 cycles. A
       running minimum of one 8-bit compare a cycle keeps it off the
       decision paths.
     - ``test=reload_order``, outside the default list. Track 4 goes
       silent as the only active track, group 3 locks 1.0 to 1.5
       intervals later and group 1 2.0 to 2.5 intervals after group 3, and
       track 4 leaves by the stall rule (with ``+by_lock_fall``, by its
       group's lock fall). Tracks 4 to 7 and 12 to 15 must each leave from
       their first confirmed interval with every interval after it whole.
       Both forms failed at seeds 1 to 6 before the change (tracks 12 to 15
       released two intervals late) and pass after it.
   * - 17
     - A reload moves the read position by several intervals, forward or
       back, with no event word, so the formatter cannot tell where the
       stream is not continuous (the bench's check reports a skip without
       an event word in the case 14 run).
     - moderate
     - An event word (code 1) on every reload that does not continue from
       the interval last released, unless it is a fresh start (interface
       manual, event word). Registers only, off the decision paths.
     - The model's ``test_aligner_reload_event``, ``test=silent`` and the
       bench's check that every skip of the read position follows an event
       word.
   * - 18
     - An output backlog of about two intervals before the only active
       track goes silent uses up the stall limit's margin. The waiting
       track's ninth close after the move comes at ``ri + 15``, where its
       first confirmed interval leaves its bank.
     - minor
     - A writer whose track waits for the read position to reach its first
       confirmed interval, while that interval is 12 or 13 behind its
       newest closed one, also sets its stalled bit after 3 closes without
       a move of the read position.
     - ``test=stall_backlog``, outside the default list. Group 0 runs
       alone with one live track, out_ready falls, the live track goes
       silent one interval later, group 1 locks 1.7 to 2.0 intervals after
       that, and out_ready stays low for ``+low_after`` intervals (default
       8). Tracks 4 to 7 must each leave from their first confirmed
       interval. Before the change it failed from 7 to 8.5 intervals at
       seeds 1 to 3. After it, it passes from 4 to 11. From 12 intervals a
       track joins one interval late, and from 13 intervals tracks lose
       intervals (pending).
   * - 19
     - A candidate whose next mark has already scored under seven eighths of
       the threshold at every offset keeps its slot until its check, about
       130 bits later. A true near mark in that window finds both slots busy
       and beats neither score, so it is ignored and the restart is one
       interval late.
     - minor
     - Such a candidate leaves its slot once the window of its latest
       offset has been scored (Acquisition).
     - ``test=failed_candidate``, outside the default list, drives group 0
       bit by bit. After the release two planted full marks fill both
       slots, so the near true mark that follows is ignored as the rules
       allow. Their next marks fall in random data 33 and 66 bits ahead of
       the next true mark, which is near as well. The restart must meet two
       resync intervals. The run fails on the frozen RTL at seeds 1 to 6,
       with RESTART_LATENCY at 1,133 to 1,153 core cycles (137% to 139%),
       because track 0 confirms from the interval after that near mark.
       It passes with the fix at seeds 1 to 10 (worst 89.1%).
   * - 20
     - A track dropped by the skew or stall rule at codeword 0, before the
       interval's first read, passes the join rule again for three cycles,
       because its join and live bits still show its confirmation until
       its writer has left. With another active track and no ahead bit it
       is dropped and counted in every one of those cycles (SKEW_COUNT 5
       for two tracks). If it closes the interval in that window, its
       codeword 0 is released after the drop and the rest of the interval
       never leaves.
     - moderate
     - The aligner sends each drop to the track's writer, which clears the
       confirmation as when the track leaves the release order, also for a
       track dropped in the cycle it joins. A dropped bit per track in the
       aligner, set by the drop and cleared once the registered
       confirmation or the group's running state is low, keeps the track
       out of the join rule and the load with no active track (Aligner,
       rules). A join in a cycle with no active track holds off the load,
       because a join at the old read position in the cycle the load
       starts let the load move the read position under the joined track.
       Blocking the join instead put the idle test on the aligner's
       decision path and cost 0.4 ns at the top's clock tree stage. A first version without
       the drop to the writer shut out a track dropped in the cycle it
       joins for good, since its writer never left.
     - The last step of ``test=silent``, in which the stall rule drops
       every active track while group 3 comes up and SKEW_COUNT must rise
       by one for each. ``test=silent_pair`` (SKEW_COUNT must read 2 after
       the stall rule drops tracks 0 and 1) and ``test=held_group`` (no
       interval of a dropped track leaves in part) run outside the default
       list. ``test=held_group`` stays there because the window of
       ``+hold_bits`` that reaches the case depends on the seed's timing.
       ``test=stalled_joiner``, also outside it, drops track 0 in the
       cycle it joins, beside silent track 4. Track 0 must be loaded at
       the interval of its next close, and SKEW_COUNT must read 2.
       ``test=idle_joiner``, also outside it, joins track 6 in the cycle
       after the stall rule drops the only active track, and the read
       position must continue with track 6 without an event word.
   * - 21
     - A fresh start, which sends no event word, is a load after every
       track released since the previous fresh start has seen its group
       leave. The RTL keeps that set from the active bits, not from
       releases, so a track that joined and was dropped before any of its
       words left makes the next load send an event word where none is
       due.
     - minor
     - The specification now states the rule as the RTL keeps it, and the
       RTL is unchanged. The extra event word comes only at a load that
       does not continue the stream, names the interval of the codeword
       that follows and keeps the event numbers without a gap, so the
       formatter can take it like any reload event. A fresh start is now
       a load at which every track that has been active since the
       previous fresh start has seen its group leave (Aligner, rules, and
       the interface manual, Output word). The manual's reload also covers
       the last active group's leave.
     - Every run fails an event word at a fresh start, after ``rst_n`` and
       once every released track's group has left. The bench cannot see a
       track that joined and left before its first word, so no run reaches
       the load of this case.
