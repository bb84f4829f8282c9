Top on the 200 um corridor
==========================

The top of run top_grt_4 missed core_clk by 1.071 ns on the read path's
OR chain and left 8,248 global-route overflows. Both causes were found and
fixed before the next routes.

Read path
---------

Each half of the OR chain ran from an end of the slot to the middle
register, 4.3 mm in one core cycle. The chain is now registered at the
quarter points, and the inner tracks add their capture a cycle late, so a
cycle spans four tracks. The loop grew to seven cycles, and the output
buffer to 16 entries and credits, because the 8-credit trial of the same
stage took a momentary credit shortage for backpressure and discarded an
interval in the skew run. An assertion in the capture unit holds the rule
that a bank is never read in two consecutive cycles; it fired in the
workload on a copy of the aligner without that rule.

Corridor
--------

On the placed top of top_grt_4, 378 signal nets crossed the corridor at the
bank row of track 7, against about 250 usable vertical tracks in 100 um.
Most overflow lay in gcells over the banks, which have no vertical capacity:

::

  gcells with no capacity      7,040 of 8,248 vertical overflows
  worst crossing, bank 7 row   378 nets (read chain, status, restart
                               records, configuration, repair buffers)

The corridor is now 200 um, and the slot 1,527 by 8,566 um. On it the
global route still left about 1,050 overflows, all over bank 7: the output
buffer's entry clocks and read multiplexer had spread north of the bank
(top_grt_5, top_grt_6). The aligner, the output buffer and the
configuration unit are now fenced between banks 8 and 7 during global
placement, with track 7's band cut to 100 um.

Placement and tree
------------------

The first placement on the wide slot diverged once global placement kept
its timing buffers, and left 1,353 cells over the partitions
(top_place_4). Its repairs now stay virtual. A trial that fenced each
sequencer beside its group placed at -1.194 ns (sequencer to aligner) and
was dropped. The aligner's lowest-candidate search was a 16-track ripple
and is now a four-level prefix or (top_place_5 to top_place_6).

=================================  ============  ============  ============
figure                             top_grt_4     top_grt_6     top_grt_7
=================================  ============  ============  ============
corridor                           100 um        200 um        200 um
middle logic fenced                no            no            yes
core_clk after placement           -1.939 ns     -0.201 ns     -0.201 ns
core_clk after the tree            -2.265 ns     -0.526 ns     -0.159 ns
global-route overflow              8,248         1,106         1
core_clk after repair at GRT       -1.071 ns     not run       +0.030 ns
hold after repair at GRT           +0.050 ns     not run       +0.050 ns
=================================  ============  ============  ============

The group clocks read +0.48 ns at the tree, once the partitions' scan
outputs took a 0.5 ns functional budget. Against 2.2 ns they had missed by
1.21 ns, because they leave from behind the partition's 2.3 ns tree.

Two stops on the way: hold repair crashed (signal 11) on the routes of
buffers that the chain removal had just taken out, so those nets are
routed again first; and the closing report of the stage needs placement
parasitics once the antenna repair has run (EST-0005).

Route and ECO
-------------

The detailed router refuses congested guides (DRT-0352). The first route
after repair kept one overflow at the south-west corner of bank 7, where
track 7's partition bus and capture wires meet the bank's pins, so the
repaired top is now routed again whole, and the stage stops on any
overflow. That route (top_grt_8) had no overflow, and the detailed route
ended with 0 violations (top_route_5).

Extracted in the flow, the routed top reads:

::

  setup core_clk   WNS   -0.555 ns  TNS  -6.766 ns
  setup grp_clk0-3 WNS   +0.677 ns or better
  setup crossings  WNS   +0.557 ns
  hold             worst -0.074 ns (scan_in[0] to the partition)
  path  -0.555 ns, 33 cells: u_config/lock_delay[6] -> g_group[2].u_sequencer/lock_count[14]
  path  -0.435 ns, 42 cells: g_track[12].u_writer/newest_closed[1] -> u_aligner/first_interval_q[7]
  path  -0.319 ns, 45 cells: g_track[15].u_writer/restart_latency[9] -> g_group[3].u_sequencer/restart_latency[0]

An ECO stage repaired these on the extracted parasitics with 43 new or
resized cells (setup +0.051 ns, hold +0.039 ns in its own timing), but its
route did not finish. The router reads the whole routed top and stops on
the short off-grid jogs that it drew itself to partition, bank and port
pins (DRT-1010), a few nets at a time. After nine rounds of rerouting the
nets it named, every net on a block pin or a port was rerouted at once,
and the first pass then left 466,431 violations (shorts on Metal3 and
Metal5), so the run was stopped (top_eco_1). The stage stays in the
repository as `make top-eco`, outside the chain, and the sign-off ran on
the routed database without it.
