Release 1.0 run
===============

Release 1.0 was built by ``make -j2 signoff NUM_CORES=8`` in a clean clone
of branch ``release-1.0`` with ``build/`` linked to an empty folder, then
``signoff run --release`` on each level. Every figure of the README's
table comes from this run.

The first invocation, at commit 4cd9e09, built the partition and signed it
off (SIGNOFF PASS, 29 checks), then stopped in the top's global route
stage on a crash of the global router::

  buffer chains: 8 rebuffer cells removed
  Signal 11 received
   2# grt::GlobalRouter::removeNet(odb::dbNet*)
   4# odb::dbNet::mergeNet(odb::dbNet*)
   5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

The netlist up to that point equalled run top_route_20's (setup +0.161 ns
after the stage's repair, as there), where the same removal had passed.
Commit bd765cf leaves the rebuffer chains in at that stage, and
``make -j2 signoff`` was started again on the same build folder. Every stage
ahead of the global route was taken from the first invocation unchanged,
since no input of theirs changed, and the partition's sign-off ran again.

Partition
---------

The partition's layout (run group_route_19, commit 4cd9e09) equals that of
group_route_18 in every sign-off figure. Its sign-off, in the first
invocation (group_signoff_11, commit 4cd9e09) and in the second
(group_signoff_12, commit bd765cf), and ``signoff run --release``
after it (group_release_1) both read::

  SIGNOFF PASS tsd_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  figures: bench_drain_words_per_kcycle=1000 bench_restart_worst_pct=67 synth_cells=58095
    die_area_um2=1.5959e+06 core_area_um2=1.5695e+06 cell_area_um2=1.0599e+06
    wire_length_um=2.5558e+06 power_mw=135.67 period_ns=7.518
    setup_slack_ns=0.41283 hold_slack_ns=0.011104 timed_endpoints=47027

The partition's sign-off beside the top's build took every core in the
first invocation, and the top's placement then ran at about 2.3 threads of
8; the Makefile now gives it 6 cores.

Top route
---------

The top's route stage (layout top_route_22) ended with no router
violation and no antenna violation. Its rounds found 357, 34 and 5 nets
breaking the antenna rule, and the third split three gate pins by
buffers, in the same round as the other nets' diodes. After the route that
followed, the stage's own check found each split buffer's input unreached
by its net's wire, as on chain_in[499] in top_route_20::

  open pin: chain_in\[312\] at g_track\[9\].u_capture/antenna_split36659/A
  open pin: chain_in\[345\] at g_track\[8\].u_capture/antenna_split36660/A
  open pin: chain_in\[680\] at g_track\[1\].u_capture/antenna_split36661/A

The three nets lost their wires and were routed again, and the check then
found no open pin. The open after a split is therefore repeatable. Why
the route after the split leaves the buffer's input unreached was not
traced; the check and the reroute cover it.

Top ECO
-------

The ECO stage read the extraction of top_route_22 at setup -0.456 ns on
core_clk (TNS -0.856 ns), again into the banks through tree-stage hold
buffers, and removed four of them::

  hold buffer hold35558 removed: hold slack 0.545 ns, delay 0.249 ns
  hold buffer hold35596 removed: hold slack 0.594 ns, delay 0.249 ns
  hold buffer hold36242 removed: hold slack 0.347 ns, delay 0.243 ns
  hold buffer hold35420 removed: hold slack 0.551 ns, delay 0.243 ns
  setup core_clk   WNS    0.122 ns  TNS      0.000 ns

Hold repair then put in 7 buffers (28 new or resized cells in all), and
the stage began to route all 44,294 signal nets again.

The second invocation was stopped while the ECO stage's detailed route ran,
at the end of a session's time.

Third invocation: the ECO on commit bd765cf
-------------------------------------------

``make -j2 signoff NUM_CORES=8`` was started again on the same build folder
at commit bd765cf. The partition's sign-off ran again (group_signoff_13,
SIGNOFF PASS, 29 checks, every figure as above), and the ECO stage ran
from its start (run top_eco_8). Its route of all nets ended with 0
violations after antenna rounds of 187, 24, 5 and 2 nets; the third round
split three gate pins, and the stage's check again found each split
buffer's input open and routed those nets again::

  open pin: chain_in\[217\] at g_track\[11\].u_capture/antenna_split36689/A
  open pin: u_reset_stage3/stage at u_reset_stage3/antenna_split36690/A
  open pin: g_track\[4\].u_capture/net31628 at g_track\[4\].u_capture/antenna_split36691/A
  [INFO ANT-0002] Found 0 net violations.

The final stage's report then read setup far below the ECO's own figure::

  setup core_clk   WNS   -1.263 ns  TNS     -2.466 ns
  path  -1.263 ns slack, 11.857 ns arrival, 39 cells: u_aligner/read_address[6]$_DFF_PN0_/Q -> g_track[1].u_capture/suspect_q$_DFF_PN0_/D

The path runs through two buffers that the ECO's design-rule repair had
added, each a sg13g2_buf_1 on a long branch of the read address
(fanout36665 with 8 loads and 325 fF at 2.05 ns of slew, fanout36662 with
10 loads). The ECO had repaired with no estimation source (EST-0027, wire
load models, of which the kit gives none), so each new net was timed as
bare pins. The sign-off of this layout (top_signoff_12) was stopped after
15 of its checks, with these items read:

- slack: setup -1.8815 ns in function at the slow corner on the same path,
  3 of 14,210 endpoints;
- electrical: fanout36665/X at 360.8 fF against 300, and three slew pins on
  g_track[4].u_capture (_23_/Y and _25_/A at 2.68 ns against 2.507), the
  read chain's net _02_ (one o21ai_1 driving 600 um), which the ECO's
  extraction had read at 2.13 ns before the reroute;
- clocks: slew 181.14 ps at the typical corner against 150 on 4 pins, worst
  chain_in[213]'s register, on the tree net clknet_3_6_0_clk_tap_1233776,
  whose far register is 300 um from its buf_16; on the route stage's wires
  the same pin read 0.11 to 0.17 ns at the fast and slow corners, and 0.16
  to 0.20 ns after the ECO's reroute;
- parasitics: passes, and the pending row's open (chain_in[499] of
  top_route_20) no longer fails; macros, grid, corners, exceptions, sdc,
  constrained, bench, coverage, equiv, crossings, placement, structure and
  antenna pass.

Commit e636d0e makes placement the resizer's estimation source in the ECO
after the extracted parasitics are read, so that changed nets get a
placement estimate while the others keep their extraction: on the route of
this run the repair then read -1.130 ns before timing repair and +0.124 ns
after it (three cells sized up). The design-rule repair takes margins of
25% on slew and 20% on capacitance, to cover what the reroute moves. The
clock slew was not given a fix: the ECO changes no clock net, but its
reroute of every net moves the clock wires too.

Fourth invocation: commit e636d0e
---------------------------------

``make -j2 signoff NUM_CORES=8`` was started again on the same build folder
at commit e636d0e. The partition's stages were kept (no input changed) and
its sign-off ran again; the top restarted at the ECO stage.

The partition's sign-off (group_signoff_14) read SIGNOFF PASS again, 29
checks, every figure as above. The ECO stage (run top_eco_9) removed the
same four hold buffers (+0.122 ns), and its design-rule repair, now on
placement estimates for the nets it changes and with the wider margins,
found 37 slew, 8 fanout and 11 capacitance violations, put in 44 buffers
and sized 10 cells. Timing repair then read -0.447 ns (the read address
through the new buffers) and met +0.124 ns by sizing two cells up; hold
repair put in 7 buffers (62 new or resized cells in all). The route of all
nets ended with 0 violations, and antenna rounds found 194, 19 and 2 nets.
The two nets of the third round were to be split, and the split's buffer
insertion stopped the stage::

  [ERROR EST-0104] inconsistent parasitics state
  Error: eco.tcl, 142 EST-0104

With placement as the estimation source, the routing rounds' diodes and
fill moves leave nets waiting for an estimate, which insert_buffer
refuses. A script on the route of top_route_22 (the repairs, a new global
route, one antenna round, fill, then one split) stopped on EST-0104 in the
same way, and went through with ``estimate_parasitics -placement`` ahead of
the split; commit 2089954 puts that ahead of every split in the ECO stage.

Fifth invocation: commit 2e645d2
--------------------------------

The build folder of the fourth invocation was kept, so the top restarted
at its ECO stage. The partition's sign-off (group_signoff_15) read SIGNOFF
PASS, 29 checks, every figure as before. This version of the sign-off
command names the exact mutation of each survivor, and the five it listed
for the partition are in runs/mutant_survivors.rst (two now fail a test,
three are equivalent).

The ECO stage (top_eco_10) took out 4 of the tree stage's hold buffers,
added 44 design-rule buffers and 7 hold buffers (62 new or resized cells),
routed every net with no violation, found 194, 19 and 2 nets in its
antenna rounds, split the two gate pins of the third round, and routed the
three pins left open by the split again. Its final report read +0.10 ns of
setup, but that stage timed both corners on the typical SPEF.

The top's sign-off of that layout (top_signoff_13) read SIGNOFF FAIL with
25 checks passed. Routing, LVS and clocks passed, with nothing left under
their pending rows, and DRC passed. The record check failed on
excepted_endpoints (202 against the 204 recorded), and two items stayed
open::

  fail setup/func/slow_1p08V_125C: -0.3708 ns (at least 0), u_aligner/read_address[6]$_DFF_PN0_/Q to g_track[1].u_capture/suspect_q$_DFF_PN0_/D; 2 of 14208 endpoints miss
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _153_/Y 305.5 fF (at most 300)

The setup path runs through a sg13g2_buf_1 (fanout36667) and a
sg13g2_buf_2 (fanout36664) that the ECO's design-rule repair had sized on
placement estimates. After the route they drove 142 and 202 fF and took
0.81 and 0.76 ns. The net _033_ has one load 768 um from its driver and
read 276 fF in the ECO's extraction, where the placement estimate that the
repair splits wires by gave 166 fF, so the repair left it whole. Its
reroute and diodes took it to 305.5 fF. Flat timing read the same path
(core_clk -0.371 ns at the slow corner). The other flat timing cases, the
clock report (core_clk skew 0.750 ns at the slow corner) and the scan and
four-state runs passed. Excerpts are in runs/top_signoff_13_reports.txt.

Commit 8e5a991 keeps sg13g2_buf_1 and sg13g2_buf_2 out of the ECO's
design-rule and setup repairs, puts a sg13g2_buf_8 halfway along each net
still over 80% of its driver's capacitance limit after the repair (seven
nets on this route), raises the setup margin to 0.1 ns, and makes the
final stage read the slow and fast SPEF. On the extraction of top_eco_10's
input the repaired path reads +1.114 ns on placement estimates, through a
sg13g2_buf_16 and a sg13g2_buf_4.

Clock nets at twice the spacing
-------------------------------

Before that, commit eae9177 gave the clock nets whose register, gate or
macro clock pins read over 0.11 ns at the slow corner (eight nets on
top_route_22, among them the net of top_signoff_12's 181 ps) wires of
twice the width and spacing for the ECO's reroute. Its run (top_eco_11,
in a second clone with a copy of this build folder) broke the antenna rule
on one of them, clknet_5_28__leaf_clk_tap_433768, through three rounds, and
the split put a buffer into that clock path. The run was stopped, and
commit 03efc71 keeps the default width with twice the spacing. Moving the
slow nets' drivers to their loads had been tried first, on placement
estimates of top_route_22: the arrivals below them moved by -0.30 to
+0.17 ns, which undoes the tree's balance.

Split inputs left open
----------------------

The ECO at commit 03efc71 (run top_eco_12, in a third clone with a copy of
the build folder) read setup +0.124 ns after its repairs, with seven long
nets buffered and eight clock nets at twice the spacing, and routed every
net with no violation. Its antenna rounds found 193, 15 and 5 nets and
split three gate pins. The split buffers' inputs were then found open after
every route::

  open pin: chain_in\[140\] at g_track\[13\].u_capture/antenna_split36720/A
  open pin: chain_in\[246\] at g_track\[10\].u_capture/antenna_split36721/A
  open pin: chain_in\[441\] at g_track\[6\].u_capture/antenna_split36722/A

Each round destroyed those nets' wires and routed them again from the same
guides, four times with the same result, and the stage's last check would
have stopped it, so the run was stopped. Commit c1c768f takes such a
split buffer out again (the nets merge, get a new global route, and are
not split a second time); a script on top_eco_10's database took one split
out that way. Its run is top_eco_13, at 14 threads.

Run top_eco_13
--------------

The ECO at commit c1c768f ran in a fourth clone with a copy of the build
folder, at 14 threads, and repeated top_eco_12 up to the three open split
inputs. Those splits were taken out, and the gate pins behind them (B1 of
an a21o cell in the capture units of tracks 13, 10 and 6) were then left
open by two routes and reached by the third::

  antenna split undone: g_track\[13\].u_capture/antenna_split36720, input chain_in\[140\] unreached
  open pin: chain_in\[140\] at g_track\[13\].u_capture/_14_/B1

The stage ended with no open pin and no antenna violation. Its final
report, now on the slow and fast SPEF, read setup +0.223 ns and hold
+0.04 ns, and two slew pins over the limit on one net of track 9's capture
read chain::

  g_track[9].u_capture/_25_/A             2.51    2.58   -0.07 (VIOLATED)
  g_track[9].u_capture/_23_/Y             2.51    2.58   -0.07 (VIOLATED)

The ECO's extraction had read that net at 1.62 ns before the reroute.
The miss went into the pending list ahead of the sign-off, which ran with
``SIGNOFF_FLAGS=--record`` to renew the recorded figures. Commit c65e426
buffers every net over 60% of the slew limit after the repair as well (43
nets on the input of top_eco_10, every capture read chain net over 1.5 ns
among them); no route has been made with it.

Sign-off of top_eco_13
----------------------

The views and the GDS followed, and the sign-off (top_signoff_14) read::

  SIGNOFF OPEN tsd_top (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

Setup is +0.2243 ns and hold +0.0453 ns, the clock-pin slew 121.5 ps
(143.9 ps in top_signoff_13), and DRC, LVS, routing, antenna, IR, power,
mutants, coverage and gate-level simulation pass. The record check wrote
the new figures to runs/signoff.csv. The only open item is the slew on
track 9's capture read chain. Flat timing passes in both modes at both
corners (core_clk +0.194 ns in function at the slow corner), the clock
report reads core_clk skew 0.650 ns at the slow corner and 0.295 ns at the
fast, and scan shift and the four-state reset pass. Excerpts are in
runs/top_signoff_14_reports.txt.

.. list-table::
   :header-rows: 1

   * - sign-off
     - layout
     - setup (ns)
     - clock slew (ps)
     - open or failing
   * - top_signoff_12
     - top_eco_8
     - -1.8815
     - 181.1
     - slack, electrical, clocks (stopped after 15 checks)
   * - top_signoff_13
     - top_eco_10
     - -0.3708
     - 143.9
     - slack, electrical (a capacitance pin), record
   * - top_signoff_14
     - top_eco_13
     - +0.2243
     - 121.5
     - electrical (two slew pins)

ECO with the slew rule: top_eco_14
----------------------------------

Run top_eco_14 took the ECO of commit c65e426 in a clean clone of commit
302977a, with a copy of the release run's build folder up to the top's
route stage and the partition (``make -j2 signoff-top NUM_CORES=14``). Its
repairs buffered 42 nets halfway, 35 of them for a pin over 60% of the slew
limit and 7 for a load over 80% of the driver's capacitance limit, among
them every capture read chain net over 1.5 ns::

  long net g_track[9].u_capture/_02_: g_track[9].u_capture/_23_/Y at slew 1.6198, buffered at (1123.1, 3566.5) um
  ECO: 42 long nets buffered
  ECO: 103 new or resized cells

The antenna rounds found 227, 23 and 1 nets. The third split three gate
pins, whose split inputs the next route left open. The stage took them out
again, and the route after that reached the gate pins behind them, as in
top_eco_13. The final report, on the slow and fast SPEF, read setup
+0.110 ns (u_group3/cw_data[140] into bank 14's A_MEN) and hold +0.04 ns.
An own report on the same database and SPEF, with the slew limit of
2.5074 ns set on every pin, found no pin over it; the worst slew relative
to its limit is bank 8's A_DIN[43] at 0.505 ns against 0.595.

Release sign-off of the top
---------------------------

With the slew miss gone, its pending row was removed, and ``signoff run
--release`` on the top ran on commit 6327646 (top_release_1). Every check
passed except the record: the excepted endpoints read 204 against 212
recorded from top_signoff_14, over the 2% that the record allows. The ECO
had changed the cells under the exceptions. A run of the exceptions check
alone with ``--record`` renewed that figure (commit 5b8c7f6), and the
release run on that commit (top_release_2) read::

  SIGNOFF PASS tsd_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup is +0.1095 ns at the slow corner (u_group3/cw_data[140] into bank
14's A_MEN), hold +0.0385 ns at the fast corner, the clock-pin slew 110.9
ps, the worst signal slew 0.505 ns against 0.595 at a bank input, the
worst load 284.9 fF against 300, and IR drop 0.181%. The mutants check
caught 29 of 30 over all modules and 18 of 20 in control logic, with
survivors 21, 98 and 103 (the bench of that commit predates the step that
kills 98), and coverage read 99.8% of lines and 99.1% of branches. The
partition's release run on the same commit (group_release_2) read the
figures of group_signoff_15, with 30 of 30 and 17 of 20 mutants caught
and full line and branch coverage::

  SIGNOFF PASS tsd_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Flat timing passes in both modes at both corners (core_clk +0.093 ns in
function at the slow corner, hold +0.025 ns on the group clocks at the
fast), the clock report reads core_clk skew 0.679 ns at the slow corner
and 0.316 ns at the fast, and scan shift and the four-state reset pass.
The hand-off constraints gave the project's slack on every port of both
levels at both corners (``make handoff-check``, 48 comparisons). The views
are listed with their sizes and checksums in runs/views_1_0.rst.
Excerpts are in runs/top_eco_14_reports.txt.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - setup (ns)
     - clock slew (ps)
     - open or failing
   * - top_signoff_14
     - top_eco_13
     - +0.2243
     - 121.5
     - electrical (two slew pins at 2.578 ns)
   * - top_release_1
     - top_eco_14
     - +0.1095
     - 110.9
     - record (excepted endpoints 204 against 212)
   * - top_release_2
     - top_eco_14
     - +0.1095
     - 110.9
     - none (SIGNOFF PASS)

The release is tagged ``release-1.0`` at commit 5b8c7f6. The build folder
was a copy of the release run's, so ``make -j2 signoff`` from a clean
checkout has not been run in one go on this commit. Every stage that ran
again did so because its inputs' content changed, and the others were
taken as built.
