Partition clock tree, first designed tree
=========================================

The partition's trees were built on the tall outline (696 by 2,121 um)
below the two clock multiplexers and the 24 clock gates, with each gate
moved to the centre of the registers it drives, leaves clustered by eight
and buffers every 150 um. Latencies are the slow corner's, at the registers'
clock pins, on placement parasitics.

The first attempt also moved each multiplexer beside its clock pin and then
ran ``repair_clock_nets -max_wire_length 150`` on the built tree. The tree
builder had already moved the grp_clk multiplexer to the centre of its tree
(347.5 um, 1,039.5 um), and the repair then buffered the long trunk wires
after the tree had been balanced::

  clock grp_clk    6732 registers, insertion 3.106 to 4.511 ns, mean 3.860 ns, skew 1.405 ns,
    port registers within 0.754 ns of the mean (gen_track[2].u_lane/u_input/soft_q[5]$_DFF_PN0_/CLK)
  clock core_clk    252 registers, insertion 1.506 to 2.349 ns, mean 1.793 ns, skew 0.843 ns
  setup grp_clk    WNS   -1.029 ns  TNS    -93.619 ns

Without the repair, and with the multiplexers left where the tree builder
puts them, the tree met both targets. The scan_clk branch to the core_clk
multiplexer then needed three delay cells (1.17 ns) so that both domains are
clocked together in shift, within 0.012 ns. The run below is on the RTL with
the trellis starting from registers (108edac), after setup and hold repair::

  clock grp_clk    6868 registers, insertion 2.169 to 2.470 ns, mean 2.350 ns, skew 0.301 ns,
    port registers within 0.118 ns of the mean (gen_track[3].u_lane/penalty_q[5]$_DFF_P_/CLK)
  clock core_clk    252 registers, insertion 1.262 to 1.463 ns, mean 1.370 ns, skew 0.201 ns,
    port registers within 0.108 ns of the mean (gen_track[1].u_fifo/read_gray[2]$_DFFE_PN0P_/CLK)
  setup grp_clk    WNS    0.046 ns  TNS      0.000 ns
  worst slack min 0.06

OpenROAD's ``report_clock_skew`` counts the clock gates' enable checks and
read 1.57 ns on the stock tree of the earlier outline, where the registers
spread over only 0.25 ns, so the figures here come from the registers alone.

==========================  ==================  ==================  ==========
figure                      with clock repair   final               target
==========================  ==================  ==================  ==========
grp_clk insertion           4.511 ns            2.470 ns            4.6 ns
grp_clk skew                1.405 ns            0.301 ns            0.6 ns
core_clk insertion          2.349 ns            1.463 ns            short
core_clk skew               0.843 ns            0.201 ns            0.8 ns
grp_clk setup WNS           -1.029 ns           +0.046 ns           0
==========================  ==================  ==================  ==========

The fast corner's latencies were not measured separately here, and the
clock-pin slew at the typical corner is left to sign-off.
