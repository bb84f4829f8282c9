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
skew banks on the east, Metal5 and above hidden; run `top_route_15`,
commit 43a5624) and the routed group partition (712 x 2,143 um, run
`group_route_14`, commit 60e4ddb).

**Status: not signed off.** Both levels are routed to GDS and have run the
whole sign-off. The partition passes 23 checks, among them timing at every
corner in both modes, DRC, LVS, IR drop, the bench and coverage; it misses
its cell bound, two gate-level runs and the mutant bar. The top passes 23
checks, among them DRC, LVS, antennas, IR drop, equivalence, crossings,
the bench and coverage; it misses setup by 0.885 ns on the partitions'
cw_data paths and hold by 0.020 ns. Every miss is in `signoff/pending`. The RTL is not
frozen: the restart run passes at its default seed, but further seeds
still miss, and two RTL changes (commits aae28b4 and 0e1fd1a) came after
both layouts.

## Targets and results

Partition figures come from the whole sign-off run `group_signoff_6`
(layout `group_route_14`, commit 60e4ddb, sign-off at commit f06f277), top
figures from `top_signoff_6` (layout `top_route_15`, commit 43a5624,
sign-off at commit f06f277), both `signoff run --record` with figures in
`runs/signoff.csv`. Flat timing and core_clk skew come from the project's
own scripts on the routed netlists of those two layouts. The seed sweeps
of the restart run were made on the bench at commit aae28b4; at the
layouts' rule (commit e4dd199) 11 of 100 seeds missed. Report excerpts
stand in `runs/route_15_reports.txt`.

| target (requirements) | limit | tsd_group | tsd_top |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, func | >= 0 ns | +0.364 ns | -0.885 ns, 219 endpoints (partitions' cw_data into the writers); flat -0.613 ns |
| hold, slow and fast, both modes | >= 0 ns | +0.051 ns | -0.020 ns on 4 scan paths inside writer 8 (fast, both modes); flat -0.010 ns |
| recovery and removal | >= 0 ns | met | met (slack check) |
| group-clock and core_clk skew, insertion | 0.6 / 0.8 ns, 4.6 / 5.1 ns | clocks check passes | clock slew and port-register checks pass; core_clk skew 0.867 ns flat at the slow corner (over, banks with their 0.3 ns lead), group clocks 0.324 ns |
| static IR drop per rail | 1% partition, 2% top | passes (ir) | passes (ir) |
| restart within two resync intervals | <= 100% | restart run 66.3% at its default seed, workload worst 67%; over seeds 1 to 100 of the restart run 2 miss (116%) | same bench |
| drain while a backlog waits | 1,000 words / 1,000 cycles | 1,000 | same bench |
| DRC and LVS | clean | clean | clean |
| mutants, all / control | 26 of 30, 14 of 20 | 25 of 30 | 25 of 30 |
| coverage, lines / branches | 90% | passes | passes |
| cells (estimate) | 18,000 / 13,000 | 54,861 (bound 54,000; 58,133 synthesized) | 30,948 synthesized |
| power (workload activity) | | 135.3 mW | 597.9 mW |

The cell estimates are missed at every NUM_PHASES from 5 to 9 (38,657 to
57,253 in the first flat synthesis); NUM_PHASES is 5, the nearest. The
outlines follow from the synthesized area at 58% utilization: partition
712 x 2,143 um, and a slot of 1,543 x 8,657 um (5.6:1) with the 200 um
corridor (Parlance-TSD specification, Outline derivation).

## Closed and open

Closed:

- Specification, interface manual and review table, with written proofs
  beside the hold exceptions that lie inside one clock (Parlance-TSD
  specification, Clocks, resets and modes).
- Reference model of the lane and the aligner, and a testbench of eleven
  runs at both levels, among them a bit-exact comparison of released words
  with the model on five generated cases. Every run passes at both levels.
- Acquisition: a near hit opens any free slot, a hit with both slots busy
  takes the slot of the lower-scoring candidate, and a near hit on the bank
  row of an open candidate may only take that candidate's slot
  (Parlance-TSD specification, Acquisition; review row 11). The restart run
  went from 111.1% to 66.3% at its default seed.
- The model's recentring follows the RTL's timing, and the cases run
  passes (Parlance-TSD specification, Mark check and Lane timing).
- Top RTL for timing: a registered one-hot read select from the aligner to
  each writer, the restart figure written a cycle after confirmation, the
  sequencer's maximum over two cycles, and each partition's grp_rst_n from
  a register of its own.
- Flow: the estimates carry wire capacitance scaled toward the sign-off's
  extraction (x1.25 at placement, x1.12 at global route) and its 20 ohm
  cuts, the final extraction takes the sign-off's cut resistances, and the
  top's hold repair follows a whole global route (the incremental router
  stopped with GRT-0183 in `top_grt_13`).
- Partition: every stage to GDS and hand-off views; 23 sign-off checks
  pass (`group_signoff_6`).
- Top: every stage to GDS and hand-off views (`make top-views`); 23
  sign-off checks pass (`top_signoff_6`).
- Own scripts on the routed netlists of `top_route_15` and
  `group_route_14`: the scan shift simulation of all 24 chains and the
  four-state reset run pass; flat timing passes in shift at the slow
  corner, and the clock report at the fast corner.
- CI (`scripts/ci.sh`): sign-off of sources, bench, coverage and the top's
  mutants at both levels, the partition through global placement, the
  floorplan check and the early constraint checks. Its last run on a clean
  clone with an empty HOME passed in 15 min 50 s (commit 6e99a51), with the
  top's mutant item open on its pending row.

Open (each with its figure in `signoff/pending`):

- Top setup: -0.885 ns on 219 endpoints, on paths from the partitions'
  cw_data pins, which may carry a word 5.0 ns into the cycle, through a
  writer's take into its row bookkeeping. The read-select paths of the last
  layout are gone. The ECO stage, which now extracts as the sign-off does,
  has not run on this layout.
- Top hold: -0.020 ns on four scan paths inside one writer; 31 slew pins at
  antenna diodes beside partition inputs, one capacitance pin; core_clk
  skew 0.867 ns flat against 0.8.
- Gate simulation at both levels: the workload run from all ones reads a
  restart figure of 604 core cycles for group 3 where the stream gives 201;
  not yet diagnosed.
- Top mutants: 25 of 30 (bar 26).
- Partition cells: 54,861 against a bound of 54,000, after the candidate
  replacement rule.
- Partition gate simulation: the workload run from all ones (RESTART_LATENCY
  of group 3 reads 604 core cycles against 201 from the stream) and the
  restart run from seed 3 on the final netlist (947 against 526); not yet
  diagnosed.
- Partition mutants: 25 of 30 (bar 26); better bench checks for the
  survivors are in progress.
- Restart: over seeds 1 to 100 of the restart run, seeds 38 and 54 miss
  (116%), and the workload misses at seed 24 (108%), each a full false hit
  on the bank row of the true candidate, whose words close the true first
  interval bad. The backpressure run fails at seeds 1, 3, 5, 7, 8 and 11
  of 1 to 12, because the join rule's caught-up test never admits a track
  that lags the first-read track by more than about one interval while the
  stream keeps up; a guarded join up to 6 intervals behind passed those
  seeds on a scratch copy and awaits a review of the join rule.
- Under heavy noise or a single strong inverted bit, some misframed words
  leave with confidence 1 to 3 and no slip flag, in the model and the RTL
  alike. Two slips that cancel inside one interval leave it closed clean
  with wrongly cut words (Parlance-TSD specification, Mark check).
- RTL freeze is not declared. Commits aae28b4 (the same-row rule for near
  hits) and 0e1fd1a (the aligner sent one event word twice when an event
  left in the cycle of a discard) came after both layouts, which carry
  commit e4dd199's acquisition rule.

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
