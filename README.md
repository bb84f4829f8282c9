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

The picture is the top of run `top_eco_14` (commit 302977a, 1,564.32 x
8,792.28 um), released as `top_release_2`, drawn as its north and south
halves side by side by `scripts/top_picture.py`: the four partitions on
the west, the 16 skew banks on the east, the channels between the
partitions and the corridor between partitions and banks. Report excerpts
are in `runs/top_eco_14_reports.txt`. The routed partition is in
`doc/images/tsd_group.png`.

## Targets and results

Figures of both levels come from the release runs `group_release_2` and
`top_release_2` (`signoff run --release`, commit 5b8c7f6) on the layouts
`group_route_19` and `top_eco_14`, and from the project's own scripts on
the same layouts with the sign-off's parasitics. The seed sweeps were made
on commit 28ea783 with `scripts/restart_sweep.sh`.

| target (requirements) | limit | tsd_group | tsd_top |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, both modes | >= 0 ns | +0.413 ns | +0.1095 ns; flat core_clk +0.093 ns |
| hold, every corner, both modes | >= 0 ns | +0.011 ns | +0.0385 ns; flat +0.025 ns (group clocks and shift, fast corner) |
| group-clock and core_clk skew, insertion | 0.6 / 0.8 ns, 4.6 / 5.1 ns | 0.328 ns, 2.51 ns | clocks check passes (clock-pin slew 110.9 ps against 150); flat core_clk 0.679 ns at the slow corner (3.763 to 4.442 ns), 0.316 ns at the fast; group clocks 0.311 ns |
| static IR drop per rail | 1% partition, 2% top | 0.25% | 0.181% |
| slew, capacitance, fanout | Liberty's and the SDC's | pass | pass (worst slew 0.505 ns against 0.595 at a bank input, worst load 284.9 fF against 300) |
| restart within two resync intervals | <= 100% | restart run 66.3% at its default seed, workload 66.0% (per group in the integration notes); restart seeds 1 to 200: 38 and 54 miss (115.4%, 114.8%); workload seeds 1 to 80: 24 misses (106.6%) | same bench |
| drain while a backlog waits | 1,000 words / 1,000 cycles | 1,000 | same bench |
| DRC and LVS | clean | clean | clean (DRC, LVS and routing pass) |
| antenna rules | none broken | passes | passes |
| mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | 29 of 30, 18 of 20 |
| coverage, lines / branches | 90% | 100% / 100% | 99.8% / 99.1% |
| outline (goal at the freeze) | 1,596,000 / 13,755,000 um2 | 1,595,859 um2 | 13,753,939 um2 |
| cells (planned) | 58,000 (first estimate 18,000) / 13,000 | 54,839 (bound 116,000; 58,095 synthesized) | size item passes; 31,180 synthesized |
| scan shift and four-state reset | pass | pass | pass (layouts top_eco_14, group_route_19) |

The partition's planned size was corrected to 58,000 cells at NUM_PHASES 5
with two candidate slots a lane (first estimate 18,000; Parlance-TSD
specification, Sizes). Both outlines are fixed numbers derived once at the
freeze: the partition 732.96 x 2,177.28 um and the slot 1,564.32 x
8,792.28 um, with 20.16 um channels that put every partition pin on the
top's Metal3 tracks (Parlance-TSD specification, Outline derivation).

## Status

**Release 1.0 is signed off** (tag `release-1.0`, commit 5b8c7f6). `signoff
run --release` reads SIGNOFF PASS on both levels on that commit: the
partition with 29 checks (`group_release_2`, layout `group_route_19`) and
the top with 31 (`top_release_2`, layout `top_eco_14`). Flat timing in both
modes at both corners, the clock report, scan shift, the four-state reset
and the hand-off constraints' comparison pass on the same layouts. The
views are listed with their sizes and checksums in `runs/views_1_0.rst`.

The release run was started from a clean clone by `make -j2 signoff
NUM_CORES=8` and went on over several invocations on the same build
folder, and the top's last ECO (`top_eco_14`, the slew rule of commit
c65e426) ran in a clean clone with a copy of that folder (run record
"Release 1.0 run"). One `make -j2 signoff` from a clean checkout has not
been run in one go on the release commit. The first release run of the
top (`top_release_1`) failed only its record check, on the excepted
endpoints (204 against 212), which a run of the exceptions check with
`--record` renewed.

Release 1.0 carries the frozen RTL and its known misses, listed under Open
below: most seriously review case 20, a track dropped by the stall or skew
rule that can rejoin for three cycles, which the branch `aligner-dropped`
fixes for the next release.

The RTL was frozen at commit c845037 (Parlance-TSD specification, Change
control). Three changes followed, each for a reported miss: the join hold
from a register (commit c474af8, a setup report), the aligner's stall rule
(commit 8ce38ed, review case 14) and an event word on a reload of the read
position (commit c1de0ee, review case 17). Three fixes of the restart misses
(review case 11) were tried and not taken.

## Closed and open

Closed:

- Specification, interface manual, review table and integration notes
  (`doc/integration.rst`: ports and budgets, clocks and insertion, resets
  and the restart sequence with per-group restart figures, streams, power,
  pin sides, scan chains and views).
- Reference model of the lane and the aligner; a testbench of twelve runs,
  among them the silent-track run of review cases 14 and 20, a FIFO filled
  in the skew run and the interval index wrap in the backpressure run.
  Every default run passes at both levels at their default seeds.
- Review case 21 (on the branch): the specification and the interface
  manual define a fresh start from the tracks that have been active since
  the previous one, as the RTL keeps the set. A track that joined and left
  the release order before its first release makes the next load send an
  event word, which names the interval that follows like any reload event.
- Review case 14: the aligner withdraws a track that holds the read
  position while another closes 9 intervals, and a reload of the read
  position that does not continue the stream sends an event word (review
  cases 14 and 17).
- The partition: SIGNOFF PASS on its fixed outline, with per-corner
  parasitics for its views, each timing view written in a session of its
  own, and `signoff run --release` on the release commit (`group_release_2`).
- The top: `signoff run --release` reads SIGNOFF PASS on layout
  `top_eco_14` (`top_release_2`). The slew miss of `top_signoff_14` went
  with the ECO's rule that buffers every net over 60% of the slew limit
  after its repair (42 nets). The ECO also keeps the two smallest buffers
  out of its repairs, routes the slow clock nets at twice the spacing, and
  takes out an antenna split whose input stays open.
- Top flow, from the causes found in `top_signoff_10` (run record "Top
  closure after top_signoff_10"): partitions and banks on the top's
  routing tracks, checked by `scripts/check_floorplan.tcl` (which fails on
  the old placement); partition outputs with several loads buffered at
  their pins; each clock gate balanced on its own; hold and removal
  repaired in the shift stage; a net that keeps an antenna violation split
  by a buffer; the ECO in the chain.
- Hand-off: `make views` builds GDS, LEF, Liberty, netlist, parasitics and
  stand-alone constraints for both levels; `make handoff-check` shows the
  stand-alone constraints give the project's slack on every port of both
  levels at both corners on the released layouts; `make views-table`
  writes `runs/views_1_0.rst`.
- Mutant survivors: every survivor named by the sign-offs and release runs
  has a test that kills it or a reason for equivalence
  (`runs/mutant_survivors.rst`). New since `top_signoff_14`: top 7 and 29
  fail new cases of the cases run (`two_bit_slips`, `saturation`), top 98
  fails a new step of the silent run (added after the release
  commit, so `top_release_2` still names it), and top 21 is equivalent at
  the ports with its reason.
- The silent run's misses at seeds 5 to 7 came from the bench, which
  checked for the returning track a tenth of an interval before the join
  rule lets it in; seeds 1 to 10 pass (run record "Silent run at seeds 5 to
  7").
- CI (`.ci/run`, which calls `scripts/ci.sh`) passed on a clean clone with
  an empty HOME at commit 0b89b4d in 19 min 32 s; its top mutants step
  left survivors 21 and 103, both equivalent with their reasons.

Open (each with its figure in `signoff/pending`):

- Review case 20, found by a probe of the silent run: a track that the
  stall or skew rule drops at codeword 0 passes the join rule again for
  three cycles. SKEW_COUNT then reads 5 for two drops (`test=silent_pair`),
  and one run of `test=held_group` releases codeword 0 of an interval after
  its track's drop and never the rest. Both fail on the release RTL and run
  in `scripts/bench_long.sh` (run record "Stall withdrawal re-entry"). The
  fix is on the branch `aligner-dropped`, read three times against the
  requirements and the specification, with the tests `stalled_joiner` and
  `idle_joiner` and a last step of the silent run. It is not in release
  1.0. Its top was taken only through the clock tree stage (run
  `top_cts_fix_2`, commit 37f7b7e, outside the release's build folder),
  which ended at -0.368 ns on port paths into the banks and the output
  buffer; the earlier form at 1ae8d3f read -0.332 ns on the aligner's
  decision path (`top_cts_fix_1`).
- Release 1.0 was not built by one `make -j2 signoff` from a clean
  checkout at the release commit (see Status).
- Restart: seeds 38 and 54 of the restart run (115.4%, 114.8%) and 24 of the
  workload (106.6%) miss, each by a full false hit on the true candidate's
  bank row (review case 11). Three fixes were tried: holding the newer
  candidate's words back (`test=slips` missed, 110.5%), a 16-word hold
  buffer a lane (every run met, but the partition grew by 171,000 um2 and
  did not fit its fixed outline), and that buffer with row takeover only
  when both slots are busy (27 register-check misses). None is in the RTL
  (`runs/restart_sweep_2.rst`). Restart seeds 109 and 146 fail the bench's
  check of RESTART_LATENCY (83.1% and 99.9%, within the bound).
- Review cases 16, 18 and 19 (reload order, backlog against the stall
  limit, a failed candidate's slot) are open with their proposed fixes.
- Misframed words with confidence 1 to 3 and no slip flag under heavy
  noise: 0 per million released words at sigma 6 and 8 (amplitude 16), 103
  at sigma 10 and 866 at sigma 12, all from whole intervals on a false grid
  (Parlance-TSD specification, Mark check).
- The bench's default runs take 84 to 108 s together, over the 40 s that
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
