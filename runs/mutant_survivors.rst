=====================
Mutant survivors, bench
=====================

The whole sign-off runs ``top_signoff_10`` and ``group_signoff_9`` left
survivors where no run filled a track FIFO, crossed the interval index wrap
or held the output for 128 intervals. The bench now fills every track FIFO
in the skew run, by stopping ``core_clk`` for 12 slots while the lanes run
(the groups are first brought to one phase by holding valid, so no track
loses the first word of an interval). The words that entered each FIFO
first must be released, and at least one word must be lost. The backpressure
run starts at interval index 236, so it crosses the wrap after about 20 of
its 105 intervals. The long runs (a 140-interval stall of the backpressure
run and a 270-interval silence in the skew run) and the failing seeds stand
in ``scripts/bench_long.sh``, outside CI.

Each mutation below was applied by hand to a scratch copy of the RTL
outside the repository, the bench was built from it with the sign-off's own
build command, and the run named was repeated. A FIFO mutation was applied
to track 3 of every group, which includes the instance of the sign-off's
draw.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - mutant
     - test or reason
     - what was run
   * - ``u_fifo.full`` stuck at 0 (top 102)
     - ``test=skew`` (FIFO fill)
     - ``test=skew``, seed as in CI, at commit ff3026f: the original passes
       (34 words checked as kept, 0 missing, LOST_COUNT up by 135), the
       mutant fails on 9 kept words of tracks 3, 7, 11 and 15 not released
       (``ERROR track 3 interval 1030 codeword 3 entered its FIFO among the
       first words after core_clk stopped, but was not released``). The
       other default runs were not repeated on the mutant.
   * - ``u_fifo.u_rd_sync.stage2[0]`` stuck at 0 (top 16)
     - ``test=skew`` (FIFO fill). The bit only enters the full flag, and
       only while the synchronized read count is 1, 2, 5 or 6. At 2 or 6 it
       lets a fifth word over the oldest unread entry. The fill now stops
       where every track has popped codewords 0 and 1 of the interval and
       not codeword 2 (the skew run's track skew is 12 bits instead of 40),
       and every word entering from 20 bits before the stop to 92 bits
       after it must be released.
     - ``test=skew``, seed as in CI, on the mutant in each of the 16 track
       FIFOs alone: the original passes (53 words checked as kept, 0
       missing, LOST_COUNT up by 136) and every mutant fails on codeword 2
       of its track (``ERROR track 7 interval 1027 codeword 2 entered its
       FIFO just before core_clk stopped or among the first three after,
       but was not released``). Before the change the read count at the
       stop was 3 on 11 tracks and 4 on the others, and all 16 mutants
       passed. The ``full`` mutant above, applied again to track 3 of every
       group, fails on codewords 2 to 4 of tracks 3, 7, 11 and 15. The
       other default runs were not repeated on either mutant.
   * - ``first_span[7]`` stuck at 0 (top 98)
     - Not killed. Closes of a confirmed track are in index order, and the
       follow rule keeps the span at 13 or less after each close, so the
       sign bit is set only by a close of an interval behind the first
       confirmed one. That needs a lost withdrawal word (a full FIFO at
       the first word after a reacquisition) and a tape index that jumps
       back, which the track format does not produce.
     - not run on the mutant in this round
   * - ``returned[39:36] == tag_codeword_5`` stuck at 1 (top 103)
     - Equivalent in every reachable state. A bank word is written at the
       address ``{interval[3:0], codeword}`` taken from its own fields, and
       read at ``{ri[3:0], rc}`` with ``rc`` as the tag, so its stored
       codeword always equals the tag. Rows not yet written after
       ``rst_n`` are never read, because their closed bits are clear.
     - reasoning only
   * - ``u_reset_stage0.stage`` never reset (top 21)
     - Not killed. Group 0's core reset leaf asserts one core cycle late,
       because the stage before it is reset at once and the stage then
       samples it low. The bench judges ``out_valid`` and ``cmd_ready``
       from the second cycle of ``rst_n`` low on.
     - reasoning only
   * - trellis ``total[10]`` saturation and ``kept[9]`` (top 29 and 7)
     - Not killed. A metric reaches 1023 only with a slip penalty near 63,
       metrics near the normalization point and a mark cost of several
       hundred at that state. No run sets up this case.
     - not run
   * - slot ``written_any`` and ``row``, the bad-row rule (two of top
       108 and 109, partition 1, 90, 92 and 108)
     - ``test=cases``, new case ``bad_row``. On each track of group 0 a
       full false field opens after the true mark on the bank row of its
       first interval, with the true candidate in slot 0 (tracks 0, 1
       and 3) or in slot 1 (track 2, behind a near field that the false
       one displaces). Each first interval must close bad. A rule that
       misses lets the false candidate's words leave under the true
       interval's label. Track 0 starts an interval ahead of the others,
       so the read position loads at the interval that they close bad.
     - ``test=cases`` with ``bad_row`` alone, on single slots of group 0.
       The original passes (all seven cases, RESTART_LATENCY 1020 against
       the model's 1016 on ``bad_row``). ``written_any`` stuck at 0 and
       inverted fail in slot 0 of tracks 0, 1 and 3 and in slot 1 of
       track 2 (``ERROR case: track 1 released 0857859d8129 (interval low
       bits 5 codeword 0 ...), the model gives ...``). ``row`` fails
       stuck at 0 on bit 0 and inverted on bit 0 of track 1, stuck at 1
       on bit 1 of track 3, stuck at 0 on bit 3 of track 2 (slot 1),
       stuck at 1 on bit 0 of track 0, and stuck at 0 on every bit of
       every slot. Before the case, ``written_any`` stuck at 0 and ``row``
       stuck at 0, each on every slot at once, passed all twelve default
       runs. Not killed: both in slot 1 of tracks 0, 1 and 3 and in
       groups 1 to 3, which no case reaches, and ``row`` bits held at the
       value that the case's rows already have.
   * - restart figure write enable ``latency_write_q`` (top 94)
     - Not examined in this round.
     - not run
