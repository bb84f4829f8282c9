First synthesis of the partition
================================

The partition was synthesized flat with Yosys and ABC to the slow library
at each accepted NUM_PHASES, to set the sizing parameter.

==========  ======  =====
NUM_PHASES  cells   flops
==========  ======  =====
5           38,657  6,913
7           47,750  7,589
9           57,253  8,345
==========  ======  =====

Every setting is more than twice the estimate of 18,000. Most of the size is
in the two candidate slots of each lane, each with its own trellis, decision
tree, traceback and framer, and in the correlator. NUM_PHASES was set to 5,
the nearest setting. In the flow's own synthesis (ABC_AREA, scan-ready
flops) the partition then came to 52,160 cells, 49,888 without buffers and
ties, and 725,354 um2 of cell area. The top's own logic came to 27,237
cells against the estimate of 13,000.

The partition's size decides the floorplan: at 58% starting utilization it
needs about 2.4 times the outline of the plan. The outline was derived anew
from this area (Parlance-TSD specification, Floorplan).

Not checked here: timing, which the placement runs judge.
