Top global route on the first slot
==================================

The first global routes of the top ran on the first slot (1,660.80 by
6,323.94 um, partition views from the partition's first clock tree), with
Metal2 and Metal3 given up by 65% and 50% to pin access and Metal4 and Metal5
by 15%. Neither converged, and both were stopped in the router's extra
iterations.

The first placement had no bands. Global placement drew the top's logic to
the middle of the slot, where the aligner, the output buffer and the
configuration unit sit, so the writers of tracks 0 and 15 spread over 2.5 mm
and the east strip held 30 to 3,400 cells in each 400 um of the slot, with
both ends nearly empty. The router was still on its 35th extra iteration
when it was stopped.

The second placement kept each track's writer and capture in a band beside
its bank. A diagnostic route with three congestion iterations gave this
report:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          317091        122408           38.60%             1 /  7 / 6657
  Metal3          549322        222678           40.54%             5 /  2 / 1337
  Metal4          785566        165357           21.05%             1 /  9 / 17500
  Metal5          922312        129610           14.05%             5 /  2 / 390
  Total          2574291        640053           24.86%            12 / 20 / 25884

Of the 25,884 overflows, 14,482 were vertical on tiles of no capacity, evenly
across the banks' width, and 4,601 lay in the 400 um around banks 7 and 8.
The band reached 34 um above its bank, so the writer's own nets crossed the
bank, which blocks Metal1 to Metal4 while Metal5 runs east and west. A bank
spans the whole strip east of the corridor, so only the 100 um corridor
carries wires along the slot past a bank row (design review, finding 9).

Two changes followed. Each band now ends at its bank's lower edge, where the
bank's pins are, and begins 30 um past the lane boundary, so no track's own
wire crosses a bank row and the rows above each bank are left to the shared
logic. Metal2 and Metal4, the corridor's layers along the slot, now give up
50% and 10%, which adds about 40 tracks to the corridor.

=================================  ===============  ===============
figure                             no bands         bands
=================================  ===============  ===============
cells per 400 um of east strip     30 to 3,400      570 to 2,300
writer 0 spread                    3,564 to 6,165   5,800 to 6,131
global-route overflow              not finished     25,884
=================================  ===============  ===============

Detailed routing was not started on this slot.
