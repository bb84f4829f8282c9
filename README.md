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

![routed top](doc/images/tsd_top.png) ![routed partition](doc/images/tsd_group.png)

The pictures are the routed top (1,543 x 8,657 um, partitions on the west,
skew banks on the east, Metal5 and above hidden; run `top_route_12`, commit
513df48) and the routed group partition (712 x 2,143 um, run
`group_route_3`, commit 550f210).

**Status: not signed off.** Both levels are routed to GDS with the
acquisition rules for weak marks and have run the whole sign-off. DRC,
LVS, antennas, IR drop, equivalence and crossings are clean at both
levels. The top misses setup
by 0.855 ns on paths from the aligner's read track into the writers. The
bench, whose stimulus is no longer shaped, fails its restart run at the
default seed at both levels, so mutants and coverage cannot run. Every
miss is in `signoff/pending`. The RTL is not frozen, and the partition's
layout predates one later RTL fix (see "Closed and open").

## Targets and results

Figures come from the whole sign-off runs `group_signoff_5` (commit
4b0d5da, layout `group_route_3` at commit 550f210) and `top_signoff_5`
(commit f72203d, layout `top_route_12` at commit 513df48), both `signoff
run --record` with figures in `runs/signoff.csv`. Flat timing, the clock
report, the scan shift simulation and the four-state run were run on the
same routed netlists. Partition clock figures come from its flow report.
`top_signoff_4` on the previous layout (`top_route_11`) is recorded in
`runs/top_signoff.rst`. Report excerpts of the newest runs stand in
`runs/top_route_12_reports.txt` and `runs/group_route_3_reports.txt`.

| target (requirements) | limit | tsd_group | tsd_top |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, func | >= 0 ns | +0.197 ns | -0.855 ns, 393 endpoints (read track to the writers); flat -0.421 ns |
| setup, shift | >= 0 ns | +4.736 ns (recovery), +6.978 ns (setup) | +2.224 ns (recovery), +3.897 ns (setup); flat +1.699 ns |
| hold, slow and fast, both modes | >= 0 ns | +0.025 ns (fast) | -0.032 ns at one scan path inside a writer (fast, both modes); flat -0.023 ns |
| recovery and removal | >= 0 ns | met (+0.148 ns removal, shift fast) | met (+2.224 ns recovery in shift, +0.631 ns in func) |
| group-clock skew | <= 0.6 ns | 0.302 ns | 0.302 ns flat, each partition |
| core_clk skew over the slot | <= 0.8 ns | 0.163 ns in the partition | 0.809 ns flat at the slow corner with the banks' 0.3 ns lead (over; 0.751 ns on `top_route_11`), 0.384 ns fast |
| group-clock insertion | <= 4.6 ns | 2.44 ns | 2.50 ns flat |
| core_clk insertion | <= 5.1 ns | 1.43 ns partition branch | 4.11 ns flat |
| static IR drop per rail | 1% partition, 2% top | 0.24% (VDD), 0.22% (VSS) | 0.15% (VDD), 0.17% (VSS) |
| restart within two resync intervals | <= 100% | workload worst 66.5% over 252 restarts; the restart run fails at 111.1% | same bench |
| drain while a backlog waits | 1,000 words / 1,000 cycles | 1,000 | same bench |
| DRC and LVS | clean | clean | clean |
| mutants, all / control | 26 of 30, 14 of 20 | cannot run (27 of 30, 18 of 20 on a scratch copy) | cannot run (26 of 30, 14 of 20 before the cases run) |
| coverage, lines / branches | 90% | 100% / 99.5% in `group_signoff_5`; cannot measure while the restart run fails | 100% / 98.8% in `top_signoff_4`; likewise |
| cells (estimate) | 18,000 / 13,000 | 56,761 synthesized | 31,264 synthesized (28,777 logic) |

The cell estimates are missed at every NUM_PHASES from 5 to 9 (38,657 to
57,253 in the first flat synthesis); NUM_PHASES is 5, the nearest. The
outlines follow from the synthesized area at 58% utilization: partition
712 x 2,143 um, and a slot of 1,543 x 8,657 um (5.6:1) with the 200 um
corridor (Parlance-TSD specification, Outline derivation).

## Closed and open

Closed:

- Specification, interface manual and review table, with the second review's
  cases S1 to S5 in the design. Written proofs stand beside the hold
  exceptions that lie inside one clock (Parlance-TSD specification, Clocks,
  resets and modes).
- Reference model of the lane and the aligner, and a testbench of eleven
  runs at both levels, among them a bit-exact comparison of released words
  with the model on five generated cases.
- Acquisition rules for weak marks in the RTL (a candidate's check at 7/8
  of the threshold, a near hit that opens a slot while none is open).
- The cases run passes at both levels. The model had charged a state
  shifted in by a recentring of two the cost of a slot already exchanged,
  and let a traceback through a recentring leave the range. The model and
  the slots case now follow the RTL, and the specification states both
  rules (Parlance-TSD specification, Mark check and Lane timing).
- The top's three slowest paths of the previous layout now start from
  local registers, and the writers' restart figure has a plain enable
  (`runs/top_route_6.rst`).
- Top flow: a tie a load (shared in groups of 16 at the SRAM pins), a
  shift-mode repair stage for rst_n through the reset bypasses, margins at
  global-route repair, five antenna rounds. The top's global routes had no
  overflow, detailed routing ended with 0 violations, and the route has no
  antenna net (`top_route_12`).
- Partition: every stage to GDS and hand-off views; 24 sign-off checks pass
  (`group_signoff_5`).
- Top: every stage to GDS and hand-off views (`make top-views`); 22
  sign-off checks pass (`top_signoff_5`), DRC, LVS, antennas, IR drop,
  equivalence, crossings, the RTL comparison, power and constraints among
  them.
- Own scripts on the routed netlists of `top_route_12`: the scan shift
  simulation of all 24 chains and the four-state reset run pass; flat
  timing passes in shift at the slow corner, and the clock report at the
  fast corner.
- CI (`scripts/ci.sh`): sign-off of sources, bench, coverage and the top's
  mutants at both levels, the partition through global placement, the
  floorplan check and the early constraint checks. Its last run on a clean
  clone with an empty HOME passed in 8 min 13 s (commit d72d4c6), with the
  bench, coverage and mutant items open on their pending rows.

Open (each with its figure in `signoff/pending`):

- Top setup: -0.855 ns on 393 endpoints, on paths that leave the
  aligner's read track, cross the slot to all 16 writers and run through a
  writer's take and row bookkeeping in the same cycle. Global routing
  estimated +0.031 ns; the extracted layout reads worse on these long nets,
  and the diodes of the route's antenna rounds are not seen by any repair.
  The cure is a registered read select in the RTL or a scripted ECO; the
  ECO stage (`make top-eco`) is still out of the chain (`top_eco_1`).
- Top hold: -0.032 ns on one scan path inside a writer; flat timing reads
  -0.023 ns of hold at the fast corner.
- Top electrical and clocks: 33 slew pins at the slow corner (antenna
  diodes beside partition inputs), 3 capacitance pins, and one clock pin
  at 152 ps against 150. core_clk skew reads 0.809 ns flat against 0.8 on
  this layout (0.751 ns on `top_route_11`).
- Restart run: fails at its default seed (111.1%) because two candidate
  slots cannot hold a planted false mark, a false hit in random data and
  the true mark at once, and a true mark at 418 of 430 cannot open while a
  false candidate holds a slot (seed 3). Seed 1 missed by a bug in the near
  hit's give-way compare, which read the interval a bit early; commit
  c473264 fixes it in the RTL.
- Mutants and coverage at both levels cannot run while the bench fails.
- Further seeds of the backpressure and slow runs fail (seeds 1, 3, 5 and
  2, 3); not yet diagnosed.
- Under heavy noise or a single strong inverted bit, some misframed words
  leave with confidence 1 to 3 and no slip flag, in the model and the RTL
  alike.
- Two slips that cancel inside one interval leave it closed clean with
  wrongly cut words (Parlance-TSD specification, Mark check).
- RTL freeze is not declared, because the failing restart run calls for
  RTL changes.
- The partition's layout predates commit c473264, which fixes the
  give-way compare in its RTL; the top's layout carries every top RTL
  change, among them commit 513df48, which clears the writers' suspect bits
  one cycle into a group reset (the all-ones gate simulation of allstop had
  released a suspect word unflagged; it passes on `top_route_12`).

## Using the repository

| command | what it does |
| --- | --- |
| `scripts/ci.sh` | the test command: sign-off of sources, bench, coverage and mutants, partition flow to global placement, floorplan check, early constraint checks |
| `make` | every stage of both levels from committed files, each redone when its inputs' content changes |
| `make signoff` | both levels to GDS and the whole sign-off run, with the project's own scripts |
| `make top-eco` | the top's ECO stage on the routed database (not in the chain yet) |

Tools needed: `signoff` (the project's sign-off command), OpenROAD,
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 PDK, as installed on the build machine. Python 3
with NumPy runs the reference model. `build/` is a link to a scratch
folder and is never committed.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, word layouts and collisions
- `doc/design_review.rst`: the review findings and their tests
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
