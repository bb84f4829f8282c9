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
skew banks on the east, Metal5 and above hidden; run `top_route_18`,
commit ef24d94) and the routed group partition (712 x 2,143 um, run
`group_route_16`, commit 03359d6, whose flow `group_route_17` repeats).

**Status: not signed off.** The RTL is frozen at commit c845037
(Parlance-TSD specification, Change control), and one change followed for a
setup miss in the top's clock tree report (commit c474af8). Both levels
were rebuilt from an empty build folder and signed off whole. The
partition (`group_signoff_9`) passes 25 checks, among them timing at every
corner in both modes, DRC, LVS, IR drop, gate simulation, the bench,
coverage and the mutants, and is open only on its cell bound. The top
(`top_signoff_10`, layout `top_route_18`) passes 25 checks, among them
DRC, LVS, IR drop, equivalence, crossings, gate simulation, the bench,
coverage, the mutants, clocks and hold at every corner in function. It
fails on one setup endpoint (-0.051 ns), one removal check in shift
(-0.025 ns), one antenna net and one pin over the capacitance limit, and
its levels item is open. Flat timing of the whole hierarchy passes in both
modes at both corners. Every miss is in `signoff/pending`.

## Targets and results

Partition figures come from the whole sign-off run `group_signoff_9`
(layout `group_route_17`, commit 9800b06, sign-off at commit 5ecad30), top
figures from `top_signoff_10` (layout `top_route_18`, commit ef24d94,
sign-off at commit 7e47c7d), both `signoff run --record` with figures in
`runs/signoff.csv`. Flat timing, core_clk skew and the scan and
four-state runs come from the project's own scripts on the routed netlists
of `top_route_18` and `group_route_17`. The seed sweeps of the restart,
workload and other runs were made on commit c845037. Report excerpts stand
in `runs/top_route_18.rst`.

| target (requirements) | limit | tsd_group | tsd_top |
| --- | --- | --- | --- |
| setup, slow corner, 5% OCV, both modes | >= 0 ns | +0.363 ns | -0.051 ns on one endpoint (function); flat +0.198 ns on core_clk, +0.515 ns on the group clocks |
| hold, every corner, both modes | >= 0 ns | +0.012 ns | met; flat +0.182 ns at the slow corner, +0.032 ns in shift at the fast |
| recovery and removal | >= 0 ns | met | removal -0.025 ns in shift at the fast corner (rst_n to the core reset synchronizer) |
| group-clock and core_clk skew, insertion | 0.6 / 0.8 ns, 4.6 / 5.1 ns | clocks check passes | clocks check passes; flat core_clk skew 0.828 ns at the slow corner (over) and 0.380 ns at the fast, group clocks 0.322 ns |
| static IR drop per rail | 1% partition, 2% top | passes (ir) | passes (ir) |
| restart within two resync intervals | <= 100% | restart run 66.3% at its default seed, workload worst 67%; over seeds 1 to 100 of the restart run 2 miss (115.4% and 114.8%), over seeds 1 to 40 of the workload 1 (106.6%) | same bench |
| drain while a backlog waits | 1,000 words / 1,000 cycles | 1,000 | same bench |
| DRC and LVS | clean | clean | clean |
| antenna rules | none broken | passes | one net (chain_in[582], Metal2 at 464.89 against 200) |
| mutants, all / control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 26 of 30, 14 of 20 |
| coverage, lines / branches | 90% | passes | passes |
| cells (estimate) | 18,000 / 13,000 | 54,839 (bound 54,000; 58,095 synthesized) | 30,836 synthesized |
| power (workload activity) | | 135.68 mW | 604.17 mW |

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
  with the model on six generated cases. Every run passes at both levels.
- Acquisition: a near hit opens any free slot, a hit with both slots busy
  takes the slot of the lower-scoring candidate, and a near hit on the bank
  row of an open candidate may only take that candidate's slot
  (Parlance-TSD specification, Acquisition; review row 11). The wrong
  restart figure of the earlier gate-level runs from all ones was this
  case, and every gate-level run now passes at both levels.
- Join rule (review cases 12 and 13): a confirmed track joins while its
  newest closed interval lies from six behind the read position to 13
  ahead, joins wait while an active track runs 7 or more ahead, a track
  left out 7 or more behind loses its confirmation, as does a track
  dropped from the release order, and the first confirmed interval follows
  the newest closed minus 13. The skew run now starts a track three
  intervals behind and must release it; backpressure and skew pass at
  seeds 1 to 12 (they failed at 6 and at every seed before).
- RTL freeze at commit c845037, with coverage in CI (Parlance-TSD
  specification, Change control).
- Top RTL for timing: a registered one-hot read select, the sequencer's
  maximum over two cycles, each partition's grp_rst_n from its own
  register, and the writers' row bookkeeping a cycle behind the bank write
  (commit f497437), which took the 219 setup misses of `top_signoff_6`
  away.
- Flow: estimates with wire capacitance scaled toward the sign-off's
  extraction and its 20 ohm cuts; scan_mode buffered with its case analysis
  lifted (31 slew misses gone); repeaters on long wires at placement only;
  a bank lead of 0.2 ns; up to eight antenna rounds after detailed routing;
  0.1 ns more hold repair at the soft-bit inputs (flow bound only), which
  took flat hold there from -0.035 to +0.182 ns; the aligner and the output
  buffer whole on one clock tap (their decision paths lost 0.38 ns to
  on-chip variation across the trunk's two halves in `top_cts_17`). The
  three slew misses of `top_signoff_9` did not return in `top_signoff_10`.
- Partition and top: every stage to GDS and hand-off views (`make
  group-views`, `make top-views`).
- Own scripts on `top_route_18` and `group_route_17`: the scan shift
  simulation of all 24 chains and the four-state reset run pass; flat
  timing passes in both modes at both corners; the clock report passes at
  the fast corner.
- CI (`scripts/ci.sh`): sign-off of sources, bench, coverage and mutants at
  both levels, the partition through global placement, the floorplan check
  and the early constraint checks. Its last run on a clean clone with an
  empty HOME and no other environment passed in 20 min 2 s while an ECO
  trial ran beside it (commit d9f489e; only documents and records changed
  after it).

Open (each with its figure in `signoff/pending`):

- Top slack: setup -0.051 ns on one endpoint at the slow corner, cw_data
  of group 2 through the drop test into bank 10's A_MEN (+0.150 ns at
  global route), and removal -0.025 ns in shift at the fast corner from
  rst_n to the core reset synchronizer's first stage.
- Top antenna: chain_in[582] on Metal2 at a ratio of 464.89 against 200,
  for which the route's eight antenna rounds placed no diode.
- Top electrical: writer 9's join_now output at 322.9 fF against 300 at
  the slow corner, antenna diodes counted as load.
- The ECO stage (`make top-eco`, out of the chain) repairs these four on
  extracted parasitics (setup +0.132 ns, 39 buffers and one upsizing, a
  delay cell on the reset pin, diodes), but its route of the repaired top
  stopped each time on off-grid jogs that the main route left at bank and
  partition pins (DRT-1010, runs `top_eco_2` to `top_eco_4`; the last
  was stopped after 13 rounds that named 1 to 32 nets each). Running
  the repair inside the route stage's own session, where the antenna
  rounds route again without this error, is the next attempt.
- Top levels: the partition's whole run is open on its cell bound, so the
  top's levels item stays open (`top_signoff_10` read the partition run
  before the aligner change, which it also counted; `group_signoff_9`
  repeats it on the current sources).
- core_clk skew is 0.828 ns flat at the slow corner against 0.8, from a
  writer's gated record register (earliest, 3.532 ns) to a partition's FIFO
  read register (latest, 4.360 ns). The balance aligns each tap branch by
  its middle, and the registers behind one buffer of clock gates are not
  aligned to each other.
- Partition cells: 54,839 against a bound of 54,000, after the candidate
  replacement rule.
- Restart: over seeds 1 to 100 of the restart run, seeds 38 and 54 miss
  (115.4% and 114.8%), and the workload misses at seed 24 of 1 to 40
  (106.6%), each a full false hit on the bank row of the true candidate,
  whose words close the true first interval bad (review case 11).
- The only active track going silent with lock high stops the output until
  its lane reacquires or its group is reset (review case 14). The bench's
  silent run (outside CI, because a failing run stops the coverage and
  mutant checks) shows the loss of the other group's words and fails until
  the aligner withdraws such a track. The backpressure run now crosses the
  interval index wrap. Outside CI (`scripts/bench_long.sh`), a 270-interval
  silence in the skew run passes and a 140-interval output stall in the
  backpressure run fails, not yet diagnosed. The writer's JOIN_BEHIND
  parameter gives the rule only from 2 up (the design uses 6).
- Under heavy noise or a single strong inverted bit, some misframed words
  leave with confidence 1 to 3 and no slip flag, in the model and the RTL
  alike. The model's noise sweep gives 0 per million released words at
  sigma 6 and 8 (amplitude 16), 103 at sigma 10 and 866 at sigma 12, all
  from whole intervals on a false grid. Two slips that cancel inside one interval leave it closed clean
  with wrongly cut words (Parlance-TSD specification, Mark check).
- Top mutant survivors in `top_signoff_10` beyond the bar: two trellis
  bits, a FIFO read synchronizer bit and the full flag (no run fills a
  track FIFO), a reset stage register never reset, a returned-codeword
  compare, the restart figure's write enable, the sign bit of the first
  confirmed interval's span (set only after a stall of 128 intervals), a
  slot's written flag and an acquisition next-mark condition.

## Using the repository

| command | what it does |
| --- | --- |
| `scripts/ci.sh` | the test command: sign-off of sources, bench, coverage and mutants, partition flow to global placement, floorplan check, early constraint checks |
| `make` | every stage of both levels from committed files, each redone when its inputs' content changes |
| `make signoff` | both levels to GDS and the whole sign-off run, with the project's own scripts |
| `make top-eco` | the top's ECO stage on the routed database (out of the chain: its route stops on DRT-1010) |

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
