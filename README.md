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
layout of main's RTL (commit cab8421), drawn as its north and south
halves side by side by `scripts/top_picture.py` (`make picture`): the
four partitions on the west, the 16 skew banks on the east, the channels
between the partitions and the corridor between partitions and banks.
The routed partition of the same run is in `doc/images/tsd_group.png`
(`make group-picture`).

## Targets and results

Every figure comes from one-go run 8 (run record "One-go run 8"), the
layout of main's RTL (commit cab8421): one `make -j2 signoff
SIGNOFF_FLAGS=--record` at the Makefile's default thread counts in a
clean clone of commit 59bfe74 (main's flow and RTL; later commits add
documents, run records and a report script). It built both levels to GDS
and ran both sign-offs, then the project's own scripts on the same build;
`make views` and `make handoff-check` ran afterwards on that build. Sweeps over seeds, which no
layout run makes, name their RTL.

| target (requirements) | limit | tsd_group | tsd_top |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, both modes | >= 0 ns | +0.364 ns (track 0's acquire into a slot's interval register) | +0.1966 ns (track 1's bank writer into the aligner's join_now_q[4]); flat +0.197 ns core_clk, +0.336 ns group clocks, +1.531 ns scan_clk |
| hold, every corner, both modes | >= 0 ns | +0.029 ns (shift, fast corner, cfg_threshold[1] into its register) | +0.030 ns (fast corner, inside the output buffer); flat +0.030 ns core_clk, +0.034 ns group clocks, +0.03 ns scan_clk |
| group-clock and core_clk skew, insertion | 0.6 / 0.8 ns, 4.6 / 5.1 ns | clock skew 0.351 ns; mean arrival at the slow corner 2.329 ns (grp_clk), 1.290 ns (core_clk); port skew 0.154 ns grp_clk, 0.146 ns core_clk (limit 0.3), 0.189 ns scan_clk (limit 0.4) | clock skew 0.544 ns, clock-pin slew 110.4 ps (limit 150), port skew 0.161 ns core_clk (limit 0.5), 0.273 ns scan_clk (limit 0.6); flat core_clk 0.670 ns at the slow corner (3.628 to 4.297 ns), 0.293 ns at the fast (1.561 to 1.853 ns); flat group clocks 0.369 ns (2.300 to 2.670 ns) |
| static IR drop per rail | 1% partition, 2% top | 0.343% (4.12 mV, VDD) | 0.252% (3.03 mV, VSS) |
| slew, capacitance, fanout | Liberty's and the SDC's | pass (worst slew 1.542 ns of 2.507) | pass in both modes (worst slew 0.468 ns of 0.595 at a bank's address pin; worst fanout 8 of 8) |
| restart within two resync intervals | <= 100% | workload run 66.8% at its default seed (per group in the integration notes); on main's RTL, restart seeds 1 to 200 worst 93.0% (seed 109 fails the bench's check of RESTART_LATENCY against the stream, `bench_extra_seeds`), workload seeds 1 to 80 worst 66.8%; `guard_copy` misses at seeds 1, 2 and 5 (worst 108.8%, `restart_copy_ahead`), and `data_copy +sigma=6` misses at some seeds (`copy_restart_latency`, `restart_noise_deferral`) | same bench |
| drain while a backlog waits | 1,000 words / 1,000 cycles | 1,000 | 1,000 |
| DRC and LVS | clean | clean (862 rules; 130,961 instances compared) | clean (409,065 instances compared; partitions and banks as black boxes, the partition signed off on its own, the banks the kit's) |
| antenna rules | none broken | passes | passes; the partitions' inputs are not judged, as their abstract has no ANTENNAGATEAREA, and the top's global-route stage puts a diode beside each of them |
| mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (survivors 90 and 93, with their reasons) | 28 of 30, 16 of 20 (survivors 21, 28, 103, 104, 106 and 109; 104 has no test, `top_mutants_main`) |
| coverage, lines / branches | 90% | 99.7% / 99.6% | 99.4% / 98.3% |
| outline (goal at the freeze) | 1,596,000 / 13,755,000 um2 | 1,595,859 um2 | 13,753,939 um2 |
| cells (planned) | 58,000 (first estimate 18,000) / 13,000 | 59,839 (63,656 synthesized; the size check's bound is 174,000) | 31,633 logic cells, 33,994 synthesized (bound 39,000) |
| scan shift and four-state reset | pass | pass | pass |
| misframed words, a copy of the field in every interval, sigma 6 | none leaves unflagged | model 0 false confirmations in 48,000 acquisitions, none unflagged of 5,176,528 words; none in any bench run (at sigma 8 some do, `misframed_confidence`) | same design |

The partition's planned size was corrected to 58,000 cells at NUM_PHASES 5
with two candidate slots a lane (first estimate 18,000; Parlance-TSD
specification, Sizes). Both outlines are fixed numbers derived once at the
freeze: the partition 732.96 x 2,177.28 um and the slot 1,564.32 x
8,792.28 um, with 20.16 um channels that put every partition pin on the
top's Metal3 tracks (Parlance-TSD specification, Outline derivation).
The sign-offs read the power of the workload run at the typical corner:
145.1 mW for a partition and 645.6 mW for the top, which counts each
partition at that figure.

## Status

**One-go run 8 is the signed-off layout of main's RTL (commit cab8421).**

- Partition: SIGNOFF PASS, 34 checks. Top: SIGNOFF PASS, 34 checks,
  with the partition's sign-off in the same build.
- Own scripts on the same build: scan shift through all 24 chains, the
  four-state reset, flat timing in both modes at both corners and the
  clock report at both corners, each PASS.
- Hand-off: `make views` built both levels' views from this layout
  (`runs/views_onego_8.rst`, sizes and checksums), and `make
  handoff-check` passed on them: every port of both levels gives the
  same setup and hold slack with the hand-off constraints as with the
  project's own, in both modes at the slow and fast corners (24 of 24
  worst-slack comparisons a level).
- Report excerpts are in `runs/one_go_8_reports.txt` (made by
  `scripts/run_excerpts.py`).

The sign-off's record (`runs/signoff.csv`) holds this run's figures. With
`--record` the record check writes the figures and does not compare them,
so it read N/A in both sign-offs, and no build has yet been compared
against them. The flow gave the same figures before at a fixed thread
count, and this run used the Makefile's defaults.

The top's ECO, fix and skew stages run on its routed database in the
chain ahead of the final stage. In this run the fix stage split one net
whose driver was over its Liberty capacitance limit on the ECO's routes
(311.5 fF against 300 fF), and the skew stage took four delay cells out
of the partitions' core_clk pin chains (run record "One-go run 8").

**Release 1.1 is the last release** (tag `release-1.1`, commit 3995ba5),
made by `signoff run --release` on both levels (`top_release_4` on layout
`top_eco_16`, `group_release_4` on layout `group_route_19`), on an RTL
before the mends listed under Closed. Its views have no arcs related to
scan_clk (integration notes, Views), and its restart misses (seeds 38 and
54 of the restart run, 115.4% and 114.8%, and 24 of the workload run,
106.6%) stand for that layout; on main's RTL these seeds pass. Release
1.0 (tag `release-1.0`, commit 5b8c7f6) carries the frozen RTL without the
fix of review case 20. No release has been made of one-go run 8's layout.

The bench's twelve default runs took 93 s in the partition's sign-off and
88 s in the top's, over the 40 s that the sign-off asks for to keep gate
simulation and mutants quick; the sign-off notes it and does not fail it.

## Closed and open

Closed:

- Both levels of main's RTL signed off by one `make -j2 signoff` from a
  clean clone (one-go run 8), with the project's own scripts, the views
  and the hand-off check passing on the same layout.
- Two mends of the mark check and the acquisition (commit cab8421), in the
  RTL, the model, the specification and the cases run. A candidate is
  confirmed at its first check only with a fault cost of zero; any cost
  defers it, and a deferred candidate is confirmed at the first check
  whose own interval costs at most half a strong level (2 at the threshold
  of 320), its intervals till then closing suspect so that their words
  leave flagged. In the model's acquisition sweep at sigma 6 (48,000
  acquisitions with a copy of each interval's field at a random bit of
  every interval) no false grid is confirmed and no misframed word leaves
  unflagged. An older candidate's sum at an opening counts four windows,
  the one that ends in the opening cycle in place of the oldest. The cases
  run's `copy_confirm` and `older_window` fail on the RTL of commit
  b38fd94 and pass on main. The cost of the first mend to restarts under
  noise is listed (`restart_noise_deferral`).
- The lead at the mark check (commit b38fd94): a candidate that trails
  the other slot's candidate of another grid on parity fails its check.
  The cases run's `grid_lead` fails on the RTL of commit 9d4a16f and
  passes on main.
- Mends after one-go run 3 (Parlance-TSD specification, Change control),
  each with its run in `scripts/bench_long.sh`, seen failing on the RTL of
  one-go run 3 and passing on main: `data_copy +copy_bit=368 +sigma=6`
  (unflagged misframed words at 10 of seeds 1 to 12, now none),
  `doubt_copy`, `far_track +far=14 +far_bits=100`, `far_joiner`,
  `stall_backlog +lock_after=1.8` and `load_survey`; the older candidate's
  last failed windows counted at an opening (restart seeds 19, 91, 134,
  136, 138, 152, 190 and 191, late on commit f593658, pass); the bank
  writer keeps its suspect bits at a withdrawal.
- The six mends after release 1.1, each seen failing on release 1.1's
  RTL: `data_copy`, `tied_copies`, `row_copies`, `failed_candidate`,
  `far_track`, `reload_order` with and without `+by_lock_fall`,
  `stall_backlog`, `event_overflow` and the first step of `registers`
  (Parlance-TSD specification, Change control).
- Review cases 14, 17, 20 and 21: a track that holds the read position
  while another closes 9 intervals is withdrawn, a reload that does not
  continue the stream sends an event word, the dropped bit of case 20 is
  fixed (the silent run's stall step fails on release 1.0's RTL), and a
  fresh start counts the tracks active since the previous one (run record
  "Stall withdrawal re-entry").
- Reference model of the lane and the aligner (18 tests), and a testbench
  of twelve default runs, among them the silent-track run, a FIFO filled
  in the skew run and the interval index wrap in the backpressure run.
  Every default run passes at both levels at their default seeds.
- The top's stages on its routed database, each ending in its own check,
  each check seen failing on a bad input: the ECO (`make top-eco`); the
  fix stage (`make top-fix`), which splits each net with a pin over 95% of
  the slew limit or a driver over 95% of its own Liberty capacitance
  limit and fails on a net over either limit (seen failing on one-go run
  8's ECO database); and the skew stage (`make top-skew`), which fails
  unless the route is clean, the skew is within 0.75 ns and slack is no
  worse (seen failing on an unedited database, run record "One-go run
  6").
- Top floorplan: partitions and banks on the top's routing tracks,
  checked by `scripts/check_floorplan.tcl` (seen failing on an older
  placement); partition outputs with several loads buffered at their pins;
  each clock gate balanced on its own; hold and removal repaired in the
  shift stage.
- Timing views: each corner written in a session of its own, on the
  corner's parasitics, with arcs related to every clock pin, scan_clk
  included (`scripts/check_view_arcs.py`, seen failing on a partition
  view with its scan_clk arcs taken out). One-go run 8's views have 304
  arcs related to scan_clk in each partition view and 367 in each top view.
- Hand-off: `make views` builds GDS, LEF, Liberty, netlist, parasitics and
  stand-alone constraints for both levels, and `make handoff-check` shows
  that the stand-alone constraints give the project's slack on every port
  of both levels at both corners in both modes.
- Mutant survivors of one-go run 8's sign-offs but top survivor 104:
  partition 90 and 93 and top 21, 28, 103, 106 and 109 are called
  equivalent, with their reasons in `runs/mutant_survivors.rst` (90 by a
  k-induction proof whose files are outside the repository; 28, 93 and 103
  by reasoning that probes support, with no proof).
- Specification, interface manual, review table and integration notes
  (`doc/integration.rst`: ports and budgets, clocks and insertion, resets
  and the restart sequence with per-group restart figures, streams, power,
  pin sides, scan chains and views), at one-go run 8's figures.
- CI (`.ci/run`, which calls `scripts/ci.sh`) passed in CI at the landing
  of commit a8130f9 in 2,069 s, and locally on a clean clone of commit
  930067d with an empty HOME in 2,128 s (top mutants 28 of 30 and 16 of
  20), over the requirements' 20-minute aim (`ci_time`).

Open (each with its figure and cause in `signoff/pending`):

- `misframed_confidence`: above sigma 6 a copy of the field in every
  interval's data can still be confirmed as a grid. At sigma 6 main's RTL
  leaves no misframed word unflagged in the model (48,000 acquisitions)
  or the bench; at sigma 8 the model confirms a false grid in 52 of 1,495
  confirmations (1,648 misframed unflagged words of 778,608), as the fault
  costs of the two grids overlap even over several intervals.
- `restart_copy_ahead`: a copy of the resync field on the true row ahead
  of the first true mark, with every window of its grid passing parity,
  still pushes a restart past two resync intervals: `test=guard_copy`
  misses at seeds 1, 2 and 5 of 1 to 6, worst 108.8%, and the cause
  allows about 116%. Three attempts are recorded.
- `copy_restart_latency`: `test=data_copy +copy_bit=368 +sigma=6` at
  seed 10 releases one track late after a restart (about 198% of two
  resync intervals), when noise corrupts a true mark's index and the kept
  rule then protects the copy; no misframed word.
- `restart_noise_deferral`: with a copy of the field in every interval of
  a group and noise of sigma 6, a deferred true candidate whose check fails
  is dropped and the track loses intervals: `test=data_copy +sigma=6`
  misses at 4 of seeds 1 to 12 with the copy at bit 158 and at bit 247, 3
  at bit 368 and 15 of 40 at a random bit, worst restart 158%, none by a
  misframed unflagged word. Three rules were tried.
- `bench_extra_seeds`: restart seed 109 and `test=allstop` at seed 63 fail
  only the bench's check of RESTART_LATENCY against the stream (83.1%, and
  504 against 278 core cycles), within the bound.
- `bench_model_weaknesses`: event word rules that no run reaches (a reload
  that continues the stream, where a scratch RTL sending the word passed
  the twelve default runs and five long ones, and a load after a track
  joined and left before its first word); the allstop run's guard against
  false hits, which `reload_order` and `stall_backlog` lack; and partition
  survivors 90 and 93, whose proof files are outside the repository or
  which rest on reasoning.
- `rtl_weaknesses`: weaknesses found by probes and reasoning, among them
  `test=data_copy +copy_random +sigma=6` (outside the bench's runs)
  failing at 15 of seeds 1 to 40 on main's RTL with no misframed
  unflagged word, a lagging track dropped once while a far joiner waits,
  the majority rule for lagging joiners, and event words after an all-bad
  interval.
- `top_mutants_main`: top survivor 104 (the aligner's codeword compare
  held at 1) has no test; it differs only on a bank address not written
  since power-up whose content holds the read interval.
- `top_antenna_group_inputs`: the top's antenna check does not judge
  the nets into the partitions' inputs, whose abstract has no
  ANTENNAGATEAREA. The top's global-route stage puts a diode beside each
  of them, but no other check of those nets was run on this layout.
- `ci_time`: `.ci/run` passes, but over the requirements' 20-minute aim.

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
| `make handoff-check` | times both levels with the hand-off constraints and with the project's own, and fails unless every port's slack agrees |
| `make picture`, `make group-picture` | the top's and the partition's pictures in the documents |

`eco/` holds ECO scripts that the layout of one-go run 8 does not use,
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
