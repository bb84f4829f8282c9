Partition placement, first full run
===================================

The partition was placed at full size with scan flops, clock gates, 5%
derates and the specification's uncertainties, at the slow corner.

::

  setup core_clk   WNS    1.075 ns  TNS      0.000 ns
  setup crossings  WNS    0.052 ns  TNS      0.000 ns
  setup grp_clk    WNS   -0.306 ns  TNS    -14.066 ns

The worst group-clock path starts at the correlator's history
(``gen_track[0].u_lane/u_correlator/history[3]``) and ends at a trellis
metric of slot 1. It has 35 cells: about 1.95 ns in the acquisition unit's
parity chain, then the slot's fanout tree to 2.85 ns, then 20 cells of the
metric recurrence. Raising the timing-driven weights and a third repair
round left it unchanged, so the cause is logic depth. The acquisition
decision is now registered before it steers the trellis, and the
``cfg_`` fields are registered in each lane, because the slip penalty
entered the neighbour sums straight from the port (+0.052 ns).

The run also found 16,536 supply pins left unconnected by placement
buffers; the supplies are now joined after every repair.

======================  ==========  ==========
figure                  this run    goal
======================  ==========  ==========
grp_clk WNS             -0.306 ns   -0.28 ns
core_clk WNS            +1.075 ns   -0.38 ns
placed cell area        1.18 mm2
======================  ==========  ==========
