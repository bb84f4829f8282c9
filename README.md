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

The picture is the newest routed top, run `top_eco_8` of the release run
(commit bd765cf, 1,564.32 x 8,792.28 um, not signed off: see Status),
drawn as its north and south halves side by side by
`scripts/top_picture.py`: the four partitions on the west, the 16 skew
banks on the east, the channels between the partitions and the corridor
between partitions and banks. Report excerpts of that layout are in
`runs/top_eco_8_reports.txt`. The routed partition is in
`doc/images/tsd_group.png`.

## Targets and results

Partition figures come from `group_signoff_10` (layout `group_route_18`,
sign-off at commit 3298521), and `group_signoff_12` of the release run
(commits bd765cf and e636d0e, runs `group_signoff_12` to `group_signoff_14`) gave
every one of them again. Top figures come from `top_signoff_11` (layout
`top_route_20`, commit 4ec8622, sign-off at commit 326e5d4, its figures in
`runs/signoff.csv`), the top's last whole sign-off; the partial
`top_signoff_12` of the release run is in the Status section. Flat timing, the clock report and the scan and
four-state runs are the project's own scripts on those layouts with the
sign-off's parasitics. The seed sweeps were made on commit 28ea783 with
`scripts/restart_sweep.sh`.

| target (requirements) | limit | tsd_group | tsd_top |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, both modes | >= 0 ns | +0.413 ns | -0.388 ns on 3 endpoints (function, into bank 12); flat core_clk -0.402 ns; `top_signoff_12` (partial, ECO since changed): -1.8815 ns |
| hold, every corner, both modes | >= 0 ns | +0.011 ns | met (slack item); flat +0.025 ns in shift at the fast corner |
| group-clock and core_clk skew, insertion | 0.6 / 0.8 ns, 4.6 / 5.1 ns | 0.328 ns, 2.51 ns | clocks check passes; flat core_clk 0.671 ns at the slow corner (3.813 to 4.484 ns), 0.314 ns at the fast |
| static IR drop per rail | 1% partition, 2% top | 0.25% | passes (ir) |
| restart within two resync intervals | <= 100% | restart run 66.3% at its default seed, workload 66.0% (per group in the integration notes); restart seeds 1 to 200: 38 and 54 miss (115.4%, 114.8%); workload seeds 1 to 80: 24 misses (106.6%) | same bench |
| drain while a backlog waits | 1,000 words / 1,000 cycles | 1,000 | same bench |
| DRC and LVS | clean | clean | DRC passes; LVS and the routing check: one open (chain_in[499]) |
| antenna rules | none broken | passes | passes |
| mutants, all / control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | passes (mutants item) |
| coverage, lines / branches | 90% | 99.6% / 99.1% | passes |
| outline (goal at the freeze) | 1,596,000 / 13,755,000 um2 | 1,595,859 um2 | 13,753,984 um2 |
| cells (planned) | 58,000 (first estimate 18,000) / 13,000 | 54,839 (bound 116,000; 58,095 synthesized) | size item passes; 31,180 synthesized |
| scan shift and four-state reset | pass | pass | pass (layouts top_route_20, group_route_18) |

The partition's planned size was corrected to 58,000 cells at NUM_PHASES 5
with two candidate slots a lane (first estimate 18,000; Parlance-TSD
specification, Sizes). Both outlines are fixed numbers derived once at the
freeze: the partition 732.96 x 2,177.28 um and the slot 1,564.32 x
8,792.28 um, with 20.16 um channels that put every partition pin on the
top's Metal3 tracks (Parlance-TSD specification, Outline derivation).

## Status

**Not signed off.** Release 1.0 is not made. Its run was started from a
clean clone (branch `release-1.0`) by `make -j2 signoff NUM_CORES=8` and
went on over four invocations on the same build folder, each keeping the
stages whose inputs had not changed (run record "Release 1.0 run"). The
partition is signed off: every invocation's sign-off reads SIGNOFF PASS
with 29 checks (`group_signoff_11` at commit 4cd9e09, `group_signoff_12`
and `group_signoff_13` at bd765cf, `group_signoff_14` at e636d0e), and so
does `signoff run --release` on the partition (`group_release_1`), with
every figure equal to `group_signoff_10`'s.

The top's layout `top_route_22` (commit bd765cf) routed with no violation.
Its ECO stage completed once (`top_eco_8`), but its design-rule repair had
timed its new buffers with no wire, and the sign-off of that layout
(`top_signoff_12`, stopped after 15 checks) read setup -1.8815 ns through
one of them, a capacitance pin on it, 3 slew pins on a capture unit's read
chain net and a clock slew of 181 ps on 4 pins at the typical corner (limit
150); its parasitics check passed, and the open of `top_signoff_11` was
gone. The ECO stage now estimates the nets it changes by placement, with
wider slew and capacitance margins (commit e636d0e): its run `top_eco_9`
met +0.124 ns in its own timing, and then stopped at an antenna split on a
tool error (EST-0104), which commit 2089954 fixes ahead of every split (a
short script showed the error and the fix). The ECO and the top's sign-off
take about 160 minutes together, which did not fit in the session left, so
the top has no sign-off of the current flow. The last whole sign-off of the
top is `top_signoff_11` (layout `top_route_20`, SIGNOFF FAIL, 24 checks
passed, DRC among them). Every miss is in `signoff/pending`.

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
  default run passes at both levels.
- Review case 14: the aligner withdraws a track that holds the read
  position while another closes 9 intervals, and a reload of the read
  position that does not continue the stream sends an event word (review
  cases 14 and 17).
- The partition: SIGNOFF PASS (`group_signoff_10`) on its fixed outline,
  with per-corner parasitics for its views.
- Top flow, from the causes found in `top_signoff_10` (run record "Top
  closure after top_signoff_10"): partitions and banks on the top's
  routing tracks, checked by `scripts/check_floorplan.tcl` (which fails on
  the old placement); partition outputs with several loads buffered at
  their pins; each clock gate balanced on its own; hold and removal
  repaired in the shift stage; a net that keeps an antenna violation split
  by a buffer. Flat
  timing and the clock report now read the sign-off's parasitics (the
  flow's own read core_clk 0.29 ns better at the slow corner).
- The 140-interval output stall of the long backpressure run passes: the
  words that waited in the output buffer through the stall had outlived the
  bench's 64 intervals of history, which is now 256 (review case 13).
- Hand-off: `make views` builds GDS, LEF, Liberty, netlist, parasitics and
  stand-alone constraints for both levels; `make handoff-check` shows the
  stand-alone constraints give the project's slack on every port.
- core_clk skew: each clock gate balanced on its own took the flat clock
  report at the slow corner from 0.828 ns to 0.671 ns (passes).
- CI (`.ci/run`, which calls `scripts/ci.sh`) passed on a clean clone with
  an empty HOME in 14 min 40 s at commit 0c061dc on a quiet machine, with
  the top's bench, coverage and mutants beside the other steps; run one
  after the other at commit 4dc244a, the steps took 31 min (the top's
  mutants 897 s of it).

Open (each with its figure in `signoff/pending`):

- The top: `top_signoff_12` (layout `top_eco_8`, stopped after 15
  checks) read setup -1.8815 ns, 360.8 fF on an ECO buffer and 3 slew pins
  (2.68 ns) on track 4's capture read chain, all from the ECO's repair,
  which is changed but not yet signed off, and a clock slew of 181 ps
  against 150 on 4 pins of one tree net after the ECO's reroute of every
  net (no fix made). Routing and LVS stand at `top_signoff_11`'s open
  (chain_in[499]), which the route and ECO stages now find and route again;
  flat timing was last run on `top_route_20` (core_clk -0.402 ns at the slow
  corner).
- Release 1.0 (issue of the hand-off): the views, integration notes and
  restart figures have landed; the release run's top (ECO stage onwards,
  restarted by `make -j2 signoff NUM_CORES=8`) and `signoff run --release`
  on the top are still to be made.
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
- Mutant survivors: of the nine left unexamined after `top_signoff_10`,
  four now fail a bench test (the FIFO's read-pointer synchronizer in the
  skew run, and the slot's `written_any` and `row` and acquisition's
  `since` and `next_mark` in new cases of the cases run), but the new cases
  reach them in group 0 only. The trellis saturation bits, `step_up` and
  `remaining` are not killed, each with its reason, and `latency_write_q`
  of writer 10 survives (`runs/mutant_survivors.rst`).
- The bench's default runs took 78 s together on the merged bench, on a
  loaded machine, over the 40 s that the sign-off asks for to keep gate
  simulation and mutants quick (a note, not a miss).

## Using the repository

| command | what it does |
| --- | --- |
| `scripts/ci.sh` | the test command: sign-off of sources, bench, coverage and mutants, partition flow to global placement, floorplan check, early constraint checks |
| `make` | every stage of both levels from committed files, each redone when its inputs' content changes |
| `make -j2 signoff` | both levels to GDS and the whole sign-off run of each (the partition's while the top is built), then the project's own scripts |
| `make top-eco` | the top's ECO stage on the routed database: spare hold buffers out, repairs on extracted parasitics (nets it changes estimated by placement), every net routed again (in the chain ahead of 6_final) |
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
