Top clock tree, first runs
==========================

The top's core_clk tree was built on the placement of the first slot
(1,660.80 by 6,350 um) with the partition views from the partition's first
clock tree. The trunk is a binary tree along the corridor, from the clock
multiplexer at the middle of the slot to one tap per lane, with repeaters
every 560 um. The partitions take core_clk and scan_clk through branches of
equal length, and the banks' clock pins come off their lane taps before the
local trees are built.

In the first run the tree builder skipped every tap:

::

  [WARNING CTS-0105] Net "clk_tap_115265" already has clock buffer clk_tap_115268. Skipping...

It takes a net whose driver is one of its own buffer sizes as already
built, so the lanes' 100 to 400 registers hung on the tap buffers. The
balancing loop then aimed everything at the slowest tap (4.3 ns) and
clock-gated registers lay 0.7 ns behind the free ones:

::

  Clock core_clk
     1.53         network latency g_track[9].u_capture/read_q$_DFF_PN0_/CLK
             5.23 network latency u_output_buffer/g_entry[2].stored[21]$_DFF_P_/CLK

The taps are now sg13g2_buf_8, which the tree builder is not given, and
the delay cells go in front of each branch that leaves a tap (the local
tree's root, each buffer of clock gates, each bank buffer) and of each
partition pin, so gated and free registers are balanced apart. The banks
aim at the registers' middle less 0.6 ns.

==============================  ================  ================
figure (slow, placement RC)     first run         per branch
==============================  ================  ================
top register latency            1.53 to 5.23 ns   3.64 to 4.05 ns
partition registers (view)      2.95 ns           3.83 to 3.90 ns
bank clock pins                 1.19 to 3.52 ns   3.23 to 3.29 ns
core_clk setup after repair     +0.056 ns         +0.055 ns
hold after repair               clean             clean
hold buffers                    2,030             590
==============================  ================  ================

The partition's scan outputs in functional mode missed by up to 2.3 ns
against a 2.2-ns output budget. Their arc inside the partition view is
3.52 ns from grp_clk, because it counts the partition's own tree of about
2.3 ns, while the group clocks reach no register of the top and so count
from the ideal edge. These outputs are read only in shift, so they are now
held to one cycle in functional mode, and their pins sit on the east edge
beside their partition instead of at the middle of the slot.

Not checked in these runs: flat timing and the clock report, which need the
partition's routed netlist.
