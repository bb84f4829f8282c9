Top global route with the chain in the corridor
===============================================

This run is the derived slot (1,427.04 by 8,565.90 um) with the routed
partition's views, the track bands below their banks and the read path's OR
chain moved into the corridor after global placement. The chain's loads were
moved by a one-off script on the placed database before the tree, which the
placement script now does itself.

The first global route stopped after every ten congestion iterations to
drop the non-default rule of one clock net and began again:

::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_clk_tap_914877
  [INFO GRT-0102] Start extra iteration 1/10

After seven such rounds (about 20 minutes) it was stopped, and the tree's
rules now come off before routing. The route then gave:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          658711        159897           24.27%             1 /  4 / 1890
  Metal3          795816        173010           21.74%             9 /  1 / 468
  Metal4         1211945        172743           14.25%             1 /  7 / 5687
  Metal5         1435678        108298            7.54%             8 /  1 / 203
  Total          4102150        613948           14.97%            19 / 13 / 8248

  setup core_clk   WNS   -2.850 ns  TNS   -411.375 ns
  path  -2.850 ns slack, 14.167 ns arrival, 25 cells: g_track[14].u_writer/restart_done$_DFFE_PN0P_/Q -> g_group[3].u_sequencer/restart_latency[15]$_DFFE_PN0P_/D
  path  -1.839 ns slack, 12.357 ns arrival, 39 cells: u_aligner/tag_track_1[2]$_DFF_PN0_/Q -> g_track[15].u_writer/u_latency_gate/u_gate/GATE

Setup repair on global-route parasitics took core_clk to -1.071 ns with two
endpoints left, both on flag bits of the read chain
(``u_aligner/returned[35]``), and hold repair to +0.050 ns with 15 buffers.
The chain spans 4.3 mm from each end of the slot to the middle register in
one core cycle. Its data bits meet, but the flag bits pass one more gate a
track, so it needs a register at each quarter point, which lengthens the
read loop by one cycle (the buffer's two spare credits cover it). The paths
from the writers to the sequencers' restart records have the same length
and were repaired.

The overflow stays where the first runs put it: vertical, across the banks
and around bank 7, where the output buffer and the configuration unit
meet the stream pins. It is left to the detailed router.

=================================  ==============  ==============
figure                             chain in band   chain in corridor
=================================  ==============  ==============
core_clk after placement           +0.069 ns       -1.939 ns (one bit)
core_clk at global route, before   -4.586 ns       -2.850 ns
core_clk after repair              not reached     -1.071 ns
hold after repair                  not reached     +0.050 ns
global-route overflow              6,264           8,248
=================================  ==============  ==============

Not done in this run: detailed routing, extraction, the final views, flat
timing and the clock report on the routed top, and sign-off. The detailed
route was started after the antenna repair and stopped unfinished at
hand-off.
