Top global route on the derived slot
====================================

The slot was derived from the routed partition's abstract (696.00 by
2,120.58 um), giving 1,427.04 by 8,565.90 um (6.0:1). Each track's writer and
capture were placed in a band below their bank, and Metal2 and Metal4 kept
50% and 90% of their global capacity. Placement met timing (core_clk
+0.069 ns) and the tree held the top's registers within 3.94 to 4.65 ns at
the slow corner with placement parasitics.

A diagnostic route with three congestion iterations left 7,197 overflows
(25,884 on the first slot), and the flow's route with ten left 6,264:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          658711        162231           24.63%             1 /  4 / 1139
  Metal3          795816        178073           22.38%             8 /  1 / 201
  Metal4         1211945        167003           13.78%             1 /  6 / 4861
  Metal5         1435678         91600            6.38%             6 /  1 / 63
  Total          4102150        598907           14.60%            16 / 12 / 6264

Of the diagnostic route's overflows, 5,528 were vertical across banks and
3,279 lay within 500 um of bank 7, where the output buffer and the
configuration unit meet the stream pins. Among the nets across banks were
the read path's OR chain (``chain_in``), because each capture's OR gates
sat in its band, so every link of the chain had to pass a bank row.
Global-route parasitics then showed the cost:

::

  setup core_clk   WNS   -4.586 ns  TNS   -882.672 ns
  path  -4.586 ns slack, 15.747 ns arrival, 31 cells: g_track[15].u_capture/capture_valid$_DFF_PN0_/Q -> u_aligner/returned[25]$_DFF_PN0_/D

The chain from track 15 at the south end to the middle register spans
4.3 mm in one core cycle, and with a detour of about 600 um around each of
seven bank rows it could not be repaired. The run was stopped in setup
repair. The chain's gates now move into the corridor at their height after
global placement, so the chain runs along the corridor and each capture
reaches it with one short east-west wire.

A second attempt blocked the rows above each bank for everything but the
bands, so that the shared logic would stay in the corridor. Global
placement diverged at its first iteration (GPL-0304), and it was dropped.

========================  ================  ================
figure                    first slot        derived slot
========================  ================  ================
global-route overflow     25,884            6,264
core_clk at global route  not reached       -4.586 ns
========================  ================  ================
