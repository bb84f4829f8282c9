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

The picture is the top of run `top_eco_13` (commit c1c768f, 1,564.32 x
8,792.28 um), signed off as `top_signoff_14` with two slew pins open (see
Status), drawn as its north and south halves side by side by
`scripts/top_picture.py`: the four partitions on the west, the 16 skew
banks on the east, the channels between the partitions and the corridor
between partitions and banks. Report excerpts are in
`runs/top_signoff_14_reports.txt`. The routed partition is in
`doc/images/tsd_group.png`.

## Targets and results

Partition figures come from `group_signoff_15` (layout `group_route_19`,
commit 2e645d2), the fifth invocation of the release run; every earlier
invocation (`group_signoff_11` to `group_signoff_14`) and `group_signoff_10`
gave the same figures. Top figures come from `top_signoff_14` (layout
`top_eco_13`, commit c1c768f, sign-off with `--record` at commit 9e85d94,
which adds only the pending row of its slew miss), with the project's own
scripts on the same layouts and the sign-off's parasitics. The seed sweeps
were made on commit 28ea783 with `scripts/restart_sweep.sh`.

| target (requirements) | limit | tsd_group | tsd_top |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, both modes | >= 0 ns | +0.413 ns | +0.2243 ns; flat core_clk +0.194 ns |
| hold, every corner, both modes | >= 0 ns | +0.011 ns | +0.0453 ns; flat +0.025 ns (group clocks and shift, fast corner) |
| group-clock and core_clk skew, insertion | 0.6 / 0.8 ns, 4.6 / 5.1 ns | 0.328 ns, 2.51 ns | clocks check passes (clock-pin slew 121.5 ps against 150); flat core_clk 0.650 ns at the slow corner (3.792 to 4.442 ns), 0.295 ns at the fast |
| static IR drop per rail | 1% partition, 2% top | 0.25% | 0.181% |
| slew, capacitance, fanout | Liberty's and the SDC's | pass | 2 pins at 2.578 ns against 2.507 (one net of track 9's capture read chain, both modes) |
| restart within two resync intervals | <= 100% | restart run 66.3% at its default seed, workload 66.0% (per group in the integration notes); restart seeds 1 to 200: 38 and 54 miss (115.4%, 114.8%); workload seeds 1 to 80: 24 misses (106.6%) | same bench |
| drain while a backlog waits | 1,000 words / 1,000 cycles | 1,000 | same bench |
| DRC and LVS | clean | clean | clean (DRC, LVS and routing pass) |
| antenna rules | none broken | passes | passes |
| mutants, all / control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 90% / 75% (passes) |
| coverage, lines / branches | 90% | 99.6% / 99.1% | 99.8% / 98.9% |
| outline (goal at the freeze) | 1,596,000 / 13,755,000 um2 | 1,595,859 um2 | 13,753,939 um2 |
| cells (planned) | 58,000 (first estimate 18,000) / 13,000 | 54,839 (bound 116,000; 58,095 synthesized) | size item passes; 31,180 synthesized |
| scan shift and four-state reset | pass | pass | pass (layouts top_eco_13, group_route_19) |

The partition's planned size was corrected to 58,000 cells at NUM_PHASES 5
with two candidate slots a lane (first estimate 18,000; Parlance-TSD
specification, Sizes). Both outlines are fixed numbers derived once at the
freeze: the partition 732.96 x 2,177.28 um and the slot 1,564.32 x
8,792.28 um, with 20.16 um channels that put every partition pin on the
top's Metal3 tracks (Parlance-TSD specification, Outline derivation).

## Status

**Not signed off.** Release 1.0 is not made. Its run was started from a
clean clone (branch `release-1.0`) by `make -j2 signoff NUM_CORES=8` and
went on over five invocations on the same build folder, each keeping the
stages whose inputs had not changed (run record "Release 1.0 run"). The
partition is signed off: every invocation's sign-off reads SIGNOFF PASS
with 29 checks (`group_signoff_11` to `group_signoff_15`), and so does
`signoff run --release` on the partition (`group_release_1`).

The top's last layout, `top_eco_13`, was built by `make -j2 signoff-top
NUM_CORES=14 SIGNOFF_FLAGS=--record` in a clean clone of commit c1c768f,
with a copy of the release run's build folder (every stage up to the route
unchanged). Its sign-off, `top_signoff_14`, reads SIGNOFF OPEN: 29 checks passed, and electrical is open. Setup, hold,
clocks, routing, LVS, antenna, IR, power, mutants, coverage and gate-level
simulation pass, as do flat timing in both modes at both corners, the
clock report, scan shift and the four-state reset. The one miss is a slew
of 2.578 ns against 2.507 on two pins of one net of track 9's capture read
chain, which the ECO's extraction had read at 1.62 ns before it routed
every net again; it is on the pending list. The ECO at commit c65e426
buffers every net over 60% of the slew limit after its repair (43 nets on
that input), which no route has tried yet. The path from `top_signoff_13`
(setup -0.3708 ns) to this run is in the run record "Release 1.0 run".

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
  among them the silent-track run of review case 14, a FIFO filled in the
  skew run and the interval index wrap in the backpressure run. Every
  default run passes at both levels at their default seeds.
- Review case 14: the aligner withdraws a track that holds the read
  position while another closes 9 intervals, and a reload of the read
  position that does not continue the stream sends an event word (review
  cases 14 and 17).
- The partition: SIGNOFF PASS on its fixed outline, with per-corner
  parasitics for its views, each timing view written in a session of its
  own.
- The top: setup (-0.3708 ns in `top_signoff_13`), the capacitance pin,
  routing, LVS and clock slew, open or failing in earlier sign-offs, pass
  in `top_signoff_14`, and so do flat timing and the clock report; their
  pending rows are removed. The ECO keeps the two smallest buffers out of
  its repairs, buffers long nets, routes the slow clock nets at twice the
  spacing, and takes out an antenna split whose input stays open.
- Top flow, from the causes found in `top_signoff_10` (run record "Top
  closure after top_signoff_10"): partitions and banks on the top's
  routing tracks, checked by `scripts/check_floorplan.tcl` (which fails on
  the old placement); partition outputs with several loads buffered at
  their pins; each clock gate balanced on its own; hold and removal
  repaired in the shift stage; a net that keeps an antenna violation split
  by a buffer; the ECO in the chain.
- Mutant survivors named by this sign-off version: of the partition's five
  in `group_signoff_15`, two fail new tests (a case whose recentrings fill
  the state above the range, and a restart placed on the reset
  synchronizer's edge) and three are equivalent with their reasons; of the
  top's control survivors in `top_signoff_13`, 94, 98, 108 and 109 fail new
  steps of the silent and cases runs (`runs/mutant_survivors.rst`).
- Hand-off: `make views` builds GDS, LEF, Liberty, netlist, parasitics and
  stand-alone constraints for both levels; `make handoff-check` shows the
  stand-alone constraints give the project's slack on every port.
- CI (`.ci/run`, which calls `scripts/ci.sh`) passed on a clean clone with
  an empty HOME at commit b1d3e26 in 22 minutes, beside the top's DRC; its
  top mutants step, on the newest bench, left survivors 7, 21, 29, 98 and
  103 of the same draw (94, 108 and 109 are killed).

Open (each with its figure in `signoff/pending` or in the Status above):

- The top: two slew pins of `top_signoff_14` (2.578 ns against 2.507 on
  track 9's capture read chain); the ECO's slew rule of commit c65e426 is
  not yet routed.
- Release 1.0 (issue of the hand-off): the views, integration notes and
  restart figures have landed; a top that passes and `signoff run
  --release` on the top are still to be made.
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
- Mutant survivors: the trellis saturation bits and `kept[9]` (survivor 7
  of `top_signoff_13`, stuck at 1 in one state, passes every run with no
  reason found), `step_up` and `remaining` on some slots, the reset
  stage's first leaf, `first_span[7]`, and `latency_write_q` of writer 10
  (`runs/mutant_survivors.rst`). The top's whole sign-off
  (`top_signoff_14`) ran on the bench of commit c1c768f, without the top
  round's tests; CI's mutants step ran them.
- The bench's default runs take 78 to 82 s together, over the 40 s that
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
