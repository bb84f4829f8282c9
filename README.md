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

The picture is the top of one-go run 3 (layout `top_eco_20`, 1,564.32 x
8,792.28 um), the layout of the RTL of commit 67c6b5e, drawn as its north and south
halves side by side by `scripts/top_picture.py`: the four partitions on
the west, the 16 skew banks on the east, the channels between the
partitions and the corridor between partitions and banks. Report excerpts
are in `runs/top_signoff_17_reports.txt`. The routed partition of the same
run (`group_onego_3`) is in `doc/images/tsd_group.png`.

## Targets and results

Figures of both levels come from one-go run 3 (run record "One-go run
3"): the layouts `group_onego_3` and `top_eco_20` of the RTL of commit
67c6b5e, which main's RTL has since changed, made by one `make -j2
signoff` from a clean clone of that commit, judged by
`group_signoff_18` and `top_signoff_17` from a clone of commit 2db1cd5
(the same RTL, flow and constraints, with the bench's later tests) on
those layouts, and from the project's own scripts on the same layouts with
the sign-off's parasitics. The seed sweeps were made with
`scripts/restart_sweep.sh` on the bench of commit 7b2bad1, whose RTL is
that of the layout (`runs/restart_sweep_3.rst`).

| target (requirements) | limit | tsd_group | tsd_top |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, both modes | >= 0 ns | +0.426 ns | +0.1042 ns; flat core_clk +0.104 ns |
| hold, every corner, both modes | >= 0 ns | +0.025 ns | +0.0341 ns; flat +0.034 ns (core_clk and shift, fast corner) |
| group-clock and core_clk skew, insertion | 0.6 / 0.8 ns, 4.6 / 5.1 ns | 0.341 ns, 2.46 ns | clocks check passes (clock-pin slew 120.6 ps against 150); flat core_clk 0.782 ns at the slow corner (3.683 to 4.465 ns), 0.425 ns at the fast (1.583 to 2.008 ns); group clocks 0.358 ns |
| static IR drop per rail | 1% partition, 2% top | 0.289% | 0.185% (2.22 mV) |
| slew, capacitance, fanout | Liberty's and the SDC's | pass | pass (worst slew 0.436 ns against 0.595 at a bank input, worst load 289 fF against 300) |
| restart within two resync intervals | <= 100% | restart run 66.7% at its default seed, workload 66.0% (per group in the integration notes); restart seeds 1 to 200: worst 93.0%, seed 109 fails the bench's check of RESTART_LATENCY against the stream at 83.1%; workload seeds 1 to 80: worst 66.8%; tied and row copies of the resync field, seeds 1 to 40: worst 72.5% and 66.5% | same bench |
| drain while a backlog waits | 1,000 words / 1,000 cycles | 1,000 | same bench |
| DRC and LVS | clean | clean | clean (DRC, LVS and routing pass) |
| antenna rules | none broken | passes | passes |
| mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 29 of 30, 18 of 20 |
| coverage, lines / branches | 90% | 100% / 100% | 99.5% / 98.8% |
| outline (goal at the freeze) | 1,596,000 / 13,755,000 um2 | 1,595,859 um2 | 13,753,939 um2 |
| cells (planned) | 58,000 (first estimate 18,000) / 13,000 | 55,591 (bound 116,000; 58,833 synthesized) | size item passes; 31,699 synthesized |
| scan shift and four-state reset | pass | pass | pass (layouts top_eco_20, group_onego_3) |

The partition's planned size was corrected to 58,000 cells at NUM_PHASES 5
with two candidate slots a lane (first estimate 18,000; Parlance-TSD
specification, Sizes). Both outlines are fixed numbers derived once at the
freeze: the partition 732.96 x 2,177.28 um and the slot 1,564.32 x
8,792.28 um, with 20.16 um channels that put every partition pin on the
top's Metal3 tracks (Parlance-TSD specification, Outline derivation).

## Status

**Main's RTL has changed since its last signed-off layout.** Commit
9d4a16f carries five further mends in the RTL after one-go run 3: the
mark check's fault cost and deferred check, with a confirmed false grid
now withdrawn, the candidate guard by parity lead and the own-grid rule
of acquisition, the aligner's join, load and skew rules for far, lagging
and late-confirming tracks and for waiting tracks after a long backlog,
and the bank writer's suspect bits at a withdrawal (Parlance-TSD
specification, Change control). Its bench passes the default list, 92 of
the 96 runs of `scripts/bench_long.sh` (the four misses are listed below), and the
restart sweep over seeds 1 to 200 except seed 109 (worst 93.0%,
`runs/restart_sweep_4.rst`). No layout of this RTL exists yet, so no
figure in the targets table is of main's RTL, and main's RTL is not
signed off (`signoff/pending`, `layout_of_main`). One-go run 4 (run
record "One-go run 4") laid out the partition of the RTL of commit
f593658, one guard rule short of main (setup +0.43 ns, hold +0.03 ns at
73% utilization), took the top through its clock tree (core_clk +0.106
ns) and was stopped when the restart sweep showed that RTL one interval
late at 8 of 200 seeds.

**The layout of commit 67c6b5e's RTL is signed off at both levels.** One-go run 3
(run record "One-go run 3") laid out the RTL of commit 67c6b5e, which carries the six
mends after release 1.1 (a false grid from a copy of the resync field in
the data, slow restarts from copies ahead of the first marks, a track far
ahead shutting others out, waiting tracks losing intervals at a reload,
event words past 255 waiting discards, and cmd_ready with a response
waiting on out_data; Parlance-TSD specification, Change control) and the
timing views' fix. `make -j2 signoff` from a clean clone of commit 67c6b5e
built both levels to GDS and their views in one invocation (3 h 5 min to
the top's views). The sign-off of the same layouts from a clone of commit
2db1cd5, whose RTL, flow, constraints and sign-off configuration are those
of 67c6b5e and whose bench has the later tests, reads SIGNOFF PASS with 28 checks for the
partition (`group_signoff_18`). For the top,
`top_signoff_17` reads SIGNOFF PASS with 30 checks. An earlier run of the
same sign-off, `top_signoff_16`, passed 26 checks and was stopped by the
kernel when the machine ran out of memory (a CI run had been started
beside two sign-offs), before LVS, DRC and the record check had ended. Scan shift through every chain, the four-state reset,
flat timing in both modes at both corners, the clock report and the
hand-off constraints' comparison pass on the same layouts. The views are
listed with their sizes and checksums in `runs/views_onego_3.rst`.

The make itself did not end clean: its sign-off of the partition
(`group_signoff_17`, bench of commit 67c6b5e) failed the mutants check
(control 65%, survivors without tests at that commit) and gate simulation
(`test=allstop` on the final netlist from all ones failed as not made,
because random data on a watched track reached the threshold), and its
sign-off of the top was stopped in favour of the run on the newer bench.
So no single invocation has yet given SIGNOFF PASS at both levels
(`signoff/pending`, `release_one_go`).

**Release 1.1 is the last release** (tag `release-1.1`, commit 3995ba5),
made by `signoff run --release` on both levels (`top_release_4` on layout
`top_eco_16`, `group_release_4` on layout `group_route_19`), on the RTL
before the six mends. Its views have no arcs related to scan_clk
(integration notes, Views). Release 1.0 (tag `release-1.0`, commit
5b8c7f6) carries the frozen RTL without the fix of review case 20. No
release has been made of one-go run 3's layout.

## Closed and open

Closed:

- Five mends in main's RTL after one-go run 3, not yet laid out, each
  with its test in `scripts/bench_long.sh`, seen failing on the RTL of
  one-go run 3 and passing on main: `data_copy +copy_bit=368 +sigma=6`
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
  run 3 (24 comparisons a level); `runs/views_1_1.rst` and
  `runs/views_onego_3.rst` list the views of each with sizes and
  checksums (`scripts/views_table.py`).
- Mutant survivors: every survivor named by the sign-offs and release runs
  has a test that kills it or a reason for equivalence
  (`runs/mutant_survivors.rst`). The partition's survivors on the RTL of
  commit 67c6b5e before the bench's new tests (1, 15, 19, 30, 92, 99, 105 and 108) fail
  the new case `slot_rules` of the cases run or the new last restart of
  the restart run; `group_signoff_18` leaves 91, 95 and 109, each
  equivalent by its reason (91 by a k-induction proof whose files are not
  in the repository). `top_signoff_17` leaves 21, 103 and 108, each with its reason.
- CI (`.ci/run`, which calls `scripts/ci.sh`) passed on a clean clone with
  an empty HOME at commit 2db1cd5 in 18 min 33 s, beside the sign-off
  runs; its top mutants step left survivors 21, 103 and 108. The commits
  after it change only the README, the documents, `signoff/pending`, run
  records, pictures and `eco/`, which is outside the build and CI.

Open (each with its figure in `signoff/pending`):

- A single `make -j2 signoff` that signs off both levels: in one-go run 3
  the make's own sign-off of the partition ran on the bench before its
  new tests and failed mutants and gate simulation, and its top sign-off
  was stopped, so the layouts were judged from a clone of a later commit
  with the same RTL and flow (`release_one_go`).
- Release 1.1's restart misses (seeds 38 and 54 of the restart run,
  115.4% and 114.8%, and 24 of the workload, 106.6%) stand for the
  released layout. On main they pass. Restart seed 109 and `test=allstop`
  at seed 63 fail only the bench's check of RESTART_LATENCY against the
  stream (83.1% and 504 against 278 core cycles, within the bound;
  `bench_extra_seeds`).
- No release of one-go run 3's layout has been made (`signoff run
  --release`); release 1.1 is the last.
- The layout of main's RTL (commit 9d4a16f) at both levels, and its
  sign-off (`layout_of_main`).
- A copy of the resync field on the true row ahead of the first true mark,
  with every window of its grid passing parity, still pushes a restart past
  two resync intervals: `test=guard_copy` misses at seeds 1, 2 and 5 of 1
  to 6, worst 108.8% (116.8% before the mends), because the two
  candidates' parity sums are equal when the true candidate cuts its first
  word on the row (`restart_copy_ahead`).
- `test=data_copy +copy_bit=368 +sigma=6` releases no misframed word at
  seeds 1 to 12, but seed 10 releases one track late after a restart
  (about 198% of two resync intervals), when noise corrupts a true mark's
  index and the kept rule then protects the copy (`copy_restart_latency`).
- Misframed words under heavier noise (`misframed_confidence`): with a
  copy of the field in every interval's data the model's sweep releases
  none at sigma 0 to 6 and 4.6% of released words at sigma 8, where the
  two grids' fault costs overlap over two intervals too (the mark check's
  limit, Parlance-TSD specification, Mark check); without a copy none at
  sigma 6 to 10 and 1,211 per million at sigma 12.
- Weaknesses of main's RTL found by probes and reasoning
  (`rtl_weaknesses`): a lagging track that returns while a far joiner
  waits is still dropped once by the stall rule and loses about two
  intervals (`test=far_joiner` passes, since it asks only for a release
  again within 12 intervals), the majority rule for lagging joiners
  counts ahead tracks and not their lead, and event words after an
  all-bad interval can name other intervals.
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
- The bench's default runs took 78 s together in `top_signoff_16`, 98 s in `top_signoff_17` and 80 s
  in CI, over the 40 s that the sign-off asks for to keep gate simulation and mutants quick (a note,
  not a miss).

## Using the repository

| command | what it does |
| --- | --- |
| `scripts/ci.sh` | the test command: sign-off of sources, bench, coverage and mutants, partition flow to global placement, floorplan check, early constraint checks |
| `make` | every stage of both levels from committed files, each redone when its inputs' content changes |
| `make -j2 signoff` | both levels to GDS and the whole sign-off run of each (the partition's while the top is built), then the project's own scripts; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures |
| `make top-eco` | the top's ECO stage on the routed database: spare hold buffers out, repairs on extracted parasitics (nets it changes estimated by placement, no buffer under sg13g2_buf_4), long nets buffered, slow clock nets at twice the spacing, every net routed again (in the chain ahead of 6_final) |
| `make views` | hand-off views of both levels into `build/views` |
| `make picture` | the top's picture in the documents |

`eco/` holds ECO scripts that the layout of one-go run 3 does not use,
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
