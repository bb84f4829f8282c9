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

![routed partition](doc/images/tsd_group.png)

The picture is the routed group partition (696 x 2,121 um, Metal5 grid
hidden), from run `group_signoff_3`. The top has no routed database yet.

**Status: not signed off.** The partition's sign-off reads SIGNOFF OPEN
with three bench-side items pending. The top is placed and has a clock
tree, but misses setup on the read path and is not routed. The RTL is not
frozen. See "Closed and open" below.

## Targets and results

Figures come from the partition's sign-off run `group_signoff_3` (commit
838ee66, `signoff run signoff/tsd_group.toml`), the bench as run by
`signoff run signoff/tsd_top.toml --only design,bench` at commit 15a1cbe,
and the top's flow runs named in the table (`runs/runs.csv`). Figures of the
top come from the flow's own timing at placement or clock tree, not from
sign-off.

| target (requirements) | limit | tsd_group | tsd_top |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, func | >= 0 ns | +0.028 ns | -1.071 ns at global route after repair (`top_grt_4`), read-path or-chain |
| setup, slow corner, shift | >= 0 ns | +4.355 ns | not run |
| hold, slow and fast, both modes | >= 0 ns | +0.033 ns (fast) | +0.050 ns in the flow at global route (`top_grt_4`), not signed off |
| recovery and removal | >= 0 ns | met (sign-off slack check) | not run |
| uncertainty 170 / 225 / 600 ps setup, 50 ps hold | in the SDC | sdc check passes | early sdc check passes |
| group-clock skew | <= 0.6 ns | 0.30 ns (flow, `group_cts_1`) | not measured flat |
| core_clk skew over the slot | <= 0.8 ns | 0.20 ns in the partition | top registers 3.94 to 4.65 ns (0.71 ns) at `top_cts_3`, not flat |
| group-clock insertion | <= 4.6 ns | 2.41 ns | not measured flat |
| core_clk insertion | <= 5.1 ns | 1.45 ns partition branch | 4.65 ns at the top's registers, partitions' registers 4.45 ns (`top_cts_3`) |
| static IR drop per rail | 1% partition, 2% top | 0.26% | not run |
| restart within two resync intervals | <= 100% | 66% worst in the workload (`bench_restart_worst_pct`) | same bench |
| drain while a backlog waits | 1,000 words / 1,000 cycles | 1,000 | same bench |
| DRC and LVS | clean | 0 DRC, LVS passes | not run |
| cells (estimate) | 18,000 / 13,000 | 54,793 synthesized (51,658 logic) | 27,237 synthesized, own logic |

The cell estimates are missed at every NUM_PHASES from 5 to 9 (38,657 to
57,253 in the first flat synthesis); NUM_PHASES is 5, the nearest. The
outlines were derived again from the synthesized area, keeping the slot at
6:1: partition 696 x 2,121 um, slot 1,427 x 8,566 um (Parlance-TSD
specification, Floorplan).

## Closed and open

Closed:

- Specification, interface manual and review table, with the second review's
  cases S1 to S5 in the design.
- Reference model of the lane and the aligner, which fixed the traceback
  depth, the confidence thresholds and the threshold rule. The RTL lanes
  match it word for word in unit comparisons.
- Full RTL of both levels, and a self-checking testbench of ten runs from
  the specification, passing in 21.8 s (commit 15a1cbe). Coverage at the top
  was 100% of lines and 98.5% of branches on the nine-run bench of commit
  4b8cb18.
- Partition: synthesis, floorplan, scan, grid, placement, clock tree,
  routing, GDS and hand-off views. Its sign-off reads OPEN, with timing in
  both modes at every corner, DRC, LVS, antennas, IR drop, equivalence and
  crossings passing.
- Scan shift simulation through all 24 chains with a 0011 flush and rst_n
  high, and the four-state reset run (`make scan_sim`, `make four_state`).
- CI (`scripts/ci.sh`): sign-off of sources, bench and mutants, the
  partition through global placement, the floorplan check and the early
  constraint checks of both levels. Its last run on a clean clone passed in
  14 minutes (mutants reported open against the pending list).

Open (each with its figure in `signoff/pending`):

- Top setup: -1.071 ns at global route after repair on flag bits of the
  read path's or-chain, which spans 4.3 mm in one cycle. A quarter-point
  stage was tried and not landed (`runs/top_read_stage_trial.rst`). The
  partition scan outputs now carry the 2.2 ns functional budget, which the
  top's runs did not yet see, so grp_clk may miss on them at the top.
- Top routing: the last global route (`top_grt_4`) left 8,248 overflows,
  mostly vertical across the banks and around bank 7 (review finding 9).
  So the top has no GDS, and none of its layout, timing or deck checks has
  run. Flat timing and the clock report have not run on a routed top, and
  `make signoff` has not been run whole.
- Mutants: the top's bench catches 22 of 30 (bar 26) and 12 of 20 in control
  logic (bar 14). The partition, tested where it stands, shows 8 of 30 and
  9 of 20. Its branch coverage is 89.95% against 90%.
- Gate simulation of the partition's synthesized netlist from random starts
  gives one restart at 115%.
- About 0.7% of group restarts exceed two resync intervals in seed sweeps,
  when the first true mark scores just under the threshold or a false
  candidate shares its bank row. The rule of the specification does this,
  and the RTL follows it.
- Two slips that cancel inside one interval leave it closed clean with
  wrongly cut words (a known limit, Parlance-TSD specification, Mark check).
- The bench has no coverage point on confidence codes 1 and 2, which only
  the model's distribution shows.
- RTL freeze is not declared.

## Using the repository

| command | what it does |
| --- | --- |
| `scripts/ci.sh` | the test command: sign-off of sources, bench and mutants, partition flow to global placement, floorplan check, early constraint checks |
| `make` | every stage of both levels from committed files, each redone when its inputs' content changes |
| `make signoff` | both levels to GDS and the whole sign-off run, with the project's own scripts |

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
