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

The picture is the top of run `top_eco_16` (release 1.1, 1,564.32 x
8,792.28 um), released as `top_release_4`, drawn as its north and south
halves side by side by `scripts/top_picture.py`: the four partitions on
the west, the 16 skew banks on the east, the channels between the
partitions and the corridor between partitions and banks. Report excerpts
are in `runs/top_eco_16_reports.txt`. The newest routed top, `top_eco_18`
of one-go run 2 (release 1.1's RTL, not signed off), is drawn the same way
in `doc/images/tsd_top_onego.png`, with excerpts in
`runs/top_signoff_15_reports.txt`. The routed partition is in
`doc/images/tsd_group.png`.

## Targets and results

Figures of both levels come from the release runs `group_release_4` and
`top_release_4` (`signoff run --release`, commit 3995ba5) on the layouts
`group_route_19` and `top_eco_16`, and from the project's own scripts on
the same layouts with the sign-off's parasitics. The seed sweeps were made
on commit 28ea783 with `scripts/restart_sweep.sh`; the fixed seeds that
miss were run again on release 1.1's RTL with the same figures.

| target (requirements) | limit | tsd_group | tsd_top |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, both modes | >= 0 ns | +0.413 ns | +0.1485 ns; flat core_clk +0.149 ns |
| hold, every corner, both modes | >= 0 ns | +0.011 ns | +0.0290 ns; flat +0.025 ns (group clocks and shift, fast corner) |
| group-clock and core_clk skew, insertion | 0.6 / 0.8 ns, 4.6 / 5.1 ns | 0.328 ns, 2.51 ns | clocks check passes (clock-pin slew 125.1 ps against 150); flat core_clk 0.726 ns at the slow corner (3.828 to 4.553 ns), 0.323 ns at the fast (1.645 to 1.967 ns); group clocks 0.311 ns |
| static IR drop per rail | 1% partition, 2% top | 0.25% | 0.181% |
| slew, capacitance, fanout | Liberty's and the SDC's | pass | pass (worst slew 0.44 ns against 0.595 at a bank input, worst load 267 fF against 300) |
| restart within two resync intervals | <= 100% | restart run 66.3% at its default seed, workload 66.0% (per group in the integration notes); restart seeds 1 to 200: 38 and 54 miss (115.4%, 114.8%); workload seeds 1 to 80: 24 misses (106.6%) | same bench |
| drain while a backlog waits | 1,000 words / 1,000 cycles | 1,000 | same bench |
| DRC and LVS | clean | clean | clean (DRC, LVS and routing pass) |
| antenna rules | none broken | passes | passes |
| mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 29 of 30, 19 of 20 |
| coverage, lines / branches | 90% | 100% / 100% | 99.8% / 98.9% |
| outline (goal at the freeze) | 1,596,000 / 13,755,000 um2 | 1,595,859 um2 | 13,753,939 um2 |
| cells (planned) | 58,000 (first estimate 18,000) / 13,000 | 54,839 (bound 116,000; 58,095 synthesized) | size item passes; 31,247 synthesized |
| scan shift and four-state reset | pass | pass | pass (layouts top_eco_16, group_route_19) |

The partition's planned size was corrected to 58,000 cells at NUM_PHASES 5
with two candidate slots a lane (first estimate 18,000; Parlance-TSD
specification, Sizes). Both outlines are fixed numbers derived once at the
freeze: the partition 732.96 x 2,177.28 um and the slot 1,564.32 x
8,792.28 um, with 20.16 um channels that put every partition pin on the
top's Metal3 tracks (Parlance-TSD specification, Outline derivation).

## Status

**Release 1.1 is signed off** (tag `release-1.1`, commit 3995ba5). `signoff
run --release` reads SIGNOFF PASS on both levels on that commit: the top
with 31 checks (`top_release_4`, layout `top_eco_16`) and the
partition with 29 (`group_release_4`, layout `group_route_19`, the
partition of release 1.0, whose RTL is unchanged). Flat timing in both
modes at both corners, the clock report, scan shift, the four-state reset
and the hand-off constraints' comparison pass on the same layouts. The
views are listed with their sizes and checksums in `runs/views_1_1.rst`.
Release 1.0 (tag `release-1.0`, commit 5b8c7f6) carries the frozen RTL
without the fix of review case 20.

**Main's RTL is newer than any layout.** After release 1.1 the RTL took
six mends (a false grid from a copy of the
resync field in the data, slow restarts from copies ahead of the first
marks, a track far ahead shutting others out, waiting tracks losing
intervals at a reload, event words past 255 waiting discards, and
cmd_ready with a response waiting on out_data), which also close review
cases 11, 16, 18 and 19 (Parlance-TSD specification, Change control). Each
has a bench run that fails on release 1.1's RTL and passes on main. Main
has no layout, no sign-off of a layout and no views: the one new layout of
both levels that carries these changes is still to be made
(`signoff/pending`, `rtl_not_laid_out`).

**One-go run 2** (run record "One-go run 2") is the first `make -j2
signoff` from a clean clone that went through both levels in one
invocation: commit 69216d9, release 1.1's RTL with the timing views'
fix of the timing views. The partition signed off (SIGNOFF PASS, 29 checks,
setup +0.413 ns, hold +0.011 ns). The top passed 30 of its 31 checks,
among them slack (setup +0.0280 ns, hold +0.0050 ns), electrical, clocks,
DRC, LVS, IR and mutants, and failed only the record check: the views'
new scan_clk arcs let the top time the partitions' scan paths, which
moved its timed endpoints from the recorded 37,406 to 38,639 (3.3%, against
2%) and its excepted endpoints from 208 to 210. Scan shift, the four-state
reset, flat timing in both modes at both corners (core_clk +0.013 ns at
the slow corner) and the clock report passed on the same build. The make
therefore ended with a failure, and no single invocation has yet given
SIGNOFF PASS at both levels. A run on main's RTL moves every figure and
needs `SIGNOFF_FLAGS=--record`.

The flow on main is that of one-go run 2. A last repair round after the
ECO, aimed at the four pins that failed `top_signoff_14` (none failed in
one-go run 2), was tried and is not in the flow: a session of its own
cannot route the mended nets alone, and in the ECO's session its
extraction read setup -0.824 ns where the final stage read +0.028 ns on
the same layout and its buffer insertion stopped on EST-0104 (run record
"One-go run 2", commit a638852). The class of those four pins stays open
(`release_one_go`).

The next step is the one new layout of main, from a clean clone, as
`make -j2 signoff NUM_CORES=10 GROUP_NUM_CORES=8 GROUP_SIGNOFF_CORES=2
SIGNOFF_FLAGS=--record`. One-go run 2 took 3 h 14 min to the top's views and
4 h 50 min to the end of the project's scripts, 73 min of it in the top's
DRC.

## Closed and open

Closed:

- The six mends after release 1.1 in the RTL, model and documents on
  main (not laid out). Their runs, each seen failing on release 1.1's
  RTL: `data_copy`
  (up to 772 corrupted codewords, 494 unflagged, now none),
  `tied_copies` and `row_copies` (restarts up to 166.6% and 116.6%, now at
  most 72.5% and 66.5% over seeds 1 to 40), `failed_candidate` (137% to
  139%, now at most 89.1%), `far_track` (up to 14 healthy tracks shut
  out), `reload_order` with and without `+by_lock_fall`, `stall_backlog`,
  `event_overflow` (a jump of 17 intervals with no event word) and the
  first step of `registers` (cmd_ready took a second command). All 32 runs
  of `scripts/bench_long.sh` pass on commit 7b2bad1, the default list
  passes, and the reference model's 18 tests pass. The restart sweep on
  main reads 93.0% at worst over seeds 1 to 200 (`runs/restart_sweep_3.rst`).
- Timing views: both levels' views leave scan_clk free, and each
  written Liberty view is checked for arcs related to every clock pin
  (`scripts/check_view_arcs.py`, seen failing on one-go run 2's
  partition view with its scan_clk arcs taken out). In one-go run 2 the partition's views have 304 arcs related to
  scan_clk and the top's 367, and the top's corner views read the
  corner's own parasitics.
- Nine rules of the specification and the interface manual
  stated as the design has them.
- Specification, interface manual, review table and integration notes
  (`doc/integration.rst`: ports and budgets, clocks and insertion, resets
  and the restart sequence with per-group restart figures, streams, power,
  pin sides, scan chains and views).
- Bench checks from this session: every run fails an event word at a fresh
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
  levels at both corners on the released layouts; `make views-table`
  writes `runs/views_1_1.rst`.
- Mutant survivors: every survivor named by the sign-offs and release runs
  has a test that kills it or a reason for equivalence
  (`runs/mutant_survivors.rst`). Release 1.1's draw leaves top 21 and 103,
  both equivalent at the ports with their reasons; top 98 fails the silent
  run's lost withdrawal.
- CI (`.ci/run`, which calls `scripts/ci.sh`) passed on a clean clone with
  an empty HOME at commit e7c12ee in 13 min 10 s; its top mutants step
  left survivors 21, 103 and 108. The commits after it change only the
  README, `signoff/pending` and run records.

Open (each with its figure in `signoff/pending`):

- The one new layout of both levels on main's RTL, its
  sign-off at both levels, the project's scripts on it and its views. The
  restart figures of the integration notes and the targets table above
  are those of release 1.1's layout.
- Release 1.1's restart misses (seeds 38 and 54 of the restart run,
  115.4% and 114.8%, and 24 of the workload, 106.6%) stand for the
  released layout. On main they pass, and restart seed 109 fails only the
  bench's check of RESTART_LATENCY against the stream (83.1%, within the
  bound).
- The partition's mutants check fails on main's RTL: 13 of 20 control
  mutants caught (65% against 70%), with survivors in the new mark check
  and acquisition logic that only the long runs reach
  (`group_mutants_main`). The top's mutants check passes (survivors 21,
  103 and 108, each with its reason in `runs/mutant_survivors.rst`).
- Weaknesses of main's RTL found by reasoning and probes, not reached by a
  run (`rtl_weaknesses`): a longer output backlog before a withdrawal than
  `stall_backlog` allows, a far-ahead track confirming first and alone at
  a fresh start, a joiner up to 12 ahead dropping a lagging joiner, a
  track confirming during the 22-cycle load, acquisition corners that
  cost one interval, a confirmed false grid that only closes suspect, and
  event words naming intervals after an all-bad interval.
- Misframed words with confidence 1 to 3 and no slip flag under heavy
  noise, on main's RTL: 0 per million released words at sigma 6 and 8
  (amplitude 16), 103 at sigma 10 and 870 at sigma 12, and with a copy of
  the resync field in every interval's data 5.1% at sigma 6 and 50% at
  sigma 8, the mark check's limit (Parlance-TSD specification, Mark
  check).
- Event word checks with no run behind them: no run reaches a reload that
  continues the stream, so a scratch RTL that sends an event word there
  passed the twelve default runs and five long ones. The bench cannot see a track that
  joined and left before its first word, which keeps the next load from
  being a fresh start while its group runs (review case 21), so no run
  reaches that load either.
- The top's equivalence check passes, with one of 23,473 compare points
  (`u_config.drop_total[1]`) resting on 20,000 random cycles instead of a
  proof (a note of the sign-off, not a miss).
- The bench's default runs take 78 to 108 s together, over the 40 s that
  the sign-off asks for to keep gate simulation and mutants quick (a note,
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
