Stall withdrawal re-entry
=========================

A probe of the silent run at seed 5 showed track 0 back in the aligner's
active set for three cycles after the stall rule dropped it, and writer 0
leaving twice (run record Silent run at seeds 5 to 7). The cause is in the
aligner, and it changes what is seen at the ports in two other cases.

Cause
-----

The skew and stall rules clear the dropped track's active bit at once. The
track's registered join bit and its live bit (its writer's confirmation as
registered in the aligner) still show the state from before the drop. The
writer sees the drop through its local copy of the active bit and clears
its confirmation two cycles later, so the live bit falls in the fourth cycle
after the drop. A drop that the cursor makes at codeword 0 before the
interval's first read leaves the join window open, because only a read or
the end of a codeword closes it. In the three cycles that follow, the
dropped track therefore passes the join rule as a confirmed track that is
not active. The hold on join bits keeps it out only while another active
track has its ahead bit set and the dropped track is not ready, and the hold
takes the writer's ready bit one cycle ahead of the aligner's copy.

Probe lines (original RTL, silent run, seed 5, core cycles of 7.518 ns)::

  45141.8 skew_drop cursor 0001 far 0 stalled 1 members 0001 active 0001 live 00f1 ld 0
  45149.3 active 0001 -> 0000 ri 235 rc 0 jw 1 live 00f1 join_sel 0001 ld 0 idle 1
  45149.3 load_start track 0 live 00f1
  45156.9 w0 leaves
  45156.9 active 0000 -> 0001 ri 235 rc 0 jw 1 live 00f1 join_sel 0001 ld 1 idle 0
  45179.4 active 0001 -> 0000 ri 235 rc 0 jw 1 live 00f0 join_sel 0000 ld 0 idle 1
  45179.4 load_start track 4 live 00f0
  45186.9 w0 leaves
  45202.0 ri_load track 4 interval 236

Effects
-------

When the dropped track was the only active track, the active set is empty in
the cycle after the drop, so the load of the read position starts in the
same cycle as the re-entry, with track 0 as the lowest confirmed track. The
load steps hold off every read and every drop for the next three cycles,
and the load itself is taken only if its track is still live, which track 0
no longer is in the last step. The load then starts again from track 4.
Only a STATUS read that lands in those three cycles sees it, as track 0
shown active. The load path has no cycle of margin, though. A
load that waits for an event word would leave the track active and live in
the second cycle, and the stall rule would drop it and count it again. That
case was reasoned through and not run.

When another active track remains and none has its ahead bit set, the
dropped track is dropped and counted again in each of the three cycles.
``test=silent_pair`` silences tracks 0 and 1 together while group 1 comes
up: SKEW_COUNT reads 5 where the specification gives 2.

When the dropped track closes the interval within those cycles, the hold
lets its join bit through, the track rejoins, and its codeword 0 of the
interval is read and released after its drop was counted. The track then
leaves the active set without a count when its live bit falls, and
codewords 1 to 15 of that interval never leave. Further drops at the same
codeword keep the join window open, so the window spans about four cycles.
``test=held_group`` stops group 0 for ``+hold_bits`` bits with its tracks at
one phase. At the default seed, 4385 to 4390 bits fail and 4384, 4391 and
4392 pass.

Fix
---

The aligner (``rtl/tsd_aligner.sv``) needs a 16-bit mask of dropped
tracks. It is cleared by the core reset, set from the cursor on a drop and
cleared when the track's live bit falls, and the join rule excludes it. The
register is updated beside the active set, and the joiners term (line 204)
gains one factor::

  logic [15:0] dropped;
  dropped <= (dropped | (skew_drop ? cursor : 16'd0)) & live;
  assign joiners = (join_window && status_valid && load_step == 2'd0) ? (join_sel & live & ~active_live & ~dropped) : 16'd0;

The live bit of a dropped track always falls, because its writer leaves
once its active bit has been low for a cycle, so the mask cannot keep a
track out after its next confirmation. The RTL is frozen, so the fix was
built only in a scratch copy, and both tests stay in the extra bench runs as
listed misses.

===============================  ======================  ======================
run                              frozen RTL              scratch fix
===============================  ======================  ======================
default list, 12 runs            12 pass                 12 pass
silent_pair, seeds default 1 2   fail, SKEW_COUNT 5      pass, SKEW_COUNT 2
held_group, hold_bits 4384-4392  6 of 9 fail             9 of 9 pass
silent, seed 5                   pass                    pass
===============================  ======================  ======================

The frozen bench was built with ``signoff run signoff/tsd_top.toml --only
lock,design,bench``, which passed its twelve runs. The probe and fix benches
were scratch Verilator builds of the same sources with bound ``$display``
probes. Coverage, mutants, gate-level runs and the other extra runs were
not run on this change.

With the dropped bit
--------------------

Commit 2a44ee4 puts the dropped bit into the aligner as described above. On
that commit both benches pass with ``--only lock,design,bench``.
``scripts/bench_long.sh`` with two jobs passes ``test=silent_pair``,
``test=held_group``, ``test=silent`` and the long backpressure and skew
runs. It fails restart seeds 38 and 54 and workload seed 24 with the
figures already listed as misses (956, 952 and 883 core cycles against 828
or 829). ``test=silent_pair`` passes at the default seed and seeds 1 to 4
with SKEW_COUNT 2. ``test=held_group`` passes at every ``+hold_bits`` from
4380 to 4395, with SKEW_COUNT 0 up to 4384, 1 to 3 from 4385 to 4388 and 4
from 4389 on. ``test=silent`` passes at seeds 1 to 10.

The silent run now ends with the case, so that the top's mutants and
gate-level checks see the rule. The partition's list has no silent run,
and the aligner is not in its RTL. Tracks 0 and 4 to 7 go silent, group 2 comes up an
interval later, and SKEW_COUNT must rise by one for each track that STATUS
shows active before the drops (tracks 0, 4, 5 and 6, and track 7 at some
seeds). The step adds 34 us of simulated time (136 to 170 us at the
default seed). Its wait of one interval matters. In a first version group
2 came up at once, confirmed at the read position and joined, and its ahead
bit held the dropped tracks out, so the frozen aligner counted the same 4
drops as the new one. With the wait, a scratch build with the frozen
aligner fails the step.
Every track but the last is dropped and counted four times (that aligner
has no dropped bit, and the probe prints 0000 in its place)::

  170053.4 PROBE skew_drop cursor 0001 active 0071 live 0f71 ri 43 rc 0 dropped 0000 ready 0000 bad 0000 stalled 0400
  170060.9 PROBE skew_drop cursor 0001 active 0070 live 0f71 ri 43 rc 0 dropped 0000 ready 0000 bad 0000 stalled 0400
  170384.2 ns ERROR SKEW_COUNT rose by 13 after the stall rule dropped tracks 0071

At seed 2 it rises by 17 for tracks 00f1. A scratch build of the branch's
sources with the new step passes at the default seed and seeds 1 to 10,
with SKEW_COUNT rising by 4 or 5, and the bench built by ``signoff`` passes
it at the default seed.

====================================  ====================  ====================
run                                   frozen aligner        commit 2a44ee4
====================================  ====================  ====================
silent with its new step, seeds       default and 2 run,    pass
default and 1 to 10                   both fail
silent_pair, seeds default and 1-4    default run, fails    pass, SKEW_COUNT 2
held_group, hold_bits 4380 to 4395    4384 to 4392 run,     pass
                                      4385 to 4390 fail
====================================  ====================  ====================

``test=held_group`` stays in ``scripts/bench_long.sh`` because its window
of ``+hold_bits`` follows the seed's timing. On the frozen aligner at 4388
it fails at the default seed and seed 3 and passes at seeds 1, 2 and 4.
Coverage, mutants, gate-level runs and ``scripts/restart_sweep.sh`` were
not run. The frozen-aligner runs used scratch Verilator builds with the
old ``tsd_aligner.sv``, one of them with a ``$display`` probe of the
aligner added to a copy of the bench.

With the drop to the writer
---------------------------

Commit e9161b0 registers each skew or stall drop to the track's writer
(``release_drop``), which then leaves as on a fall of its active bit, and
keeps dropped tracks out of the load with no active track. Commit 1ae8d3f
lets no track join while no track is active. The runs below used the
branch head, commit 6446099, which also holds the silent run's new step.
Both benches pass with ``--only lock,design,bench``, the top's with its
twelve runs (20 of 20 items) and the partition's with its eleven (16 of
16 items).

``scripts/bench_long.sh`` with two jobs passes ``test=silent``,
``test=silent_pair``, ``test=held_group`` and the long backpressure and
skew runs. It fails restart seeds 38 and 54 and workload seed 24 with the
figures already listed as misses (956, 952 and 883 core cycles against 828
or 829). ``test=silent_pair`` passes at the default seed and seeds 1 to 4
with SKEW_COUNT 2. ``test=held_group`` passes at every ``+hold_bits`` from
4380 to 4395, with the counts seen on commit 2a44ee4 (0 up to 4384, 1 at
4385 and 4386, 2 at 4387, 3 at 4388 and 4 from 4389 on). ``test=silent``
passes at seeds 1 to 10. Its last step's SKEW_COUNT rises by 4 for tracks
0071 (seeds 1 and 5 to 7) and by 5 for tracks 00f1 (the other seeds).

The rule against joins while no track is active could change a restart's
figure. ``test=restart`` at seeds 1 to 40 and ``test=workload`` at
seeds 1 to 20 were therefore run on the branch head and on a scratch build
of the same bench with the frozen RTL of commit 2da72c3. All 920
RESTART_LATENCY figures of the 60 runs are equal, and so are the verdicts.
Restart seed 38 fails on both (956 core cycles in group 2), and every
other run passes.

A track dropped in the cycle it joins
-------------------------------------

``test=stalled_joiner`` drops a joiner that was never active. Track 4 is
the only active track when it goes silent with lock high. Its lane passes
the first missed mark, so the read position waits at codeword 0 of the
interval after the silent one. Track 0 runs 13 intervals and 280 bits
behind track 4, so while track 4 is read it loses its confirmation at each
close (its newest closed interval lies more than six behind ``ri``). Its
close of ``ri - 6`` is its ninth since the read position last moved. The
join bit and the stalled bit that this close sets reach the aligner in the
same cycle, and track 0 is at the cursor and not ready. The run requires
SKEW_COUNT 2 (tracks 0 and 4), a load at ``ri - 5``, where track 0 is
confirmed again by its first close after the drop, and every later
interval of track 0 released whole. It passes on the branch head at the
default seed and seeds 1 to 10 in 62 us of simulated time. The timing is
the same at every seed, and only the interval indices and the data change.
The run needs the two groups 13 intervals apart from the start, so it
runs in ``scripts/bench_long.sh`` and not as a step of a default run.
With the run added (commit f71be04), ``scripts/bench_long.sh`` with two
jobs passes it and the five runs above and fails the same three seeds with
the same figures, and both benches pass with ``--only lock,design,bench``.

A ``$display`` probe of the aligner in scratch builds shows the drop at
each RTL version (default seed, ``ri`` 171)::

  branch head
  49382.0 PROBE skew_drop cursor 0001 active 0010 joiners 0001 live 0011 ri 171 rc 0 dropped 0000 ready 0000 stalled 0001
  49389.5 PROBE skew_drop cursor 0010 active 0010 joiners 0000 live 0011 ri 171 rc 0 dropped 0001 ready 0000 stalled 0001
  52509.5 PROBE ri_load interval 166

  commit 2da72c3, one drop of track 0 in each cycle up to
  68071.7 PROBE skew_drop cursor 0001 active 0010 joiners 0001 live 0011 ri 171 rc 0 dropped 0000 ready 0000 stalled 0001
  68086.8 PROBE skew_drop cursor 0010 active 0011 joiners 0000 live 0011 ri 171 rc 0 dropped 0000 ready 0001 stalled 0001
  73379.4 ns ERROR SKEW_COUNT reads 2488 after the stall rule dropped tracks 0 and 4, expected 2

  commit 2a44ee4
  49389.5 PROBE skew_drop cursor 0010 active 0010 joiners 0000 live 0011 ri 171 rc 0 dropped 0001 ready 0000 stalled 0001
  49397.0 PROBE load_start live 0011 dropped 0011
  49419.6 PROBE ri_load interval 165
  58944.9 ns ERROR track 0 released from interval 1189, expected interval 1190, its first close after the drop at 1189

On commit 2a44ee4 the dropped track is not shut out in this run. Track 4
was the last active track, so the load with no active track starts in the
cycle after its drop and takes track 0, whose dropped bit is set but whose
confirmation never fell. The read position is loaded with ``ri - 6``, the
interval that track 0 closed before its drop. A shut-out needs another active track that stays in the
release order, and no run was made for it.

================================  ===============  ===============  ===============
stalled_joiner                    commit 2da72c3   commit 2a44ee4   branch head
================================  ===============  ===============  ===============
seeds                             default, 1, 2    default, 1, 2    default, 1-10
SKEW_COUNT                        2488             2                2
first interval of track 0         ``ri``           ``ri - 6``       ``ri - 5``
verdict                           fail             fail             pass
================================  ===============  ===============  ===============

The bench's order check failed the reload at first, because track 0's
first word after the event word lies before track 4's last one. The event
word already places that word, and the interface manual lets a reload
start at an earlier interval, so the check now skips the first word after
an event word.

Coverage, mutants, gate-level runs and ``scripts/restart_sweep.sh`` were
not run, and no seeds of the other extra runs beyond those listed. The
scratch builds were Verilator builds of the branch's bench with the RTL of
each commit, without ``signoff``.

With the load held off for a joiner
-----------------------------------

Commit 37f7b7e lets a track join in a cycle with no active track and holds
off the load in that cycle, in place of the rule of 1ae8d3f that no track
joins while no track is active. On that commit both benches pass with
``--only lock,design,bench``, the top's with its twelve runs (20 of 20
items) and the partition's with its eleven (16 of 16 items).

``scripts/bench_long.sh`` with two jobs passes ``test=silent``,
``test=silent_pair``, ``test=held_group``, ``test=stalled_joiner`` and the
long backpressure and skew runs. It fails restart seeds 38 and 54 and
workload seed 24 with the figures already listed as misses (956, 952 and
883 core cycles against 828 or 829). That run used a checkout of the commit
outside the project's folder, where the lock step found nothing to compare.
``test=stalled_joiner`` passes at the default seed and seeds 1 to 10 with
SKEW_COUNT 2 and track 0 released from the same intervals as on commit
6446099. ``test=silent_pair`` passes at the default seed and seeds 1 to 4
with SKEW_COUNT 2. ``test=held_group`` passes at every ``+hold_bits`` from
4380 to 4395 with the counts seen before (0 up to 4384, 1 at 4385 and
4386, 2 at 4387, 3 at 4388 and 4 from 4389 on). ``test=silent`` passes at
seeds 1 to 10 with the same rises as before. ``test=restart`` at seeds 1 to
40 and ``test=workload`` at seeds 1 to 20 give the same 920
RESTART_LATENCY figures and verdicts as the frozen RTL's runs recorded
above. Restart seed 38 fails at 956 core cycles in group 2, and every other
run passes.

A join in the cycle after the drop
----------------------------------

``test=idle_joiner`` reaches the cycle that the commit changes. Track 4 is
the only active track when it goes silent with lock high, and the read
position waits at codeword 0 of ``ri``. Track 5 starts sending in interval
``ri``, so its first confirmed interval lies past ``ri``, and its ninth
close lets the stall rule drop track 4. Track 6 starts sending in interval
``ri - 1``, nine intervals behind track 5 and ``+join_bits`` bits later in
phase, so its first close confirms ``ri`` with the track ready. The run
requires the read position to continue at ``ri`` with track 6, no event
word, SKEW_COUNT 1, track 5 released from its first confirmed interval and
every later interval of both tracks released whole. At the default of 2
bits, a ``$display`` probe of the aligner shows the join bit in the cycle
after the drop and no load (branch head, default seed, ``ri`` 205)::

  54118.3 PROBE skew_drop cursor 0010 active 0010 joiners 0000 live 0070 ri 205 rc 0 dropped 0000 ready 0000 stalled 0020
  54125.8 PROBE join joiners 0040 active 0000 live 0070 join_sel 0050 ri 205 rc 0 load_start 0

Commit e9161b0 starts the load in that cycle beside the join and reloads
``ri`` with track 5's first confirmed interval, so track 6's interval
``ri`` never leaves. Commit 1ae8d3f blocks the join and makes the same
load, and track 6 joins only at ``ri + 3``::

  commit e9161b0
  54125.8 PROBE join joiners 0040 active 0000 live 0070 join_sel 0050 ri 205 rc 0 load_start 1
  54148.4 PROBE ri_load interval 206
  66921.5 ns ERROR track 6 released from interval 1230, expected interval 1229, where it joined with no active track

  commit 1ae8d3f
  54125.8 PROBE load_start live 0070 dropped 0010 join_sel 0050
  54148.4 PROBE ri_load interval 206
  54652.1 PROBE join joiners 0040 active 0020 live 0060 join_sel 0060 ri 208 rc 0 load_start 0
  73176.5 ns ERROR track 6 released from interval 1232, expected interval 1229, where it joined with no active track

Both also fail the check for an event word. At 0 and 1 bits track 6 joins
in the cycle of the drop, and all three commits pass. At 3 bits track 6's
confirmation reaches the aligner in the cycle after the drop, but its join
bit comes a cycle later, after the load from track 5 has started. All three
commits then release track 6 from ``ri + 3`` after an event word. The load
with no active track then follows its rule, and the run's checks do not
apply. The run therefore keeps
2 bits and runs in ``scripts/bench_long.sh`` (commit 0d87afb). The timing
is the same at every seed. On the branch head the run passes at the
default seed, at seeds 1 to 10 and at 0, 1 and 2 bits, in 64 us of
simulated time, and ``scripts/bench_long.sh`` passes it with the results
above for its other runs.

==================  ==============  ==============  ==============
idle_joiner         commit e9161b0  commit 1ae8d3f  branch head
==================  ==============  ==============  ==============
join_bits 0 and 1   pass            pass            pass
join_bits 2         fail            fail            pass
join_bits 3         fail            fail            fail
==================  ==============  ==============  ==============

Coverage, mutants, gate-level runs and ``scripts/restart_sweep.sh`` were
not run, nor the frozen RTL on ``test=idle_joiner``. The timing figures in
the commit's message were not checked. The runs at earlier commits used
scratch Verilator builds of the branch's bench with each commit's RTL and
the probe bound to the aligner, without ``signoff``.

Top through the clock tree stage
--------------------------------

The top was synthesized, placed and taken through the clock tree stage
twice from the branch, with the partition of release 1.0, at 6 threads
(``make top-cts``, outside the release's build folder). At 1ae8d3f, which
blocked joins while no track was active, the stage's repair ended at
-0.332 ns on core_clk, on paths from a sequencer's running bit through the
aligner's join and cursor logic into its own registers::

  path  -0.332 ns slack, 11.781 ns arrival, 63 cells: g_group[2].u_sequencer/running$_DFF_PN0_/Q -> u_aligner/_2696_/D

The frozen RTL had ended that stage at +0.069 ns. At 37f7b7e, where the
join holds off the load, no aligner decision path is among the twenty
worst. The stage ended at -0.368 ns, on the partitions' codeword ports into
the banks and on out_ready into the output buffer and the credits::

  setup core_clk   WNS   -0.368 ns  TNS     -4.955 ns
  path  -0.368 ns slack, 11.666 ns arrival, 33 cells: u_group2/cw_data[90] -> u_bank9/u_sram/A_WEN
  path  -0.345 ns slack, 11.874 ns arrival, 12 cells: out_ready -> u_output_buffer/out_data[44]$_DFFE_PN0P_/D

Those paths also led the frozen RTL's list before the stage's repair
(-0.416 ns and -0.409 ns), which met them there. Placement read +0.026 ns
against +0.045 ns on the frozen RTL. The stage's hold repair, after its
setup repair had met them, took them out again; the run record "Release 1.1
run" gives the cause and the fix, and the layout that followed.

After the merge with release 1.0
--------------------------------

The merge of release 1.0 into the branch (commit 39a2fe9) ran the lost
withdrawal of track 10 and then the stall drops as the silent run's last
two steps. Both had been written for group 2 still down. The lost
withdrawal leaves group 2 up with track 10 active, so the stall step found
track 10 in STATUS and group 2 never came up again::

  fail run/test=silent: BENCH FAIL, after: 176451.7 ns ERROR active tracks 04f1 before the stall drops, expected two or more of tracks 0 and 4 to 7

The lost withdrawal stays as it was, because the survivor that it answers
lies in writer 10. The stall step now follows it with group 3 as the group
that comes up, and track 10 goes silent beside tracks 0 and 4 to 7, so
its drop is counted with theirs. In a first version all six tracks went
silent at one instant, and seeds 3 and 4 failed. At seed 3 track 7 had
passed the next mark and closed one more interval than the others. A
``$display`` probe of the aligner showed the other tracks dropped at
codeword 0 and the read position then moving on with track 7 alone, which
restarted the stall count::

  214108.2 PROBE skew_drop cursor 0400 active 0480 live f4e0 ri 203 rc 0 dropped 0070 ready 0080 stalled 5000
  214333.7 PROBE ri_step ri 203 active 0080
  232166.4 ns ERROR group 3 beside the silent tracks: tracks f000 not released within 49889 ns

At seed 4 STATUS still showed tracks 0 and 7 active at the end.
Each track now goes silent at bit 200 of the same interval, one past the
newest interval that any of them sends, so none of them closes that
interval and the read position waits for all of them at its codeword 0.
The check on SKEW_COUNT and the final STATUS (every group locked, tracks
12 to 15 active) are kept.

===============================  ======================  ======================
test=silent                      branch RTL              release 1.0 RTL
===============================  ======================  ======================
commit 39a2fe9, default seed     fail, STATUS 04f1       not run
first version, seeds 1 to 10     8 pass, 3 and 4 fail    not run
this version, default seed       pass, rise of 6         fail, rise of 21
this version, seeds 1 to 10      pass, rise of 6         fail, rise of 21
===============================  ======================  ======================

On the release 1.0 RTL the only error at each seed is the stall step's
``ERROR SKEW_COUNT rose by 21 after the stall rule dropped tracks 04f1``.
The lost withdrawal passes there, as it did on main. With mutant 98
(``first_span[7]`` stuck at 0 in writer 10) in a scratch copy of the
branch's RTL, the silent run fails at the default seed with the tool's
plusargs and at seeds 1 to 3, on the lost withdrawal
(``163868.5 ns ERROR track 10 released at interval 1071 codeword 0, before
its first confirmed interval, at 1074 or later`` at the default seed). The
stall step that follows it still passes with a rise of 6.

The silent run now simulates 211 us at the default seed, against the
173 us recorded on main and 170 us on the branch before the merge. The
lost withdrawal takes 37 us and the stall step 38 us, of which up to two
intervals are the wait for the common interval. The top's twelve runs simulate 2,044 us in
all. With ``--only lock,design,bench``, ``signoff`` passes the top's bench
(20 of 20 items, with the note that the runs took 87 s in all) and the
partition's (16 of 16 items, 73 s), whose list has no silent run. The
release and mutant benches were scratch Verilator builds with the
sign-off's bench build command, with only the paths changed. Coverage,
the mutants check, gate-level runs, ``scripts/bench_long.sh`` and the
extra runs were not run on this change.
