Release 1.1 run
===============

Release 1.1 carries the fix of review case 20 from the branch
aligner-dropped: a dropped bit in the aligner, each skew or stall drop
registered to the track's writer, and a join with no active track holding
off the load (run record Stall withdrawal re-entry). The partition's RTL is
unchanged, so its layout is that of release 1.0 (group_route_19). The top
was built again from synthesis in a build folder that held the branch's
top through placement and the partition's stages of release 1.0, each
stage redone only where its inputs' content changed. It was not built by
one ``make -j2 signoff`` from a clean checkout.

Merge with release 1.0
----------------------

Commit 39a2fe9 merged main (release 1.0) into the branch. Both lines had
given the silent run a step after its flushed restart: the lost withdrawal
of track 10 (main, for mutant 98) and the stall drops of review case 20
(branch). Called one after the other, the second found track 10 active and
failed::

  ERROR active tracks 04f1 before the stall drops, expected two or more of tracks 0 and 4 to 7

Commit d5ec998 keeps both. The stall drops now bring up group 3, with
track 10 silenced beside tracks 0 and 4 to 7, and each of those tracks goes
silent at bit 200 of the same interval, so that all of them wait at its
codeword 0 (the run record Stall withdrawal re-entry gives the runs). The
silent run passes at seeds 1 to 10 on the branch RTL and fails at each on
the release 1.0 RTL, on SKEW_COUNT (a rise of 21 for 6 drops), and mutant
98 still fails it.

``scripts/bench_long.sh`` on commit d14651c (the merge with case 21's
wording) passes the silent run, ``backpressure +stall_intervals=140``,
``skew +silent_intervals=270``, ``silent_pair``, ``held_group``,
``stalled_joiner`` and ``idle_joiner``, and fails restart seeds 38 and 54
and workload seed 24 as before (956, 952 and 883 core cycles against 828
or 829). The workload at its default seed gives the same twelve restart
figures as commit 54a61d5 (``scripts/restart_figures.py``, worst 66.0%).

Clock tree stage
----------------

Run top_cts_fix_2 (commit 37f7b7e) had ended the top's clock tree stage at
-0.368 ns on the partitions' cw_data ports into the banks and on out_ready.
Its log shows that the setup repair had met every path (+0.104 ns) and that
the hold repair which followed it took them out again. It put in 1,993 hold
buffers, against 673 on the frozen RTL, for a similar start (1,556 hold
endpoints at -1.225 ns, against 1,418). The path into bank 9 then carried
two of them, 1.53 ns in all, on the port's net ahead of the branch to the
writer's compare chain::

  u_group2/cw_data[90] (tsd_group)           1.93    5.66
  hold34411/X (sg13g2_dlygate4sd3_1)         0.61    6.27
  partition_out26177/X (sg13g2_buf_4)        0.22    6.49
  hold34412/X (sg13g2_dlygate4sd3_1)         0.92    7.40

The hold repair checks each buffer against setup as it goes. Whether the
loss came from its own estimate or from the legalization after it (cells
moved up to 82.7 um) was not traced. Giving the hold repair a setup margin of 0.1 ns alone changed nothing (the
same 1,993 buffers and -0.368 ns). Commit 0e39400 therefore repairs setup
again after the legalization, with buffer removal off so that the hold
buffers stay, and then hold once more. In run top_cts_fix_3 that second
setup repair took the 38 endpoints from -0.368 ns to +0.107 ns with 5
resized cells and 5 buffers, the hold repair after it added 50 buffers, and
the stage ended at +0.040 ns setup and +0.10 ns hold on placement
estimates (the frozen RTL's stage had ended at +0.069 ns)::

  setup core_clk   WNS    0.040 ns  TNS      0.000 ns
  path   0.040 ns slack, 11.282 ns arrival, 34 cells: u_group2/cw_data[90] -> u_bank9/u_sram/A_WEN

The rest of the top's flow ran at 12 threads from that stage on
(``make top-views NUM_CORES=12``); the stages up to the clock tree ran at 6.

Global and detailed route
-------------------------

The global route stage (25 minutes) read -0.541 ns on the router's
parasitics, and its setup repair left 11 endpoints inside its 0.15 ns
margin at +0.092 ns. Its hold repair stopped at -0.221 ns with 2 buffers
(RSZ-0064, on a writer's scan input), where release 1.0's had put in 95;
the ECO stage repairs hold on extracted parasitics. The stage's closing
report, on placement parasitics after the antenna repair, read -0.010 ns
setup and +0.09 ns hold.

The route stage (layout top_route_23, 77 minutes) found 334, 32 and 12
nets over the antenna ratio in its first three rounds. The third split 6
gate pins by buffers; each split input was left open by the next route, as
in release 1.0, lost its net's wires and was routed again, and the fourth
and fifth rounds found 1 and 0 nets. The stage ended with no router
violation, no antenna violation and no open pin.

ECO
---

The ECO stage (top_eco_15) read -0.143 ns on core_clk on its own
extraction of top_route_23, and +0.038 ns once it had taken out 7 of the
tree stage's hold buffers on paths short of setup (release 1.0: -0.456 ns
at the same point). Its design-rule repair resized 7 cells and put 53
buffers on 55 nets, it buffered 51 long nets over 60% of the slew limit,
its setup repair ended at +0.123 ns and its hold repair put in 12 buffers
(+0.031 ns), 126 new or resized cells in all, with 11 clock nets at twice
the spacing. Every net was routed again. The antenna rounds found 200, 10
and 1 nets, the last split by a buffer and routed again, and then none.
The stage took 50 minutes at 12 threads. The final report read::

  setup core_clk   WNS    0.129 ns  TNS      0.000 ns
  path   0.129 ns slack, 10.759 ns arrival, 35 cells: u_aligner/read_address[5]$_DFF_PN0_/Q -> g_track[0].u_capture/suspect_q$_DFF_PN0_/D
  worst slack max 0.13
  worst slack min 0.03

From the clock tree stage to the views the top took 2 h 50 min at 12
threads (clock tree 4 minutes, shift hold 4, global route 25, route 77,
ECO 50, final stages 10).

Sign-off record
---------------

``signoff run signoff/tsd_top.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,parasitics
--record`` on commit cf3ec9e (run top_record_2) passed its 9 checks and
wrote the new figures to ``runs/signoff.csv`` (commit 2c4e150)::

  figures: bench_drain_words_per_kcycle=1000 bench_restart_worst_pct=67 synth_cells=31247
    die_area_um2=1.3754e+07 core_area_um2=1.3542e+07 cell_area_um2=8.7723e+05
    wire_length_um=5.4243e+06 power_mw=605.8 period_ns=7.518 setup_slack_ns=0.12928
    hold_slack_ns=0.037469 timed_endpoints=37406 exceptions=14 excepted_endpoints=208
    max_delays_ns=5.555

First release run
-----------------

``signoff run --release`` on commit 2c4e150 read SIGNOFF PASS on the
partition (group_release_3, 29 checks, every figure as in release 1.0) and
SIGNOFF FAIL on the top (top_release_3): 30 checks passed, among them
setup +0.1293 ns, hold +0.0375 ns, DRC, LVS, antenna, gate simulation and
mutants (survivors 21 and 103), and levels failed on the partition's
report that the build folder held from release 1.0::

  fail tsd_group: /var/cache/tsd-fix/signoff_group/report.json says PASS, but changed since: rtl/tsd_aligner.sv, rtl/tsd_bank_writer.sv, rtl/tsd_top.sv

That report was taken before the branch's RTL. With it moved aside, the
levels check finds the partition's release run of the same commit and
passes (``--only levels``).

The project's flat timing on the same layout failed in function at the
slow corner, by one endpoint, while the top's own timing against the
partition's views read +0.129 ns::

  core_clk       -0.13       -0.13     0.169         0.0
  flat timing func slow: FAIL

The path runs from group 0's sequencer ``running`` bit through writer 1
into the partition's cw_ready and its FIFO read clock gate. Of its 10.54 ns,
1.21 ns is one ``sg13g2_dlygate4sd3_1`` named ``fanout36379`` with 8 loads,
which the ECO's design-rule repair had put in. That repair bars
``sg13g2_buf_1`` and ``sg13g2_buf_2``, and then took the delay cells as the
smallest buffers left: all 16 of its fanout repairs were
``sg13g2_dlygate4sd3_1``. Flat timing passed at the fast corner and in
shift at both corners, and the clock report, scan shift and the four-state
reset passed on this layout.

Commit 3995ba5 bars the three delay cells in the ECO's design-rule and
setup repairs as well, and frees them for its hold repair. The ECO stage
was run again on top_route_23 (top_eco_16).

ECO again: top_eco_16
---------------------

On commit 3995ba5 the ECO stage read the same -0.143 ns on its extraction
of top_route_23 and +0.038 ns after taking out the same 7 hold buffers. Its
design-rule repair now put 50 buffers on 55 nets, none of them a delay
cell, and the long-net rule, the setup repair (+0.123 ns) and the hold
repair (12 buffers, +0.031 ns) followed as before, 123 new or resized
cells in all. The antenna rounds found 197, 17 and 3 nets; the three were
split by buffers and routed again, and the next round found none. The
stage took 51 minutes at 12 threads. The final report read::

  setup core_clk   WNS    0.106 ns  TNS      0.000 ns
  path   0.106 ns slack, 10.601 ns arrival, 10 cells: cmd_valid -> u_config/tag[2]$_DFFE_PN0P_/D
  worst slack max 0.11
  worst slack min 0.02

The final netlist holds no delay cell among its fanout buffers.

Release sign-off: top_release_4 and group_release_4
---------------------------------------------------

``signoff run --release`` on commit 3995ba5 read SIGNOFF PASS on both
levels, side by side::

  SIGNOFF PASS tsd_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS tsd_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The top's figures: setup +0.1485 ns, hold +0.0290 ns, clock-pin slew
125.1 ps, IR drop 0.181%, worst slew 0.44 ns (a bank's address pin, against
0.595) and worst load 267 fF (against 300), mutants 29 of 30 and 19 of 20,
coverage 99.8% of lines and 98.9% of branches, 31,247 synthesized cells,
and the record check within 2% of ``runs/signoff.csv``. The equivalence
check passed with the note that 1 of 23,473 compare points
(``u_config.drop_total[1]``) rests on 20,000 random cycles, not on a proof.
Before the run the partition's report left from release 1.0 was renamed
in the build folder, and the levels check read the partition's release run
of commit 2c4e150 (group_release_3), whose RTL and GDS are those of this
commit. The LVS check's note on the partition's black box still names the
renamed copy, which passed on the same GDS. The partition's figures equal release 1.0's.

The project's own scripts on the same layouts, with the release runs'
parasitics, all passed: flat timing in function (core_clk +0.149 ns slow,
hold +0.025 ns fast) and in shift at both corners, the clock report
(core_clk 3.828 to 4.553 ns at the slow corner, skew 0.726 ns; 1.645 to
1.967 ns at the fast, 0.323 ns; group clocks 0.311 and 0.166 ns), scan
shift on all 24 chains, the four-state reset, and ``make handoff-check``
(48 comparisons, no port differs). ``make views`` and ``make views-table``
wrote ``runs/views_1_1.rst``, and ``make picture`` the top's picture.
Excerpts are in ``runs/top_eco_16_reports.txt``.
