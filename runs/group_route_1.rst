Partition route, first full run
===============================

The partition was routed at full size on the RTL with the trellis starting
from registers (108edac), through global route, repair on global-route
parasitics, antenna repair, plain fill, detailed route and extraction.
Signals use Metal2 to Metal4, with global-route adjustments of 0.65 on
Metal2 and 0.15 on Metal3 and Metal4.

Global route left no overflow, with Metal2 the busiest layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          135088        101776           75.34%             0 /  0 /  0
  Metal3          390518        142610           36.52%             0 /  0 /  0
  Metal4          329350         83602           25.38%             0 /  0 /  0

Setup read -0.710 ns on global-route parasitics before repair, at the
group-lock flush into the correlator sums, and -0.198 ns (TNS -0.459 ns)
after it, at the clock-gate enables of the track FIFO entries. One antenna
stayed after five global-route rounds: ``grp_lock`` runs from the west pin
to the core-side lock synchronizer on the east edge (Metal3 cumulative ratio
509 against 200). Detailed routing reached 0 violations after the fifth
iteration (16 minutes on 8 threads), one more diode and a second detailed
route cleared the antenna.

Once extracted, setup was met again::

  clock grp_clk    6868 registers, insertion 2.111 to 2.421 ns, mean 2.283 ns, skew 0.310 ns
  clock core_clk    252 registers, insertion 1.253 to 1.427 ns, mean 1.338 ns, skew 0.174 ns
  setup core_clk   WNS    0.511 ns  TNS      0.000 ns
  setup crossings  WNS    1.524 ns  TNS      0.000 ns
  setup grp_clk    WNS    0.264 ns  TNS      0.000 ns
  worst slack min 0.04

The first sign-off run on this layout passed timing in the functional mode
at every corner, with electrical, antenna, placement, grid, equivalence and
structure, but shift mode missed hold at the soft-bit inputs and removal at
the reset synchronizers::

  fail hold/shift/fast_1p32V_m40C: -0.076477 ns (at least 0), grp_soft[0] to
    gen_track[0].u_lane/u_input/soft_q[0]$_DFF_PN0_/D; 24 of 14230 endpoints miss
  fail removal/shift/fast_1p32V_m40C: -0.023114 ns (at least 0), grp_rst_n to
    u_control/u_group_reset/stage2$_DFF_PN0_/RESET_B; 4 of 7048 endpoints miss

The flow repairs hold with the functional constraints, where the soft bits
arrive at least 0.4 ns after the clock and the group reset has no hold
check, while shift takes every input with no minimum delay. The hold repair
now also sees the soft bits and valid with no minimum delay, and the group
reset pin passes a delay cell ahead of its synchronizers.

==========================  ===============  ==========
figure                      first route      target
==========================  ===============  ==========
overflow                    0                0
router violations           0                0
grp_clk setup WNS           +0.264 ns        0
hold, functional            +0.04 ns         0
hold, shift (sign-off)      -0.076 ns        0
removal, shift (sign-off)   -0.023 ns        0
wire length                 2,398,770 um
cell area                   973,315 um2 (67%)
==========================  ===============  ==========
