# Parlance-TSD

Parlance-TSD is the track sync detector and deskew buffer of a tape drive's
read SoC. It takes 16 tracks of 6-bit soft detector output, finds the
codeword boundaries of each track with a correlator and a phase trellis,
decodes the rate-32/33 code, and releases the codewords of all tracks
deskewed, in resync order, on a 48-bit valid/ready stream at one codeword
per core cycle. It is closed in IHP SG13G2 as a top level (`tsd_top`, with
16 SRAM skew banks) and four copies of one hardened group partition
(`tsd_group`, four tracks each), at a 180 MHz track clock and a 133 MHz
core clock, in functional and scan shift modes.

![routed top](doc/images/tsd_top.png)

The picture is the top of one-go run 8 (1,564.32 x 8,792.28 um), the
layout of main's RTL (commit cab8421) with the fix stage of commit
59bfe74, drawn as its north and south halves side by side by
`scripts/top_picture.py` (`make picture`): the four partitions on the
west, the 16 skew banks on the east, the channels between the partitions
and the corridor between partitions and banks. The routed partition of
the same RTL is in `doc/images/tsd_group_onego_7.png` (one-go run 7, whose
partition stages gave the same final figures as run 8's).

## Targets and results

Figures of both levels come from one-go run 6 (run record "One-go run
6"), the last finished layout, of the RTL of commit b38fd94 (main's RTL,
commit cab8421, is in one-go run 7; see Status). One `make -j2 signoff`
from a clean clone of commit b38fd94 built the partition `group_onego_6` and judged it with
`group_signoff_21`. Its top (`top_eco_22`) failed the top's slew limit at
one pin, and the top went on from the ECO's database with the fix stage of
commit 0f67a71 (layout `top_fix_2`) and the skew stage of commit e238636
(`make top-skew` and `make signoff-top` in a clone of that commit on a copy
of the same build): layout `top_skew_1`, judged by `top_signoff_23`.
The project's own scripts ran on `group_onego_6` and `top_skew_1` with the
sign-offs' parasitics. The seed sweeps were made with
`scripts/restart_sweep.sh` on the bench of commit b38fd94; those of main's
RTL are in the restart row and the run record "Mark check after one-go
run 6".

| target (requirements) | limit | tsd_group | tsd_top |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, both modes | >= 0 ns | +0.0896 ns | +0.0021 ns (the aligner's decision path into active[9]); flat core_clk +0.002 ns, group clocks +0.09 ns |
| hold, every corner, both modes | >= 0 ns | +0.0374 ns | +0.0333 ns; flat +0.033 ns (core_clk, fast corner), +0.047 ns (group clocks), scan_clk +0.000 ns |
| group-clock and core_clk skew, insertion | 0.6 / 0.8 ns, 4.6 / 5.1 ns | 0.566 ns; grp_clk 2.22 to 2.58 ns in the final stage | clocks check passes (clock-pin slew 123.9 ps against 150, port skew 0.228 ns against 0.5); flat core_clk 0.673 ns at the slow corner (3.712 to 4.386 ns), 0.339 ns at the fast (1.575 to 1.914 ns); group clocks 0.357 ns; `top_fix_2` before the skew stage: 0.897 ns |
| static IR drop per rail | 1% partition, 2% top | 0.314% | 0.255% (3.06 mV) |
| slew, capacitance, fanout | Liberty's and the SDC's | pass | pass; `top_eco_22` before the fix stage: 2.544 ns against 2.507 at track 13's capture chain |
| restart within two resync intervals | <= 100% | workload run 66.8% at its default seed (per group in the integration notes); restart seeds 1 to 200: worst 93.0%, seed 109 fails the bench's check of RESTART_LATENCY against the stream at 83.1%; workload seeds 1 to 80: worst 66.8%; `guard_copy` misses at seeds 1, 2 and 5 (worst 108.8%; the cause allows about 116%) and `data_copy +sigma=6` at seed 10 (about 198%), both listed; main's RTL (commit cab8421) gives the same without noise, and under noise of sigma 6 with a copy in the data misses more often (`restart_noise_deferral`) | same bench |
| drain while a backlog waits | 1,000 words / 1,000 cycles | 1,000 | same bench |
| DRC and LVS | clean | clean | clean |
| antenna rules | none broken | passes | passes |
| mutants, all / control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors 15, 90, 93); on the bench of commit b53da57, 30 of 30 and 18 of 20 (survivors 90, 93, with their reasons) | 28 of 30, 14 of 20 on the bench of commit e238636 (survivors 21, 28, 96, 97, 103, 104, 106, 109; 96 and 97 now have tests, 104 has none, listed) |
| coverage, lines / branches | 90% | 99.7% / 99.6% | 99.4% / 98.3% |
| outline (goal at the freeze) | 1,596,000 / 13,755,000 um2 | 1,595,859 um2 | 13,753,939 um2 |
| cells (planned) | 58,000 (first estimate 18,000) / 13,000 | 59,870 (bound 116,000; 63,654 synthesized) | size item passes; 31,633 logic cells, 33,994 synthesized |
| scan shift and four-state reset | pass | pass | pass (layouts top_skew_1, group_onego_6) |
| misframed words, a copy of the field in every interval, sigma 6 | none leaves unflagged | this layout's RTL: model 6 false confirmations in 12,046 acquisitions, 128 misframed unflagged words of 1,305,856; main's RTL (commit cab8421): model 0 in 48,000 acquisitions, none unflagged of 5,176,528, and none in any bench run | same design |

The partition's planned size was corrected to 58,000 cells at NUM_PHASES 5
with two candidate slots a lane (first estimate 18,000; Parlance-TSD
specification, Sizes). Both outlines are fixed numbers derived once at the
freeze: the partition 732.96 x 2,177.28 um and the slot 1,564.32 x
8,792.28 um, with 20.16 um channels that put every partition pin on the
top's Metal3 tracks (Parlance-TSD specification, Outline derivation).

## Status

**One-go run 8 signs off both levels of main's RTL (commit cab8421).**
`make -j2 signoff SIGNOFF_FLAGS=--record` at the Makefile's default
thread counts, in a clean clone of commit 59bfe74 (run record "One-go run
8"), ended with SIGNOFF PASS at both levels and every own check passing:

- partition: SIGNOFF PASS, 34 checks (setup +0.364 ns, hold +0.029 ns,
  mutants 100% and 90%, survivors 90 and 93; coverage 99.7% / 99.6%;
  IR 0.343%; 63,656 cells in synthesis, 73% utilization);
- top: SIGNOFF PASS, 34 checks (setup +0.1966 ns, hold +0.0301 ns; the
  electrical check passes in both modes; clock skew 0.544 ns, clock-pin
  slew 110.4 ps, port skew 0.273 ns; IR 0.252%; mutants 28 of 30 and 16
  of 20, survivors 21, 28, 103, 104, 106 and 109; coverage 99.4% /
  98.3%; power 645.6 mW);
- scan shift (every chain), four-state reset, flat timing in both modes
  at both corners and the clock report at both corners: PASS.

The fix stage (`make top-fix`) now also splits a signal net whose driver
is over 95% of its own Liberty capacitance limit after the ECO's reroute.
In this run it split one net, that of fanout32490 (a sg13g2_buf_1 read at
311.5 fF against its 300 fF limit on the ECO's routes), and its closing
check found no net over either limit. The same closing check, run on the
ECO's database before the split, fails on that net. The sign-off's record
(`runs/signoff.csv`) holds this run's figures. With `--record` the
record check writes the figures and does not compare them (N/A in both
sign-offs of this run). No run without `--record` has compared a fresh
build against them yet. The flow gave the same figures at a fixed thread
count before, and this run used the Makefile's defaults. Report
excerpts are in `runs/one_go_8_reports.txt` (made by
`scripts/run_excerpts.py`).

The table below still gives the figures of one-go run 6 (RTL of commit
b38fd94) where this run's are not restated above; the run record "One-go
run 8" has this run's. `make views` and `make handoff-check` had not been
run on this layout at this commit. CI's `.ci/run` was not run on
these commits. The flow change is in the top's fix stage, which CI does
not run. CI's last pass took over the 20-minute aim (`ci_time`).

The two mends (Parlance-TSD specification, Mark check and Acquisition, and
Change control):

- A copy of the resync field in the data is no longer confirmed as a grid
  under noise of sigma 6. A candidate is confirmed at its first check only
  with a fault cost of zero; any cost defers it, and a deferred candidate
  is confirmed at the first check whose own interval costs at most half a
  strong level (2 at the threshold of 320), each interval till then
  closing suspect, so its words leave flagged. In the model's acquisition
  sweep at sigma 6 (48,000 acquisitions with a copy of each interval's
  field at a random bit of every interval) there is no false confirmation
  and no misframed unflagged word, against 6 in 12,046 and 128 words on
  the RTL of commit b38fd94. No bench run on this RTL released a misframed
  word unflagged. The cases run's `copy_confirm` holds four tracks of that
  sweep on which the older rule confirmed the copy; it fails on the RTL of
  commit b38fd94 and passes on main.
- An older candidate's sum at an opening counts four windows, the one that
  ends in the opening cycle in place of the oldest, as Acquisition states;
  it counted five. The cases run's `older_window` fails on the RTL of
  commit b38fd94 (RESTART_LATENCY 1231 core cycles where the model gives
  375) and passes on main.

The first mend costs restarts under that noise: a true candidate now stays
deferred until an interval of its own is nearly clean, and a check that
fails in that time drops it, which loses intervals. With a copy of the field
in every interval of group 1 and noise of sigma 6, `test=data_copy` misses
at 4 of seeds 1 to 12 with the copy at bit 158 (none on commit b38fd94),
at 4 with bit 247 (1 there), at 3 with bit 368 (1 there), and at 15 of 40
with a copy at a random bit (9 there), each by lost intervals or a late
restart and none by a misframed word (`restart_noise_deferral`). A first
form of the mend, judging a deferred candidate once on both intervals,
missed at 9 of the 12 seeds at bit 158; a bound of one strong level for a
deferred candidate left 2 false confirmations in 48,000. Without noise the
restarts are as before: the workload run's twelve restarts give the figures
of the integration notes (worst 66.8%), and restart seeds 1 to 200 pass
but seed 109, as on commit b38fd94 (worst 93.0%).

A copy of the field on the true row ahead of the first true mark still
has no mend. Both candidates have passed
every window when the guard refuses the true word, and the copy ahead of
the mark and a false field after it show the lane the same evidence, so
the case stays listed with the worst that its cause allows, about 116% of
two resync intervals (`restart_copy_ahead`).

**Release 1.1 is the last release** (tag `release-1.1`, commit 3995ba5),
made by `signoff run --release` on both levels (`top_release_4` on layout
`top_eco_16`, `group_release_4` on layout `group_route_19`), on the RTL
before the mends of one-go runs 3, 5 and 6. Its views have no arcs related
to scan_clk (integration notes, Views). Release 1.0 (tag `release-1.0`,
commit 5b8c7f6) carries the frozen RTL without the fix of review case 20.
No release has been made of the layouts of one-go runs 3, 5 and 6.

## Closed and open

Closed:

- Two repairs of main's RTL after one-go run 6, in the RTL, the model, the
  specification and the cases run (commit cab8421): a false grid from a
  copy of the field under noise of sigma 6 is no longer confirmed (model,
  48,000 acquisitions: no false confirmation, no misframed unflagged word;
  test `copy_confirm`), and an older candidate's sum at an opening counts
  four windows (test `older_window`). Both tests fail on the RTL of commit
  b38fd94 and pass on main. The twelve default runs pass on main (a bench
  built outside signoff with the sign-off's build command, run as the
  sign-off runs them; one-go run 7's sign-offs run the same bench). The
  cost of the first repair to restarts under noise is listed
  (`restart_noise_deferral`).
- The top of one-go run 6 (RTL of commit b38fd94), signed off:
  `top_signoff_23` on layout `top_skew_1` reads SIGNOFF PASS with 30 checks, with the partition's
  sign-off `group_signoff_21` in the same build.
- A skew stage on the top's routed database (`flow/tsd_top/skew.tcl`).
  It reads core_clk at every branch of the extracted tree, takes a delay
  cell out of the pin chain of a partition that comes late, puts one
  ahead of a tap branch that comes early, and gives a smaller delay cell
  to a hold cell on a path near the setup limit. Each edit is made only
  where the setup and hold slack of the registers that move allow it. It
  routes only the changed nets and fails unless the route is clean, the
  skew it reads is within 0.75 ns and setup and hold are no worse. It was
  seen failing on `top_fix_2` with no edits (skew 0.902 ns). On
  `top_skew_1` the flat clock report reads core_clk skew 0.673 ns against
  0.8, and flat timing passes in both modes at both corners.
- Tests for top survivors 96 and 97 of `top_signoff_21` and partition
  survivor 15 of `group_signoff_21`: the cases run's new plays
  `opening_rival` and `slip_traceback` and `older_tie` played on group 0
  as well, each seen killing its mutant applied by hand. Top survivors 28
  and 103 are equivalent by reasoning that a probe supports
  (`runs/mutant_survivors.rst`). Both default lists pass with them.
- The false grid confirmed on one interval under noise of sigma 6, in
  part: the lead at the mark check, laid out in one-go run 6, and the
  cases run's `grid_lead`, seen failing on the RTL of one-go run 5 and
  passing on main. In the model's acquisition sweep (12,000 acquisitions
  a level) false confirmations at sigma 6 fell from 13 to 6 and misframed
  unflagged words from 272 to 128; the rest is the first repair above.
- The partition's layout of the RTL of commit b38fd94, signed off
  (`group_signoff_21`).
- A fix stage on the top's routed database (`flow/tsd_top/fix.tcl`),
  which splits the nets that the ECO's reroute leaves near the slew
  limit, routes only their nets, and fails unless the route is clean and
  no net is over the limit (seen failing on the unfixed layout with no
  net split).
- The specification's sentence on an older candidate's last four windows
  states the design's rule, a parity cost that is not zero.
- Tests for top survivors 12, 28 and 30 of `top_signoff_18`: the cases
  run's `confidence_edge`, `older_tie` and `own_mark`, each seen killing
  its mutant applied by hand. Survivors 104 and 107 are equivalent by
  reasoning (`runs/mutant_survivors.rst`).
- Five mends in main's RTL after one-go run 3, laid out in one-go run 5
  and signed off there at both levels, each with its test in
  `scripts/bench_long.sh`, seen failing on the RTL of one-go run 3 and
  passing on main: `data_copy +copy_bit=368 +sigma=6`
  (5 to 89 unflagged misframed words at 10 of seeds 1 to 12, now none;
  seed 10 still late, listed), `doubt_copy` (6 of 8 seeds over two resync
  intervals, worst 116.4%, now all pass, worst 66.7%), `far_track +far=14
  +far_bits=100` (15 tracks shut out at every seed, now released with the
  far track dropped), `far_joiner` (4 of 6 seeds lost the lagging track
  for the rest of the run, now all pass), `stall_backlog +lock_after=1.8`
  (7 of 8 lost the waiting tracks' first confirmed interval, now none) and
  `load_survey` (5 of 8 released a group late, now none); `guard_copy`
  misses at 3 of 6 seeds instead of 5 (listed). When a slot opens beside
  an older candidate, the older one's last four failed windows count in
  its parity sum, which the restart sweep asked for (seeds 19, 91, 134,
  136, 138, 152, 190 and 191 were one interval late on commit f593658,
  108.0% to 112.4%, and pass now). The bank writer keeps its
  suspect bits at a withdrawal, found when a word of a suspect interval
  left unflagged in the cases run on an intermediate case set. The default
  list passes and the reference model's 18 tests pass.
- One `make -j2 signoff` from a clean clone that signs off both levels:
  one-go run 5 (commit 06ff6e0). One-go runs 1 to 3 needed later
  invocations or a sign-off from a later commit, and run 4 was stopped.
- The six mends after release 1.1 in the RTL, model and documents, laid
  out in one-go run 3 and signed off there at both levels. Their runs,
  each seen failing on release 1.1's RTL: `data_copy`
  (up to 772 corrupted codewords, 494 unflagged, now none),
  `tied_copies` and `row_copies` (restarts up to 166.6% and 116.6%, now at
  most 72.5% and 66.5% over seeds 1 to 40), `failed_candidate` (137% to
  139%, now at most 89.1%), `far_track` (up to 14 healthy tracks shut
  out), `reload_order` with and without `+by_lock_fall`, `stall_backlog`,
  `event_overflow` (a jump of 17 intervals with no event word) and the
  first step of `registers` (cmd_ready took a second command). All 32 runs
  of `scripts/bench_long.sh` pass on commit 7b2bad1, the default list
  passes, and the reference model's 18 tests pass. The restart sweep on
  this RTL reads 93.0% at worst over seeds 1 to 200 (`runs/restart_sweep_3.rst`).
- Timing views: both levels' views leave scan_clk free, and each
  written Liberty view is checked for arcs related to every clock pin
  (`scripts/check_view_arcs.py`, seen failing on one-go run 2's
  partition view with its scan_clk arcs taken out). In one-go run 3 the
  partition's views have 304 arcs related to scan_clk and the top's 367,
  the top's corner views read the corner's own parasitics, and the top's
  sign-off times the partitions in shift on these views.
- Nine rules of the specification and the interface manual
  stated as the design has them.
- Specification, interface manual, review table and integration notes
  (`doc/integration.rst`: ports and budgets, clocks and insertion, resets
  and the restart sequence with per-group restart figures, streams, power,
  pin sides, scan chains and views).
- Bench checks: every run fails an event word at a fresh
  start, the event word of a reload at the current interval is accepted
  (`current_reload`, which the old check failed), and the reference model
  leaves a track dropped in the step it joins out of the fresh-start rule.
- Reference model of the lane and the aligner; a testbench of twelve runs,
  among them the silent-track run of review cases 14 and 20, a FIFO filled
  in the skew run and the interval index wrap in the backpressure run.
  Every default run passes at both levels at their default seeds.
- Review case 20 (release 1.1): the dropped bit, read three times against
  the requirements and the specification. The silent run's stall step
  fails on the release 1.0 RTL (SKEW_COUNT rises by 21 for 6 drops) and
  passes at seeds 1 to 10; `test=silent_pair`, `held_group`,
  `stalled_joiner` and `idle_joiner` pass in `scripts/bench_long.sh`
  (run record "Stall withdrawal re-entry").
- Review case 21: the specification and the interface manual define a
  fresh start from the tracks that have been active since the previous
  one, as the RTL keeps the set. A track that joined and left the release
  order before its first release makes the next load send an event word,
  which names the interval that follows like any reload event.
- Review case 14: the aligner withdraws a track that holds the read
  position while another closes 9 intervals, and a reload of the read
  position that does not continue the stream sends an event word (review
  cases 14 and 17).
- The partition: SIGNOFF PASS on its fixed outline, with per-corner
  parasitics for its views, each timing view written in a session of its
  own, and `signoff run --release` on the release commit.
- The top: `signoff run --release` reads SIGNOFF PASS on layout
  `top_eco_16`. Its clock tree stage repairs setup again after its hold
  repair, which had taken the branch's port paths from +0.10 to -0.37 ns
  (`top_cts_fix_3`), and its ECO keeps delay cells out of its design-rule
  and setup repairs, where one of them had cost a flat path 1.2 ns
  (`top_eco_15`).
- Top flow, from the causes found in `top_signoff_10` (run record "Top
  closure after top_signoff_10"): partitions and banks on the top's
  routing tracks, checked by `scripts/check_floorplan.tcl` (which fails on
  the old placement); partition outputs with several loads buffered at
  their pins; each clock gate balanced on its own; hold and removal
  repaired in the shift stage; a net that keeps an antenna violation split
  by a buffer; the ECO in the chain, which buffers every net over 60% of
  the slew limit after its repair.
- Hand-off: `make views` builds GDS, LEF, Liberty, netlist, parasitics and
  stand-alone constraints for both levels; `make handoff-check` shows the
  stand-alone constraints give the project's slack on every port of both
  levels at both corners, on release 1.1's layouts and on those of one-go
  runs 3 and 5 (24 comparisons a level); `runs/views_1_1.rst`,
  `runs/views_onego_3.rst` and `runs/views_onego_5.rst` list the views of
  each with sizes and checksums (`scripts/views_table.py`).
- Mutant survivors: every survivor named by the sign-offs and release runs
  up to one-go run 3, and every partition survivor on main's RTL, has a
  test that kills it or a reason for equivalence
  (`runs/mutant_survivors.rst`). `group_signoff_20` on main's RTL left
  7, 26, 90, 92, 93, 99, 101 and 109. Three new cases of the cases run
  (`acquisition_rules`, `doubt_tie` and `lead_sums`) kill 7, 26, 92, 99,
  101 and 109, each seen on its mutant applied by hand, and the
  partition's mutants check on the bench with them (commit fcac895,
  `--only lock,design,bench,mutants`) leaves only 90 and 93. Both are
  equivalent by their reasons, 90 by a k-induction proof whose files are
  not in the repository and 93 by reasoning that probe counts support.
- CI (`.ci/run`, which calls `scripts/ci.sh`) passed on a clean clone of
  commit 33470e6 with an empty HOME in 34 minutes, on a machine
  still running the flat timing of one-go run 5 at its start (bench items
  1,342 s and 1,336 s, top mutants survivors 12, 21, 28, 30, 102, 104 and
  107). The later commits change only run records, the README and
  `signoff/pending`.

Open (each with its figure in `signoff/pending`):

- No single `make -j2 signoff` from a clean checkout of main has given
  SIGNOFF PASS at both levels (`one_go_make`): in one-go run 6 (RTL of
  commit b38fd94) the make's partition passed and its top failed the slew
  limit, and the passing top `top_signoff_23` came from the fix and skew
  stages run afterwards from clones of commits 0f67a71 and e238636 on a
  copy of that build; one-go run 7 (main's RTL) had not finished at this
  commit (see Status), so main's RTL has no signed-off layout, the
  project's scripts have not run on its layout, and its views have not
  been built.
- CI time (`ci_time`): `.ci/run` passes, but took about 30 minutes in CI
  at the last landing and 37 minutes locally on commit 6a70267, against
  the requirements' aim of 20 minutes; the bench builds and the top's
  mutants check take most of it.
- Misframed words from a copy of the field in every interval's data above
  sigma 6 (`misframed_confidence`): at sigma 6 main's RTL leaves none in
  the model (48,000 acquisitions) and the bench, but at sigma 8 the model
  still confirms a false grid in about one confirmation in 30 (52 in
  1,495; 1,648 misframed unflagged words of 778,608), as the fault costs
  of the two grids overlap even over several intervals.
- A copy of the resync field on the true row ahead of the first true mark,
  with every window of its grid passing parity, still pushes a restart past
  two resync intervals: `test=guard_copy` misses at seeds 1, 2 and 5 of 1
  to 6, worst 108.8%, and the cause allows about 116%
  (`restart_copy_ahead`).
- `test=data_copy +copy_bit=368 +sigma=6` releases no misframed word at
  seeds 1 to 12, but seed 10 releases one track late after a restart
  (about 198% of two resync intervals on commit b38fd94), when noise
  corrupts a true mark's index and the kept rule then protects the copy
  (`copy_restart_latency`); on main's RTL seeds 11 and 12 miss too
  (`restart_noise_deferral`).
- Restarts under noise with a copy of the field in the data
  (`restart_noise_deferral`): a true candidate with any fault cost at its
  first check stays deferred until an interval of its own costs at most
  half a strong level, and a check that fails meanwhile drops it and
  costs the track intervals. `test=data_copy +sigma=6` misses at 4 of
  seeds 1 to 12 with the copy at bit 158 and at bit 247, 3 at bit 368
  and 15 of 40 at a random bit, against 0, 1, 1 and 9 on commit b38fd94;
  the worst restart seen is 158% (bit 158, seed 12). Three rules were
  tried: judging a deferred candidate once on both intervals (9 of 12 at
  bit 158), a bound of one strong level for a deferred candidate (2 false
  confirmations and 32 misframed unflagged words in 48,000 acquisitions
  of the model) and the kept bound of half a level.
- The top's mutants check in `top_signoff_23` passed at 28 of 30 and 14
  of 20, at the control bar, with the same survivors as `top_signoff_21`.
  Survivor 104 (the aligner's codeword compare held at 1) has no test: it
  differs only on a bank address not written since power-up whose content
  holds the read interval, which no default run arranges
  (`top_mutants_main`). Survivors 96 and 97 are killed by the new plays,
  which that sign-off's bench did not yet have; CI's top mutants check on
  the new bench caught them (28 of 30, 16 of 20).
- Sign-offs on the latest bench (`signoff_new_bench`): `group_signoff_21`
  ran on the bench of commit b38fd94 and `top_signoff_23` on that of
  commit e238636, without the cases run's later plays (`opening_rival`,
  `slip_traceback`, `older_tie` on group 0, `older_window` and
  `copy_confirm`). One-go run 7's sign-offs run the bench of commit
  cab8421, which has them all.
- Weaknesses of main's RTL found by probes and reasoning
  (`rtl_weaknesses`): `test=data_copy +copy_random +sigma=6`, outside the
  bench's runs, fails at 15 of seeds 1 to 40 on main's RTL (9 on the RTL
  of commit b38fd94), with lost intervals, late restarts and, at seed 26,
  an interval released flagged whose mark the bench saw in the group's
  reset, none with a misframed unflagged word (`restart_noise_deferral`
  for the six seeds more). On commit b38fd94 each of its seeds was read
  against the specification's rules under noise that they cannot tell
  apart (a deferred candidate dropped at a later check, two missed marks,
  or a copy and its next copy holding both slots), and the bench's checks
  are stricter than the specification in four places (run record
  "data_copy with a random copy at sigma 6"); the seeds of main's RTL
  were not read one by one, and the reference model was not run on these
  streams. A lagging track that
  returns while a far joiner waits is still dropped once by the stall
  rule and loses about two intervals (`test=far_joiner` passes, since it
  asks only for a release again within 12 intervals); the majority rule
  for lagging joiners counts ahead tracks and not their lead; and event
  words after an all-bad interval can name other intervals.
- Release 1.1's restart misses (seeds 38 and 54 of the restart run,
  115.4% and 114.8%, and 24 of the workload, 106.6%) stand for the
  released layout. On main they pass. Restart seed 109 and `test=allstop`
  at seed 63 fail only the bench's check of RESTART_LATENCY against the
  stream (83.1% and 504 against 278 core cycles, within the bound;
  `bench_extra_seeds`).
- No release of the layouts of one-go runs 3, 5 and 6 has been made
  (`signoff run --release`); release 1.1 is the last.
- Event word checks with no run behind them: no run reaches a reload that
  continues the stream, so a scratch RTL that sends an event word there
  passed the twelve default runs and five long ones. The bench cannot see a track that
  joined and left before its first word, which keeps the next load from
  being a fresh start while its group runs (review case 21), so no run
  reaches that load either.
- The allstop run's load step keeps its watched tracks clear of false
  hits from the bit where its guard is set, so a false hit in a window
  already partly sent can still make its check fail as not made; the
  long runs `reload_order` and `stall_backlog` have no such guard
  (`bench_model_weaknesses`).
- The bench's default runs took 64 s together in `group_signoff_21` and
  84 s in `top_signoff_23`, over the 40 s that the sign-off asks for to
  keep gate simulation and mutants quick (a note, not a miss).
- CI (`.ci/run` on a clean clone of commit 6a70267 with an empty HOME)
  passed in 37 minutes (03:08 to 03:45), over the requirements' 20-minute
  aim, beside the partition's mutants check on the same machine. Its top
  mutants check, on the bench with the new plays, left survivors 21 and 28
  among all modules and 103, 104, 106 and 109 in control logic (28 of 30,
  16 of 20): 96 and 97 are caught there. The later commits change only
  documents, run records and `signoff/pending`.

## Using the repository

| command | what it does |
| --- | --- |
| `scripts/ci.sh` | the test command: sign-off of sources, bench, coverage and mutants, partition flow to global placement, floorplan check, early constraint checks |
| `make` | every stage of both levels from committed files, each redone when its inputs' content changes |
| `make -j2 signoff` | both levels to GDS and the whole sign-off run of each (the partition's while the top is built), then the project's own scripts; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures |
| `make top-eco` | the top's ECO stage on the routed database: spare hold buffers out, repairs on extracted parasitics (nets it changes estimated by placement, no buffer under sg13g2_buf_4), long nets buffered, slow clock nets at twice the spacing, every net routed again (in the chain ahead of 6_final) |
| `make top-fix` | the top's fix stage on the ECO's routed database: the ECO's routes extracted as the sign-off does at the slow corner, each signal net with a pin over 95% of the slew limit or a driver over 95% of its own Liberty capacitance limit split by a buffer halfway, only those nets routed again, and the stage failed unless the route is clean and no net is over either limit (in the chain ahead of 6_final) |
| `make top-skew` | the top's skew stage on the fix stage's routed database: core_clk read at every branch of the tree extracted as the sign-off does, a delay cell out of a late partition's pin chain, one ahead of an early tap branch, a smaller cell for a hold cell near the setup limit, each where the moving registers' slack allows, only the changed nets routed again, and the stage failed unless the route is clean, the skew is within 0.75 ns and slack is no worse (in the chain ahead of 6_final) |
| `make views` | hand-off views of both levels into `build/views` |
| `make picture` | the top's picture in the documents |

`eco/` holds ECO scripts that the layouts of one-go runs 3, 5 and 6 do not use,
outside the build and CI: `eco/tsd_top_fix.tcl`, the top's last repair
round after the ECO, runs in the flow at commit a638852, and
`eco/tsd_group_eco.tcl`, an ECO stage on the routed partition, is the
script of commit 15a1cbe, where it ran on its own on the routed database
(run record "Partition ECO stage, first trial").

Tools needed: `signoff` (the project's sign-off command), OpenROAD,
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 PDK, as installed on the build machine. Python 3
with NumPy runs the reference model. `build/` is a link to a scratch
folder and is never committed.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, word layouts and collisions
- `doc/design_review.rst`: the review findings and their tests
- `doc/integration.rst`: integration notes for the read SoC
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
