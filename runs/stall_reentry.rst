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
