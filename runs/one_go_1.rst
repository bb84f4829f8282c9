One-go run 1
============

The first ``make -j2 signoff`` from a clean clone: commit 6898c5c (release
1.1's RTL and flow, with the partition's threads set apart from the top's),
cloned into an empty folder with ``build/`` linked to an empty folder, run
as::

  make -j2 signoff NUM_CORES=12 GROUP_NUM_CORES=8 GROUP_SIGNOFF_CORES=3

It started at 21:42 and stopped at 01:13 on the top's ECO stage. The
partition's stages took 53 minutes to its views, its sign-off 84 minutes
on three cores beside the top. The top's stages on the partition's views
took 38 minutes through placement, 4 through the clock tree, 48 for global
routing and 59 for detailed routing, beside the partition's sign-off, a CI
run and two bench helpers.

Partition
---------

The make's sign-off of the partition (group_onego_1) reads SIGNOFF PASS
with 29 checks. ``signoff run --release`` on the same build folder
(group_release_5) reads SIGNOFF PASS with 29 checks: setup +0.383 ns, hold
+0.011 ns, 54,839 logic cells (58,095 synthesized), die 1,595,859 um2,
IR drop 0.246%, clock skew 0.323 ns at a latency of 2.506 ns, coverage
100/100%, mutants 100% and 85% of control (survivors 90, 92 and 108, as in
release 1.1). Synthesis gave the netlist of release 1.1 except for the
source paths in its attributes, but the layout is not that of release 1.1
(group_route_19, setup +0.413 ns); where the two runs first part was not
traced.

Top
---

Synthesis gave the netlist of release 1.1 except for the source paths in
its attributes. The placement differs from release 1.1's, as the
partition's views do.
The clock tree stage met setup (grp_clk WNS +0.44 ns) with hold at +0.10
ns, and routing ended with no violation and no antenna violation after
splitting four scan-chain nets.

The ECO's global route, which routes every net again after the repairs,
stopped with GRT-0116 after 30 congestion iterations::

  Metal3  1046161  220273  21.06%  1 / 0 / 2
  Metal5  1737587  137448   7.91%  1 / 0 / 1
  Total   5039568  752185  14.93%  2 / 0 / 3

The overflow lies in two neighbouring gcells at x 950 to 965 um, y 4,680
um, beside bank 7, where track 7's read capture nets and bank 7's nets
cross (capacity 24, usage 25 and 26). Release 1.1's ECO (top_eco_16) had
none.

Commit 44fb90c lets the ECO's global route end with at most 2 tracks over
in a gcell and 8 in all, and fails the stage if the detailed route leaves
any violation. A second invocation on the same build folder redid only the
ECO stage. Its global route ended with the 3 tracks over, and the detailed
route ended with no violation, but the first antenna round's diodes were
routed by an incremental route that did not allow the overflow, which
marked the guides congested, and the next detailed route refused them::

  [INFO GRT-0015] Inserted 316 diodes.
  [ERROR DRT-0352] Input route guides are congested.

Commit 5db9898 makes the ECO's incremental routes and antenna repairs allow
the same overflow. A third invocation (``make top-eco``, 02:14 to 02:52)
redid the ECO stage alone (top_eco_17). Its extracted timing went from
-0.115 ns to +0.093 ns on core_clk through the repairs (2 tree-stage hold
buffers out, 38 design-rule buffers on 42 nets, 43 long nets buffered, 8
hold buffers, 97 new or resized cells). The global route left the same 3
tracks of overflow, the detailed route and two antenna rounds (316 diodes,
then 14 nets) ended with no violation and no antenna violation::

  ECO: global route overflow 3 tracks, at most 2 in a gcell
  ECO: 0 routing violations after the detailed route

The final stage, the views and the top's sign-off followed in a fourth
invocation (``make signoff-top``) on the same build folder (top_signoff_14).
The final report read +0.102 ns of setup and +0.05 ns of hold. The
sign-off passed slack (42 items), routing, antenna, parasitics, equivalence,
bench, coverage, gate simulation, IR drop, LVS (the partition read from
group_release_5) and mutants (survivors 21 and 103, as in release 1.1), and
failed on four pins, each of a class that the ECO's margins were set for on
earlier layouts (its DRC check had not ended when this record was
written)::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst g_track[8].u_capture/_28_/B 2.598 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_track[9].u_writer/join_now$_DFF_PN0_/Q 310 fF (at most 300)
  fail slew/func/typ_1p20V_25C: 150.69 ps (at most 150), u_reset_stage1/stage$_DFF_PN0_/CLK; 1 of 6547 pins over

Writer 9's join_now is the net that the ECO's comments name from
top_route_18, and a read capture chain is the kind they name from
top_eco_13 (track 9's there, track 8's here). The ECO judges such nets
on its extraction before it routes every net again, and the new routes
and the diodes moved them past the limits. The clock pin is on a net that
the ECO did not route at twice the spacing, since it read under 0.11 ns
there. These want a last ECO round on the routed database, judged on the
sign-off's parasitics, which was not made in this session.

Neither invocation after the first is part of a run in one go, so release
1.1 stays the signed-off release, and the one-go run is still open. The
partition's sign-off of the second invocation ran on commit 44fb90c.

The layout of top_eco_17 is drawn in ``doc/images/tsd_top_onego.png`` by
``make picture``'s script, and excerpts of its stages and sign-offs are in
``runs/top_signoff_14_reports.txt``.
