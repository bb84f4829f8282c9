One-go run 2
============

The second ``make -j2 signoff`` from a clean clone: commit 69216d9 (release
1.1's RTL, with the timing views' fix: scan_clk's case analysis unset, the
top's corner views on the corner's parasitics, and a check of each written
view's clock arcs), cloned into an empty folder with ``build/`` linked to
an empty folder, run as::

  make -j2 signoff NUM_CORES=10 GROUP_NUM_CORES=8 GROUP_SIGNOFF_CORES=2

It started at 13:27 in one invocation. The partition took 39 minutes to its
views (14:06). The top took 32 minutes from its floorplan to the end of
placement, 2 for the clock tree, 1 for the shift stage, 23 for global
routing (15:04), 46 for detailed routing (15:50) and 48 for the ECO
(16:38), and its views were written at 16:41, beside the partition's
sign-off on two cores, bench builds and runs, and the ECO trials below.

Partition
---------

The make's sign-off of the partition (group_signoff_16) reads SIGNOFF PASS
with 29 checks: setup +0.413 ns, hold +0.011 ns, 58,095 synthesized cells,
die 1,595,859 um2 (the fixed outline), mutant survivors 90, 92 and 108 as
in release 1.1. Each view has arcs related to all three clock pins (304
related to scan_clk and 224 to core_clk in each corner's view).
``scripts/check_view_arcs.py`` passes the slow view and fails a copy of it
with the lines related to scan_clk taken out::

  check_view_arcs: /tmp/stripped.lib: no arc related to scan_clk

Top
---

The clock tree stage met setup (core_clk +0.101 ns) with hold at +0.10 ns.
Routing ended with no violation after three antenna rounds (439, 34 and 7
diodes). The ECO removed 15 of the tree stage's hold buffers from paths
short of setup (extracted -0.496 ns to +0.074 ns), buffered 38 long nets,
routed 18 clock nets at twice the spacing and every net again with no
overflow and no violation::

  ECO: 123 new or resized cells
  ECO: global route overflow 0 tracks, at most 0 in a gcell
  ECO: 0 routing violations after the detailed route

The final stage read +0.028 ns of setup and +0.00 ns of hold. Each top view
has 367 arcs related to scan_clk and 119 to core_clk.

The top's sign-off (top_signoff_15) passed 30 of its 31 checks, among them
electrical (19 items, with none of the four pins of top_signoff_14 over its
limit), clocks (10 items), slack (42 items), DRC (73 minutes), LVS, IR,
routing, antenna, equivalence, gate simulation and mutants (survivors 21
and 103). It failed the record check::

  FAIL  record       15 of 17 items passed, 0 s
          fail excepted_endpoints: 210, recorded as 208 (within 0.02)
          fail timed_endpoints: 38639, recorded as 37406 (within 748)

The views' arcs related to scan_clk let the top time the paths through the
partitions' scan pins, which moved both figures. A run on main's RTL moves
every figure and needs ``SIGNOFF_FLAGS=--record``. Run on the same build
folder with ``--only slack,exceptions,constrained --record``, the sign-off
wrote those 7 figures to the clone's ``runs/signoff.csv``; they were not
committed, because main's RTL is not that of this layout. Its worst slacks,
read from its reports:

======  =====  ==========  ===========
mode    corner setup (ns)  hold (ns)
======  =====  ==========  ===========
func    slow   +0.0280     +0.0928
func    fast   +2.6592     +0.0050
shift   slow   +1.8504     +0.0891
shift   fast   +6.4530     +0.0050
======  =====  ==========  ===========

In shift the top now times the partitions' paths on their scan_clk arcs,
which release 1.1's views lacked.

The project's scripts on the same build: scan shift passed through every
chain, the four-state reset passed, flat timing passed in both modes at
both corners (core_clk +0.013 ns of setup at the slow corner, hold +0.005
ns at the fast corner, scan_clk +1.659 ns and +0.005 ns), and the clock
report passed at the slow corner (core_clk skew 0.756 ns against 0.8, group
clocks 0.311 ns) and at the fast corner (core_clk 0.356 ns, group clocks
0.166 ns). The make ended with a failure, because the top's sign-off
failed.

ECO trials of the last repair round
-----------------------------------

The four pins of top_signoff_14 came out over their limits after the ECO,
whose every-net route moved wires its margins had been set on. A last round
that reads the routed top as the sign-off does and routes only the mended
nets again was tried on this run's databases.

In a session of its own on the routed partition (the trial read
6_final.odb, a fraction of 0.3 of the limits to find nets to mend), the
detailed router first stopped on wires that end in a point extension::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(732.48, 230.58) end=(732, 231), layer Metal3 on net scan_out[3]

With those 270 nets routed again too, the next trial's detailed route
routed every net again over the old wires (2,566,124 um, a full route's
length, and 427,165 violations after the first iteration). A fresh
session's detailed_route on a routed database is therefore no incremental
route. In the session of a full route (the partition's 5_1_grt.odb routed
in the trial's own session, then the round with a fraction of 0.35) the
round's route of 256 nets ended with no violation, and so did a second
round of 352 nets. The round was therefore moved to the ECO's end, in its
session (commit a638852).

The ECO with the round at its end ran on this run's 5_2_route.odb
(top_eco_19). Up to the round it made the same repairs as top_eco_18. The
round's extraction at three corners then read::

  setup core_clk   WNS   -0.824 ns  TNS    -25.751 ns
  path  -0.824 ns slack, 12.101 ns arrival, 42 cells: u_aligner/first_select_track[0]$_DFFE_PN0P_/Q -> u_aligner/event_interval[6]$_DFFE_PN0P_/D

where the final stage of top_eco_18, a fresh session on the same layout,
read +0.028 ns, and it found 18 nets near its limits (three read capture
chains among them, at 2.44 to 2.68 ns against 2.507). Its first buffer
insertion stopped::

  [ERROR EST-0104] inconsistent parasitics state

in the first invocation and in a second one that estimated every net just
before the edits. The cause of both was not found in the time left, so the
round was taken out of the chain (commit 759c1d3) and the ECO is again that
of commit 69216d9. The four-pin class of top_signoff_14 stays open.
