Top closure after top_signoff_10
================================

The sign-off of layout top_route_18 (run top_signoff_10) failed on four
items: setup -0.051 ns on one endpoint, removal -0.025 ns in shift, one
antenna net and one pin over the capacitance limit, and the flat clock
report read core_clk skew 0.828 ns at the slow corner. The ECO stage that
was to repair them could not route (runs top_eco_2 to top_eco_4). Each miss
was traced to its cause before the top was built again (runs top_route_19,
a trial on the partition of group_route_17, and top_route_20, on the
sources of the release).

Blocks off the top's routing tracks
-----------------------------------

The incremental routes of every ECO stopped on the router's own jogs::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(22.56, 818.16) end=(24.48, 818.22), layer Metal3 on net net33475
  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(961.2, 5778.05) end=(961.44, 5777.94), layer Metal3 on net u_bank5/net33950

The partitions were stacked with 20 um channels, which is no multiple of
the 0.42 um Metal3 pitch, so the pins of partitions 1 to 3 lay 0.26, 0.10
and 0.36 um off the top's Metal3 tracks. The banks were placed at the
core's east edge with their y snapped to 0.01 um, and their pin centres
lay 0.01 to 0.27 um off. The channels are now 20.16 um (48 pitches), and
each bank is placed so that its pin centres lie on a Metal3 track. The
bank pins' x positions follow the macro's bit pitch of 11.24 um and cannot
all lie on the 0.48 um Metal2 tracks (at best 40 of 266 come within
0.03 um of one at any offset). scripts/check_floorplan.tcl now holds every
connected block pin to a Metal3 track. On the placement of top_route_18 it
fails on partitions 1 to 3 and all 16 banks (19 misses), and passes on the
new floorplan.

The slot stays within the outline at the freeze: the stack of
4 x 2,177.28 + 3 x 20.16 um now fills the top's core, so the die is
1,564.32 x 8,792.28 um (13,753,984 um2, the limit 13,755,000).

Setup into bank 10
------------------

The failing path of top_signoff_10 left partition 2 on cw_data[140] and
took 2.278 ns in the partition's view, against 1.74 ns at a light load,
because the partition's 1x output buffer drove 102 fF into ten loads with
a slew of 0.65 ns. A hold delay cell of 1.106 ns followed it at the slow
corner::

  2.9221 ^ u_group2/core_clk (tsd_group)
  5.1997 ^ u_group2/cw_data[140] (tsd_group)           fanout 10, 102.4 fF
  6.3055 ^ g_track[10].u_writer/hold35923/X (sg13g2_dlygate4sd3_1)
  10.5478 ^ u_bank10/u_sram/A_MEN
  -0.0509 slack (VIOLATED)

Flat timing had passed this endpoint because it read the flow's own
extraction, which carries no corner scaling. With the sign-off's slow
parasitics of both levels, flat timing gives core_clk -0.095 ns (run on
top_route_18 and group_route_17), so the sign-off was right. Flat timing
and the clock report now read the sign-off's parasitics. The partition's
view agreed with the partition's own timing (1.74 ns at 1 fF against
1.75 ns from its netlist and parasitics, derate removed), so the view was
not the cause. At the top's placement every partition output with more
than one load now gets a 4x buffer beside its pin (196 outputs), and the
partition's views read the slow and fast parasitics of their corner.

Removal in shift
----------------

rst_n reaches the core reset synchronizer's reset pins straight from the
port, and shift times it against scan_clk with no minimum delay. No stage
repaired hold in shift, so that removal check was never seen before
sign-off. The shift stage now repairs hold and removal after its recovery
repair, at both corners; it found 20 endpoints and added 19 buffers (run
top_route_19).

Antenna net chain_in[582]
-------------------------

The route's eight antenna rounds did place diodes, eight of them beside
g_track[3].u_capture/_60_/B1, but the router joined each one on Metal3,
while a Metal2 run of about 490 um from the driver 540 um north went
straight into the gate. The Metal2 ratio therefore stayed 464.89 against
200 in every round. A net that breaks the rule again after two rounds of
diodes now gets a buffer (sg13g2_buf_8, 3.4 times the gate area of a 1x
input) in front of each gate that breaks it, placed beside the gate with
every routed cell locked. The first trial of this step let legalization
move routed cells (DRT-0206), and the second locked the new buffer too,
because its timer name lacked the escaped brackets of its database name
(DRT-0073); both are fixed.

Capacitance on writer 9's join_now
----------------------------------

The sign-off notes that antenna diodes count as load, but this net carries
none. It runs from writer 9 to the aligner in the middle of the slot, and
its extracted load of 322.9 fF was over 50% above the global route's
estimate, which the repair had held under 210 fF. The ECO stage, now in
the chain, repairs slew and capacitance on the extracted parasitics.

core_clk skew
-------------

The balance rounds aligned each branch that leaves a lane tap by the middle
of its registers' arrivals. The lane's clock gates share one buffer, so the
registers behind different gates were not aligned to each other, and the
earliest of them (g_track[4].u_writer/record_interval_a[0], 3.532 ns) sat
0.83 ns before a partition's FIFO read register (4.360 ns). Each clock gate
is now a branch of its own, which took the branches from 34 to 80 in the
clock tree stage.

Results
-------

Run top_route_20 built the top on the sources of commit 4ec8622 (the
aligner's stall rule and reload event) and the partition of
group_route_18, with the flow above. It routed clean with antenna rounds of
354, 39, 8, 2 and 1 nets, and two nets split by a buffer, against 318 nets
and eight rounds that left one in top_route_18. Setup after global route
repair was +0.161 ns on its parasitics and hold +0.120 ns, and the shift
stage repaired 10 hold endpoints with 9 buffers.

The ECO stage (run top_eco_5) read setup -0.257 ns and hold -0.05 ns on
extracted parasitics, with the worst on cw_data[43] of partition 3 into
bank 12's A_MEN and A_WEN, and repaired them with 36 new or resized cells.
Its route then stopped again on DRT-1010, now at partition pins on the
tracks, for example::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(24.48, 3028.2) end=(21.6, 3028.62), layer Metal3 on net net34155

The routed database holds that net as orthogonal segments, one of which
ends in a point extension at the partition pin (24.48, 3028.2). The router
pairs the extension with the next path's end when it reads the wire back.
3,213 nets of the routed top carry such an extension, on or off the grid,
and the router named 1 to 27 of them a round. Six rounds took 35 minutes
and the stage was stopped. Placing the blocks on the tracks was therefore
not enough. Routing those nets again from their guides before the ECO's
route is the next attempt. The ECO stage is out of the chain again, and
the top's final database is the route stage's.

The sign-off of that database (run top_signoff_11, commit 326e5d4) is in
the README and runs/runs.csv. It read two faults of this run's own making:
chain_in[499] has no complete parasitics, and three pins of
g_track[15].u_capture have 2.62 ns of slew against 2.51 ns. Both lie on the
read chain, where the antenna step split two nets, and an open left by the
split is the likely cause. It was not traced in this session.

Report excerpts
---------------

Sign-off items of top_signoff_11 (its DRC finished after the landing that
first recorded it)::

  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    6 of 6 items passed, 38 s
  PASS  antenna      1 of 1 items passed, 67 s
  PASS  crossings    6 of 6 items passed, 71 s
  PASS  placement    3 of 3 items passed, 73 s
  PASS  equiv        6 of 6 items passed, 74 s
  FAIL  parasitics   0 of 3 items passed, 86 s
          fail slow_1p08V_125C: 1 of 44388 loaded nets have no or partial parasitics (unrouted or open?): chain_in\[499\]
          fail typ_1p20V_25C: 1 of 44388 loaded nets have no or partial parasitics (unrouted or open?): chain_in\[499\]
          fail fast_1p32V_m40C: 1 of 44388 loaded nets have no or partial parasitics (unrouted or open?): chain_in\[499\]
  FAIL  electrical   17 of 19 items passed, 87 s
          fail slew/func/slow_1p08V_125C: 3 pins over; worst g_track[15].u_capture/_25_/B 2.621 ns (at most 2.507), g_track[15].u_capture/_23_/Y 2.619 ns (at most
          fail slew/shift/slow_1p08V_125C: 3 pins over; worst g_track[15].u_capture/_25_/B 2.621 ns (at most 2.507), g_track[15].u_capture/_23_/Y 2.619 ns (at mos
  OPEN  slack        41 of 42 items passed, 90 s
          fail setup/func/slow_1p08V_125C: -0.3879 ns (at least 0), u_group3/cw_data[43] to u_bank12/u_sram/A_MEN; 3 of 14209 endpoints miss, by 0.7203 ns in all 
  PASS  corners      12 of 12 items passed, 117 s
  PASS  grid         7 of 7 items passed, 148 s
  PASS  bench        20 of 20 items passed, 162 s
  PASS  clocks       10 of 10 items passed, 195 s
  PASS  exceptions   3 of 3 items passed, 196 s
  PASS  sdc          25 of 25 items passed, 198 s
  PASS  constrained  19 of 19 items passed, 202 s
  PASS  coverage     3 of 3 items passed, 227 s
  PASS  macros       11 of 11 items passed, 284 s
  FAIL  routing      5 of 6 items passed, 433 s
          fail opens: 1 of 44388 signal nets open: chain_in[499] (g_track[5].u_capture/antenna_split36764/A on Metal1 at 802.160 5777.938 um does not reach g_trac
  PASS  gatesim      24 of 24 items passed, 500 s
  PASS  power        7 of 7 items passed, 502 s
  PASS  rtl          6 of 6 items passed, 534 s
  PASS  ir           2 of 2 items passed, 666 s
  PASS  mutants      2 of 2 items passed, 917 s
  FAIL  lvs          10 of 11 items passed, 941 s
          fail opens: 1 opens: chain_in[499] is in 2 pieces, the smallest with g_track[5].u_capture/antenna_split36764/A (804.24, 5777.73)
  PASS  drc          3 of 3 items passed, 2380 s
  SIGNOFF FAIL tsd_top (not signed off): 24 passed; failed: routing, lvs, parasitics, electrical; open: slack

Own scripts on top_route_20 and group_route_18 with the sign-off's parasitics::

  core_clk       2.415         0.0     0.047         0.0
  flat timing func fast: PASS
  core_clk      -0.402      -0.749     0.252         0.0
  flat timing func slow: FAIL
  flat timing shift fast: PASS
  flat timing shift slow: PASS
  core_clk     7523    1.613    1.927    0.314  0.8/5.1  ok
  clock report fast: PASS
  core_clk     7523    3.813    4.484    0.671  0.8/5.1  ok
  clock report slow: PASS
  SCAN SHIFT PASS (scripts/scan_shift_sim.sh)
  FOUR STATE PASS (scripts/four_state_sim.sh)
