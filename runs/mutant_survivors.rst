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

This record names the later survivors by signal only, without the change or
the instance that the draw chose, so in the second round (on commit 4cd9e09
and the bench commits after it) each was tried in all three forms, stuck at
0, stuck at 1 and inverted, first on every instance at once and then on
single instances. The scratch copy selected the form and the instance with
plusargs, which the sign-off's design check rejects in RTL, so only its
bench build was used. "All twelve runs" means the top's default list, run
fastest first until one fails. A form that passes every run on some instance
is not counted as killed, because the draw may hold that instance.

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
   * - trellis ``total[10]``, the saturation of the add (top 29)
     - Not killed. Only a mark cost can carry a metric past 1023. After an
       exchange a state d states from the lowest one lies at most d times
       P above it, and the lowest is under 512. The mark's sidelobes leave
       at most about 15 of the 24 window bits against the mark at the far
       edge, 465 at magnitude 31. With P at 32 the add saturates only when
       the lowest state sits at one edge (a two-bit slip before its
       recentring mark), the lowest metric is above about 430, and the
       mark bits that disagree at the other edge are near full magnitude.
       The bench's tracks keep the lowest metric far lower, and a model
       case for it was not written.
     - stuck at 0 on every instance at once (every state of every slot):
       passes all twelve runs. Stuck at 1 and inverted were not run.
   * - trellis ``kept[9]``, the top bit of the normalized metric in the
       neighbour sum (top 7)
     - Not killed in general. Stuck at 0 takes 512 off the neighbour sum
       of a state at 512 or more while some metric is under 512, so the
       state beside it may take its path at the exchange. That moves the
       survivor path only beside the lowest state, once noise at the true
       offset has lifted the lowest metric past about 230 (one mark cost
       of about 250 and P then take the neighbour past 512). The slips run
       does this only on the tracks that its planned noise reaches.
     - On every instance at once, ``test=slips`` fails stuck at 0
       (``ERROR track 1 lost codewords: expected interval 1062 codeword 0,
       got interval 1064 codeword 0``) and stuck at 1 (``ERROR track 0
       interval 1056 codeword 0: word with one inverted bit left with
       confidence 3, its margin gives 2``). Stuck at 0 on one slot at a
       time (all its states): slips fails in slot 0 of tracks 0 to 3 and
       slot 1 of tracks 8 to 11, and the cases run fails in slot 1 of
       tracks 0 to 3, so every slot of group 0 fails. The other 20 slots
       pass slips, and the other runs were not repeated on them. Single
       states were not tried.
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
       runs. Both still pass in slot 1 of tracks 0, 1 and 3 and in
       groups 1 to 3, which no case reaches, and so do ``row`` bits held
       at the value that the case's rows already have.
   * - slot ``step_up``, the recentring direction (one of top 108 and
       109, partition 1, 90, 92 and 108)
     - Not killed on every slot. Stuck at 0 turns every recentring
       downwards and stuck at 1 upwards, so each shows only on a slot that
       recentres the other way while it holds a confirmed candidate. The
       slips run gives most slots such a recentring, but not all.
     - Stuck at 0 and stuck at 1 on every slot at once fail ``test=slips``
       (``ERROR track 9 interval 1058 codeword 1: unflagged word has data
       1edd3625, sent 47b78d89``). On one slot at a time, slips fails
       stuck at 0 on 25 of the 32 slots and stuck at 1 on 26, and the
       cases run adds slot 1 of track 0 (stuck at 0) and slot 1 of track 1
       (stuck at 1). Stuck at 0 passes all twelve runs in slot 0 of tracks
       6, 7 and 8 and slot 1 of tracks 8, 14 and 15; stuck at 1 in slot 0
       of tracks 5, 7 and 9 and slot 1 of tracks 13 and 15. Every slot of
       group 0 fails in both forms. Inverted was not run on single slots.
   * - slot ``remaining``, the recentring fill (one of top 108 and 109,
       partition 1, 90, 92 and 108)
     - Not examined per instance. The fill only seeds a state shifted in
       at a recentring, and the exchange that follows replaces it by a
       neighbour's metric plus P unless it is the smaller.
     - Every bit stuck at 0 on every state of every slot fails
       ``test=slips`` (``ERROR track 4 interval 1058 codeword 0: clean word
       left as data 147316c6 slip 1 confidence 3 parity error 1, sent
       51cc5b19``), every bit stuck at 1 fails ``test=cases`` (a word of
       track 0 at interval 245 with confidence 0 where the model gives 1).
       Single bits, single instances and the inverted form were not run.
   * - acquisition ``next_mark``, the kept rule and the near same-row
       rule (one of top 108 and 109, partition 1, 90, 92 and 108)
     - ``test=cases``, new case ``kept_mark``, for the entry of the slot
       that holds the true candidate. The kept rule matters only when both
       slots hold candidates at a candidate's own next mark, no check is
       under way, and that candidate has the lower opening score. In the
       case each track's true first mark is dim (336), a stronger false
       field (432) holds the other slot, and the next true mark (about
       384) must leave the dim candidate in place. Tracks 0 and 1 hold it
       in slot 0, tracks 2 and 3 in slot 1 behind a near field that the
       false one displaces. A lost candidate confirms an interval later,
       which RESTART_LATENCY shows.
     - Before the case, all bits stuck at 0, stuck at 1 and inverted, on
       every lane at once, passed the first eleven runs and failed
       ``test=cases`` (``ERROR case false_mark: RESTART_LATENCY of group 0
       reads 720 core cycles, the model gives 594``). On single entries
       of group 0 with false_mark alone, all three forms failed for slot 0
       of track 1 only, and ``bad_row`` and ``double_hit`` alone caught
       none. With ``kept_mark`` alone the original passes (all nine cases,
       RESTART_LATENCY 588 against the model's 585), and the inverted
       entry fails for slot 0 of tracks 0 and 1 and slot 1 of tracks 2 and
       3 (``ERROR case kept_mark: RESTART_LATENCY of group 0 reads 1013
       core cycles, the model gives 586``), as do all bits stuck at 0 and
       stuck at 1 in slot 0 of track 0, bit 0 stuck at 1 in slot 1 of
       track 2 and bit 3 stuck at 0 in slot 1 of track 3. The other four
       entries of group 0 and groups 1 to 3 still pass.
   * - acquisition ``since``, the hold-off after an opening hit (one of
       top 108 and 109, partition 1, 90, 92 and 108)
     - ``test=cases``, new case ``double_hit``. Bit 2 of the count is 0
       in every reachable state, because the count stops at HALF + 1 = 3,
       so stuck at 0 there changes nothing (reasoning only). Stuck at 1
       or inverted, it lets a hit two bits after an opening hit open a
       slot. A hit one bit after is held off by the opening itself, so
       the case gives each track of group 0 a first mark whose window two
       bits early also scores a full hit: the bits where the mark differs
       from the bit two later carry nothing, and so do the two bits
       ahead of the mark. The early candidate reads a wrong index and
       fails its next check, so the lane confirms one interval later. A
       lane that also opens on the true hit confirms at once.
     - ``test=cases`` with ``double_hit`` alone: the original passes (all
       eight cases, RESTART_LATENCY 714 against the model's 711 on
       ``double_hit``). Bit 2 stuck at 1 and inverted each fail on every
       track of group 0 alone (``ERROR case: track 3 released
       1850f5d68ce9 (interval low bits 5 codeword 0 slip 0 confidence 0
       ...), the model gives 1866e3155c9d (interval 62 ...)``), and so do
       all bits stuck at 1 and all inverted. Before the case those two
       forms, on every lane at once, passed all twelve runs. All bits
       stuck at 0 fail ``test=scan`` (no track is released). Groups 1 to 3
       were not tried and no case reaches them.
   * - restart figure write enable ``latency_write_q`` (top 94, which an
       earlier round placed in the writer of track 7)
     - ``test=allstop``, already at commit 4cd9e09. Track 7 stays silent
       for two intervals after group 1's last release, so it confirms
       last. Stuck at 1 or inverted, its figure follows the timer and is
       taken when the other three confirm, and stuck at 0 the figure
       never arrives.
     - ``test=allstop`` on writer 7: the original passes, stuck at 1 and
       inverted fail (``ERROR RESTART_LATENCY of group 1 reads 821 core
       cycles, the stream gives 1203``), stuck at 0 fails (``ERROR
       RESTART_LATENCY of group 1 reads 0 core cycles, the stream gives
       275``). Stuck at 1 on each writer alone: allstop, workload, restart
       and slow together fail on 15 of the 16 writers, each where its
       track confirms last in a checked restart. On writer 10 stuck at 1
       passes those four and silent, reset, registers, backpressure, skew
       and slips, and inverted passes allstop and the same six, because
       track 10 is never the last of group 2 to confirm. No test was
       added for it.

Both default lists pass on commit 7a860da with ``--only
lock,design,bench``: the top's bench 20 of 20 items, the partition's 16 of
16. The three new cases add 59 us to the 1,756 us that the top's twelve runs
simulate (the cases run goes from 346 to 405 us, and the skew run stays at
144 us). Wall time was only measured on a machine shared with other long
runs, at a load of 7 to 23, where the unchanged backpressure run took
from 15 to 31 s. There the top's runs took 87.6 s in all before this round
and 105 s on commit 7a860da, and the partition's 85 s, so whether the lists
stay under 40 s was not judged in this round.

The whole mutants check was not run. Still open after this round are the
trellis saturation, ``kept[9]`` on the 20 slots outside group 0 that slips
does not reach, ``step_up`` in one stuck form on 9 slots outside group 0,
``next_mark`` on the four entries of group 0 that hold no true candidate
in the cases and outside group 0, ``written_any``, ``row`` and
``since`` outside group 0, ``remaining`` on single bits and instances, and
the restart figure enable of writer 10.

Partition sign-off group_signoff_15
===================================

The partition's sign-off run ``group_signoff_15`` (commit 2e645d2, signoff
1.6d) passed its mutants check with five survivors, numbers 1, 9, 90, 92
and 108. The partition is tested inside the top's bench, and the tool's
mutated netlist of ``tsd_group`` is compiled in place of the module, so
each mutation stands in the named lane, slot or control instance of all
four groups at once. Lane 2, for example, carries tracks 2, 6, 10 and 14 of
the top. The renamed unmutated copy that the tool also compiles is not
instantiated.

Each mutation was applied by hand to a scratch copy of the RTL outside the
repository. The scratch lane and slot took their track and slot numbers as
parameters, so that only the named instance changed, and a plusarg selected
the mutant, so the scratch copy served bench builds only. The bench was
built with the sign-off's bench build command, with only its paths
changed, and every run used the plusargs of the tool's mutant runs
(``+verilator+seed+1 +verilator+rand+reset+1 +test=NAME
+period_ns=7.518``). On the bench of commit eae9177 the design and all five
mutants passed all twelve runs of the top's default list. Three of the
mutants are equivalent. For those, a scratch probe on the bench of commit
2964388 (before the new case) compared the mutated register with a copy
that follows the original logic, and counted the cycles in which the two
differ and those in which the difference could be read.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - mutant
     - test or reason
     - what was run
   * - the range test of ``remaining[4]`` stuck at 0, so state 4's term
       of the recentring fill reads 0, in slot 1 of lane 2 (partition 1)
     - ``test=cases``, new case ``upward_drift``. The fill seeds the
       states shifted in at a recentring with the largest metric of the
       states that stay, and the mutant leaves out state 4. That only
       matters on an upward recentring at which state 4 is the largest,
       for example a check traced at offset +1 while the lowest metric is
       already back at 0, and only shows when the track then slips upward
       far enough that the seeded state carries the survivor path. In the
       case a near field puts every track of group 0 in slot 1, and slips
       of one and two bits both ways do this. The slips and the inverted
       bits were taken from a run of the reference model with the same
       change over 4,500 generated tracks, of which two changed a released
       word. Tracks 0 and 2 carry one of them and tracks 1 and 3 the other.
     - Before the case, all twelve runs passed. With ``upward_drift``
       alone the original passes (RESTART_LATENCY 588 core cycles
       against the model's 585) and the mutant fails on the two words of
       track 2 that the model with the same change gives differently. On the bench of commit 9171ce5 the
       cases run fails (``ERROR case: track 2 released 15da04fafdac
       (interval low bits 5 codeword 11 slip 1 confidence 1 parity error
       0 data 04fafdac), the model gives 15dac13e7f6b (interval 37
       codeword 11 ...)``, then codeword 12) and the other eleven runs
       pass. Other slots and the fill terms of other states were not
       tried.
   * - ``scan_mode`` stuck at 1 at the select of
       ``u_group_reset.u_bypass`` (partition 9)
     - ``test=restart``, new last restart. The select passes ``grp_rst_n``
       to the lanes without the synchronizer, so they take their first
       bit at the second group clock edge after ``grp_rst_n`` rises
       instead of the fourth. Only a mark that starts in those two bits
       shows it. Lock is raised just after a ``core_clk`` edge, so
       ``grp_rst_n`` rises LOCK_DELAY + 4 core edges later, and the rise is
       chosen so that the fourth group clock edge after it samples the
       second bit after the start of the first mark of group 0. No track
       may release that mark's interval, and RESTART_LATENCY must reach
       the first write of the next interval, which holds whatever the
       read position is when the group rejoins. A synchronizer that
       releases at the third edge, which the specification allows, only
       moves the lanes later.
     - Before the change, all twelve runs passed. On the bench of commit
       9171ce5 the original passes ``test=restart`` (RESTART_LATENCY 553
       core cycles for that restart) and the mutant fails it
       with 20 errors, the first ``ERROR track 0 interval 1230 released,
       but its mark arrived while the group was in reset or unlocked``.
       The other eleven runs pass. With seeds 2 to 9 the original passes
       and the mutant fails every time, three times only on the figure
       (``ERROR RESTART_LATENCY of group 0 reads 139 core cycles, but its
       first mark after the release gives 546``). The first version of the
       step, with the last mark one bit ahead of that edge, missed the
       mutant at seeds 3 and 4, where the read position had passed the
       early interval. A scratch bench that put the lanes' first bit on
       the start of a mark saw the original release that interval on the
       three tracks whose mark starts there and not on track 3, whose mark
       starts a bit earlier, so the derived edge is the first bit that the
       design takes.
   * - acquisition ``since`` never reset, lane 1 (partition 90)
     - Equivalent. The lock synchronizer that gives the flush is cleared
       by the same group reset, so every release is followed by two group
       clock cycles of flush, and the lane's clock gate opens on the flush.
       In the first of them the flush loads the count with HALF + 1, its
       reset value, and blocks every opening. While the reset is asserted,
       the count only feeds registers that the reset holds clear (the
       openings, the slots' scores and next marks).
     - All twelve runs pass, before and on the bench of commit 9171ce5.
       The probe found the count different from the original's in one
       cycle per group and run, always in reset or flush.
   * - slot ``row`` with ``check && check_opening`` inverted in its
       logic, slot 0 of lane 0 (partition 92). The row then keeps the
       opening interval's row and no check updates it.
     - Equivalent. The row is compared with the other slot's words, and
       a candidate's first surviving check confirms it. From then until
       the slot is dropped, hits are ignored and the other slot is closed
       with its pending word, so no word of the other slot is written,
       and the next opening loads the row again.
     - All twelve runs pass, before and on the bench of commit 9171ce5.
       The probe found the row of that slot different from the original's
       in 606,108 cycles over the twelve runs and four groups, none of
       them with a word of the other slot.
   * - slot ``step_up`` with ``recentre`` stuck at 1 in its logic, slot 0
       of lane 2 (partition 108). The direction then follows the sign of
       the traced offset in every cycle without a stop or an opening.
     - Equivalent. The direction is read only while the metrics step, in
       the one or two cycles after a recentring. The traced offset moves
       only during a traceback, which starts after an exchange, and the
       next exchange comes more than 20 bits after the check, so the sign
       that the mutant follows is the one taken at the recentring.
     - All twelve runs pass, before and on the bench of commit 9171ce5.
       The probe found the direction different from the original's in
       34,901 cycles over the twelve runs and four groups, none of them
       while the metrics step.

The two additions lengthen the top's twelve runs from 1,809 to 1,860 us
of simulated time (the cases run from 405 to 439 us, the restart run from
129 to 146 us). With ``--only lock,design,bench`` on commit 9171ce5,
``signoff`` passes the top's bench (20 of 20 items) and the partition's
(16 of 16), with the note that the runs took 78 s and 69 s in all.
The lists were over the 40 s that the tool asks for before this round as
well (105 s in the round above). The machine was shared with flow runs at
a load of about 20 throughout, so the wall time was not judged.

Survivor 1 is killed by the cases run and survivor 9 by the restart run.
Survivors 90, 92 and 108 are equivalent by the reasons above, which the
probe counts support but do not prove. The whole mutants check was not
run, so no new draw was made on the new bench, and each mutation was tried
only in the form and instance that the sign-off named. Coverage, gate-level
simulation and the long runs of ``scripts/bench_long.sh`` were not run.

Top sign-off top_signoff_13
===========================

The top's sign-off run ``top_signoff_13`` (commit 2e645d2, signoff 1.6d)
passed its mutants check with eight survivors. Numbers 7, 21 and 29 come
from the draw over all modules, and 94, 98, 103, 108 and 109 from the draw
in control logic. The tool runs each mutant through the twelve runs with
``+verilator+seed+1 +verilator+rand+reset+1 +test=NAME +period_ns=7.518``,
fastest first, and the run repeated for 94, 108 and 109 was the cases run,
which passed, so every run passed on them.

The three control survivors are new forms. The tool mutates one use of a
signal, not the register that drives it. Survivor 94 holds only the load
condition of ``restart_latency`` in the writer of track 7 at 1, so
``restart_done`` still follows ``latency_write_q``. The earlier round's
``latency_write_q`` stuck at 1, which ``test=allstop`` kills, also set the
done bit at once. Survivor 108 removes only ``open`` from the clear of
``written_any`` in slot 1 of track 0. Survivor 109 loads ``next_mark`` of
slot 0 in every cycle in the acquisition of lane 1 of group 1 (track 5),
because the mutated ``candidate & take[0]`` feeds only that register's
multiplexer in the tool's netlist.

Each mutation was applied by hand to a scratch copy of the RTL outside the
repository. A plusarg and the instance's path selected it, so the copy
served bench builds only. The bench was built with the sign-off's bench
build command, with only its paths changed and the scratch RTL in place
of the tool's netlist, and every run used the tool's plusargs. On the bench
of commit 1552d51 all three passed all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - mutant
     - test or reason
     - what was run
   * - ``latency_write_q`` stuck at 1 as the load condition of
       ``restart_latency`` only, writer of track 7 (top 94)
     - ``test=silent``, new last step. The sequencer takes the maximum of
       the four figures when all four done bits are set, so with track 7
       last the mutant reads the correct value in the same cycle. With
       track 7 earlier, its figure follows the time of the first write of
       the interval before its current word, which is never later than the
       last track's own figure, unless the writer never wrote that
       interval or the word closes its interval bad.
       In the step, group 1 restarts with tracks 4 to 6 silent and track 7
       150 to 210 bits ahead of them, so track 7 confirms alone. Its lanes
       are flushed 70 bits into the interval after its confirmation, when
       the silence of the others ends. Track 7 withdraws and opens one
       interval after tracks 4 to 6, which then confirm while its writer
       holds a word with no recorded first write of the interval before.
       RESTART_LATENCY must stay that of tracks 4 to 6.
     - On the bench of commit 32529cc and on the final bench the original
       passes ``test=silent`` (latency 1246 core cycles, 1239 from the
       stream) and the mutant fails (``ERROR RESTART_LATENCY of group 1
       reads 1661 core cycles, the stream gives 1239``), while it still
       passes ``test=allstop``. With ``+seed=2`` to ``+seed=4`` the
       original passes and the mutant fails. With ``+seed=5`` and
       ``+seed=6`` the silent run fails on the original before the new
       step (``ERROR track 0 is no longer released (last interval 1258,
       sending 1292)``), on the bench of commit 1552d51 as well, and the
       mutant adds the figure error. That failure was not examined.
   * - ``open`` stuck at 0 in the clear of ``written_any``, slot 1 of
       track 0 (top 108)
     - ``test=cases``, new case ``reopened_slot``. The slot then keeps
       the bad-rule state of a candidate that was dropped without
       surviving a check, until the new candidate's first word. A word of
       the other slot on the new row in that window marks the interval
       bad. In the case two full false fields on other rows fill both
       slots, write whole intervals and fail their checks, while the true
       marks of those intervals are dim. A full field with the next true
       index then lies 40 bits ahead of the true mark, so it opens slot 0,
       the true mark opens slot 1, and codeword 0 of slot 0 is written
       between the opening of slot 1 and its first word. Slot 1 confirms
       at the next mark, and its interval must close clean.
     - With the final bench the original passes (RESTART_LATENCY 1417 core
       cycles against the model's 1412, every track starts at interval 63)
       and the mutant fails (``ERROR case reopened_slot: RESTART_LATENCY
       of group 0 reads 1877 core cycles, the model gives 1412``). A first
       version flushed the lanes in place of the failed checks. The mutant
       then closed the interval bad after a withdrawal, and the case check
       allows a track to rejoin at any of its first three confirmed
       intervals, so it passed. The bad close now comes at the first
       confirmation after the group reset, where the figure shows it.
   * - ``candidate & take[0]`` stuck at 1 as the load condition of
       ``next_mark`` of slot 0, lane 1 of group 1 (top 109)
     - ``test=cases``, case ``kept_mark`` replayed through group 1. The
       replay of cases was limited to group 0 and now takes any group.
       With the entry loaded in every cycle the kept rule no longer holds
       the dim true candidate of slot 0 against its own next mark, which
       displaces it, so the lane confirms an interval later.
     - With the final bench the original passes (RESTART_LATENCY of group
       1 reads 589 core cycles, the model gives 585) and the mutant fails
       (``ERROR case kept_mark: RESTART_LATENCY of group 1 reads 1013 core
       cycles, the model gives 585``). The other cases were not replayed
       through groups 1 to 3.
   * - trellis ``kept[9]`` stuck at 1, state 3 of slot 0 of track 8
       (top 7)
     - ``test=cases``, new case ``two_bit_slips`` replayed through group
       2. The mutant adds 512 to the neighbour sum of state 3 whenever its
       normalized metric is under 512, so states 2 and 4 never take its
       path. With state 2 lowest, state 4 is then no longer held at 2P
       over it and keeps the mark cost of its last mark. After a slip of
       two bits up, the survivor path moves to state 4 only at the next
       mark, and only if state 4 is that low, so the mutant checks that
       mark at the old offset, misses it, cuts the last three codewords
       before it at the old offset, and withdraws the track after a
       second miss. In the case every track of group 2 is held by slot 0
       and slips two bits up inside interval 42 and two bits down inside
       interval 44. In the reference model with the same change, state 4
       of track 0 stands at 563 where the original holds it at 64, the
       lowest metric plus 2P.
     - On the bench of commit 2b625cf, with the tool's plusargs, the
       original passes the cases run (RESTART_LATENCY of group 2 reads 591
       core cycles, the model gives 589) and the mutant fails it (``ERROR
       case: track 0 released 06a993825baf (interval low bits 2 codeword
       13 slip 1 confidence 0 parity error 1 data 93825baf), the model
       gives 06a84e0a6ebf (interval 42 codeword 13 ...)``, then codewords
       14 and 15 and codeword 0 of interval 45). On the bench of commit
       302977a, before the case, the mutant passed the cases and slips
       runs. The same form also fails the new case on state 3 of slot 0
       of tracks 9, 10 and 11 and on states 1 and 2 of slot 0 of track 8,
       and passes it on state 3 of slot 1 of track 8. The model with the
       same change agrees on each, and gives no difference for states 0
       and 4 of slot 0 or for any state of slot 1. The other eleven runs
       were not repeated on the mutant.
   * - trellis ``total[10]`` stuck at 0 as the saturation condition,
       state 2 of slot 0 of track 2 (top 29)
     - ``test=cases``, new case ``saturation``. State 2 is the centre
       state, so it holds the lowest metric while the track keeps its
       offset, and the add passes 1023 only at a mark that costs it more
       than 1023 less that metric. The earlier entry took only the
       sidelobes of a true mark into account. An inverted mark at full
       magnitude costs the centre state 744, so a lowest metric over 280
       is enough. In the case every track of group 0 is held by slot 0.
       Words 0 to 12 of interval 72 are zero with the parity bit inverted,
       at magnitude 31, so every window fails parity and the metrics rise
       together to about 400. The mark of interval 73 is then inverted.
       The design saturates state 2 at 1023 and takes a neighbour's path
       through the mark, so the last three words of interval 72 are cut at
       the neighbour's offset and interval 73 closes suspect. The mutant
       wraps the sum to a small value and keeps the centre, so those words
       are cut at the true offset and interval 73 closes clean. The
       reference model with the same change gives 19 different words on
       tracks 0 to 2 and 17 on track 3.
     - On the bench of commit eae4db6, with the tool's plusargs, the
       original passes the cases run (RESTART_LATENCY of group 0 reads 600
       core cycles for the new case, the model gives 595) and the mutant
       fails it with 19 errors, the first ``ERROR case: track 2 released
       1688f651cdbe (interval low bits 0 codeword 13 slip 1 confidence 0
       parity error 0 data f651cdbe), the model gives 1688eca39b7d
       (interval 72 codeword 13 ...)``, then every word of interval 73
       released with confidence 3 where the model gives slip 1 and
       confidence 0. The same form in state 2 of slot 0 of track 0 fails
       with 19 errors and of track 3 with 17, as the model gives. The
       other eleven runs were not repeated on the mutant.
   * - ``first_span[7]`` stuck at 0 in the follow rule of writer 10 (top
       98)
     - ``test=silent``, new step. The mutant also applies the follow
       rule to a close that lies 1 to 128 intervals behind the first
       confirmed interval, and moves that interval to the close minus 13.
       A confirmed writer sees such a close only when the first word of a
       new candidate (close status 00) is lost at a full FIFO, and the
       interval is read only by the join of a confirmed track that has not
       joined and by the load with no active track. A step of the bench
       reaches this with less new machinery than a case, which would need
       a ``core_clk`` hold in the case files and the FIFO loss in the
       model. In the step group 2 comes up with tracks 8, 9 and 11 silent
       and the index of track 10 six intervals ahead of the active tracks,
       as on a false grid, so track 10 confirms there and stays out of the
       release order. Its index then falls back to three intervals behind
       the slowest active track. The lane misses two marks, withdraws and
       confirms a candidate about five intervals before the first
       confirmed interval. ``core_clk`` stands from the first missed mark
       until that candidate has confirmed, with the valid inputs of groups
       0 and 1 held low, so the candidate's first word meets a full FIFO
       and no false hit in the data can open another candidate once
       ``core_clk`` runs. A shorter stop, ending before the confirmation,
       let such a candidate's first word through and withdraw the track at
       one setting. By the Bank writers and Aligner sections of the
       specification the writer keeps its first confirmed interval, and
       the track must join no earlier than there. The mutant moves the
       interval back and the track joins at once. The bench's interval
       jumps may now go back as well as forward.
     - With the tool's plusargs, the original passes ``test=silent`` on
       the bench of commit 16a3fcc (``track 10 confirmed from interval
       1074 or later, read position about 1068, its index falls back to
       1066``, ``track 10 joined at interval 1074``) and the mutant fails
       it (``ERROR track 10 released at interval 1071 codeword 0, before
       its first confirmed interval, at 1074 or later``). With ``+seed=2``
       to ``+seed=4`` the original passes and the mutant fails. A probe in
       a scratch copy of the RTL showed that the candidate's first word
       met the full FIFO and that writer 10 took no withdrawal in the
       original. The other eleven runs were not repeated on the mutant.
       After the merge with release 1.0 the step runs before the stall
       drops, and the mutant fails it at the default seed and seeds 1 to
       3 (run record Stall withdrawal re-entry, section After the merge
       with release 1.0).
   * - ``u_reset_stage0.stage`` never reset (top 21)
     - Equivalent at the ports. With ``rst_n`` low, the core reset, the
       sequencers, the aligner, the configuration unit, the output buffer
       and the quarter-point registers are held by the synchronized core
       reset from the fall of ``rst_n`` until two ``core_clk`` edges after
       its rise, and ``writer_rst_n`` of group 0 falls at once with
       ``running``. The leaf of group 0 (``group_rst_n[0]``) then only
       asserts at the first ``core_clk`` edge after the fall, when the
       stage samples the stage before it low, and releases in the same
       cycle as the original. The registers that it alone resets (the
       suspect bits of writers 0 to 3, the read capture of tracks 0 to 3
       and the core-side lock synchronizer of group 0) change at most at
       that one edge and are cleared after it. They feed only registers
       that the core reset holds, and the bank and FIFO of each track are
       not written or read while ``running`` is low. The capture register
       that has no reset is loaded at every edge where its valid bit is
       set, so an old value never leaves. No port reads these registers
       directly. In shift the stage is bypassed.
     - On the bench of commit eae4db6 the mutant passes ``test=reset``
       and ``test=scan``, and a scratch monitor of ``out_valid``,
       ``out_data``, ``cmd_ready`` and ``scan_out`` gave the same 4,527
       changes in the reset run and 737 in the scan run, at the same
       times, on the original and on the mutant. The tool's run had
       already passed all twelve runs.
   * - ``returned[39:36] == tag_codeword_5`` stuck at 1 (top 103)
     - The mutation named matches the entry above, in form and instance.
     - not run in this round

With the final bench the original passes all twelve runs. The top's runs
simulate 1,920 us in all, against 1,860 us before. The silent run grows
from 117 to 133 us, and the cases run from 439 to 483 us, 22 us for each
new case replay. The watchdog was raised from 400 to 500 us for the cases
run. The runs took about 19 s for cases and 5.5 s for silent, at a load
of about 10. ``model/make_cases.py`` writes the earlier case files
unchanged.

With ``--only lock,design,bench`` on the final bench, ``signoff`` passes
the top's bench (20 of 20 items, with the note that the runs took 77 s to
78 s in all) and the partition's (16 of 16, 69 s to 81 s), and ends with
SIGNOFF PARTIAL for both. The lists were already over the 40 s that the tool asks for.

Survivors 94, 108 and 109 are killed by the runs named. Survivors 7, 21,
29 and 98 remain, and 103 is equivalent by the reason above. The whole
mutants check was not run, so no new draw was made on the new bench.
Coverage, gate-level simulation and the long runs of
``scripts/bench_long.sh`` were not run.

Survivor 7 was answered afterwards by the ``two_bit_slips`` case (commit
2b625cf). The replay adds 25 us to the cases run (483 to 508 us) and the
top's runs now simulate 1,945 us in all. The watchdog was raised from 500
to 600 us. The earlier case files are written unchanged. With ``--only
lock,design,bench`` on that commit, ``signoff`` passes the top's bench
(20 of 20 items, with the note that the runs took 108 s in all) and the
partition's (16 of 16, 98 s), and ends with SIGNOFF PARTIAL for both. The
machine was shared with a layout run, so the wall time was not judged.
Survivors 21, 29 and 98 remain. The whole mutants check was not run, so
the tool has not drawn on the new bench.

Survivor 29 was then answered by the ``saturation`` case (commit
eae4db6), replayed through group 0. The replay adds 21 us to the cases run
(508 to 529 us), and the top's runs now simulate 1,966 us in all, within
the cases run's watchdog of 600 us. The earlier case files are written
unchanged. Survivor 21 is equivalent by the reason in its row, which the
port monitor supports but does not prove. Survivor 98 remains, with the
test that it needs described in its row. Each mutation was applied by
hand to a scratch copy of the RTL, selected by a plusarg and the
instance's path, and built with the sign-off's bench build command with
only the paths changed. With ``--only lock,design,bench`` on commit
eae4db6, ``signoff`` passes the top's bench (20 of 20 items, with the
note that the runs took 104 s in all) and the partition's (16 of 16,
103 s), and ends with SIGNOFF PARTIAL for both. The machine was shared
with a layout run, so the wall time was not judged. The whole mutants
check was not run, so the tool has not drawn on the new bench.
Coverage, gate-level simulation and the long runs of
``scripts/bench_long.sh`` were not run.

Survivor 98 was then answered by a new last step of the silent run (commit
16a3fcc). The silent run grows from 133 to 173 us, and the top's runs now
simulate 2,006 us in all. That is about 2.5 s more at the 16 to 18 us per
second that the runs reached on the shared machine. The mutation was
applied by hand to a scratch copy of the RTL as before. With ``--only
lock,design,bench`` on commit 16a3fcc, ``signoff`` passes the top's bench
(20 of 20 items, with the note that the runs took 103 s in all) and the
partition's (16 of 16, 86 s), and ends with SIGNOFF PARTIAL for both. The
partition's list has no silent run, so there only the bench's other changes
were run. The machine was shared with a layout run, so the wall time was
not judged. Survivor 21 stays equivalent by the reason in its row. The
whole mutants check was not run, so the tool has not drawn on the new
bench. Coverage, gate-level simulation and the long runs of
``scripts/bench_long.sh`` were not run.

Release runs top_release_2 and group_release_2
==============================================

The release runs on commit 5b8c7f6 drew again. The top caught 29 of 30
mutants over all modules and 18 of 20 in control logic, with survivors 21
(``u_reset_stage0.stage`` never reset), 98 (``first_span[7]`` stuck at 0 in
writer 10) and 103 (``returned[39:36] == tag_codeword_5`` stuck at 1), each
the same form and instance as in top_signoff_13. Survivor 21 is equivalent
at the ports and 103 equivalent, with the reasons above. Survivor 98 fails
the silent run's step with the lost withdrawal of track 10, which was added
after the release commit (commit 16a3fcc), so the release's bench could not
kill it. The partition caught 30 of 30 and 17 of 20, with survivors 90, 92 and 108, the forms and
instances of group_signoff_15, equivalent by the reasons given there.

Release runs of release 1.1
===========================

The release runs on commit 2c4e150 (top_release_3 and group_release_3) and
3995ba5 (top_release_4 and group_release_4) drew again. Each top run caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, with survivors 21 (``u_reset_stage0.stage`` never reset) and
103 (``returned[39:36] == tag_codeword_5`` stuck at 1, now at line 472 of
the aligner), the forms and instances of top_release_2. Both stay
equivalent by the reasons in their rows. Survivor 98 is not among them; by
hand it fails the silent run's lost withdrawal (run record Stall
withdrawal re-entry). Each partition run
caught 30 of 30 and 17 of 20, with survivors 90, 92 and 108 as in
group_release_2, equivalent by the reasons given there.
