Top closure after top_signoff_11
================================

The sign-off of layout top_route_20 (run top_signoff_11, commit 326e5d4)
ended SIGNOFF FAIL: 24 checks passed, DRC among them (2,380 s), and it
failed on routing, lvs and parasitics (one open, chain_in[499]), on
electrical (3 slew pins of g_track[15].u_capture) and on setup (-0.388 ns on
3 endpoints). This record traces the open and the setup miss, and the
changes to the route and ECO stages that follow. Everything below was read
from the databases of top_route_20 and from two trial runs on them; no
sign-off has been run on the changed flow yet.

The open on chain_in[499]
-------------------------

In the route stage's database of top_route_20, chain_in[499] has four pins:
the driver g_track[4].u_capture/_46_/X, two diodes (ANTENNA_909, ANTENNA_425)
and the input A of the split buffer antenna_split36764. Its wire, in the
DEF of 6_final, runs from the driver down Metal4 and Metal3 to the two
diodes and ends there; no shape reaches the buffer's input pin (Metal1,
801.69 to 802.63 um by 5,777.76 to 5,778.12 um). The net's global-route
guides (Metal1 and Metal2 only) do cover that pin, while its wire uses Metal3
and Metal4, so the wire was not drawn from those guides. The buffer's output
net is routed to the buffer's present place, so the buffer did not move
after routing. The route log names no warning for the net. Which step left
the wire is not found: the split, the diode round in the same round, and
later rounds all touched the area (chain_in[506] and chain_in[509] of the
same capture unit had diodes or a split in rounds 3 and 4).

Since the cause is not found, the route stage now checks the result itself
(flow/tsd_top/routing.tcl, pin_opens): for every signal net, each pin's
shapes are compared with the net's wire segments and via enclosures on the
same layer, and a pin that no shape touches is an open. On the route stage's
database of top_route_20 it reads, in 8 s over all 44,388 nets::

  1 open pins in 8 s
    chain_in\[499\] g_track\[5\].u_capture/antenna_split36764/A

which is the sign-off's open and nothing else. After every detailed route
of the stage, a net with an open pin loses its wire and is routed again from
its guides, and the stage fails if one is left after a last route. Nets on a
cell that a diode round or a split moved lose their wires too, and a round
that splits nets routes them before any diode goes in. The ECO stage uses
the same procedure.

Setup into bank 12
------------------

The failing path (cw_data[43] of partition 3 into bank 12's A_MEN, -0.388 ns
at the slow corner) runs through two delay cells, hold36302 and hold35596,
1.26 ns of it at the slow corner, ahead of the partition output buffer. They
were put in by the tree stage's hold repair (hold35596 is in 4_cts.odb),
which works on placement estimates with both corners loaded and a margin of
0.1 ns, and which put in 673 hold buffers there. The sign-off read 0.59 ns of
hold slack through cw_data[43] at the fast corner with both cells in
place (A_DIN[43] of bank 12), so neither is needed.

Two faults of the ECO stage's own timing came to light on the same path:

- The extraction named nets after the cells that drive them (the partition
  output buffers and the tree's delay cells share names with their output
  nets), and the SPEF reader took those nets' nodes for the cells' pins
  (STA-1652, past the message limit). Those nets were timed without wire,
  which is why the ECO stage of run top_eco_5 read -0.257 ns where the
  sign-off read -0.388. The final stage already renamed such nets; the ECO
  stage now renames them (213 nets) before it extracts, and then reads
  -0.388 ns on the same path, as the sign-off does.
- The ECO stage now takes out a delay cell that the tree stage named hold*
  on a path within 0.05 ns of missing setup, one at a time, when the worst
  hold slack through its output, less its own delay at the fast corner,
  keeps 0.1 ns. This is no timing exception: hold is still repaired and
  checked at both corners after it.

Trial ECO on top_route_20 (run top_eco_6, flow of this record, 7 threads)::

  setup core_clk   WNS   -0.388 ns  TNS     -0.726 ns
  hold buffer hold35596 removed: hold slack 0.588 ns, delay 0.247 ns
  hold buffer hold36302 removed: hold slack 0.347 ns, delay 0.244 ns
  hold buffer hold36410 removed: hold slack 0.420 ns, delay 0.241 ns
  hold buffer hold35420 removed: hold slack 0.553 ns, delay 0.245 ns
  ECO: 4 hold buffers removed from paths short of setup
  setup core_clk   WNS   -0.004 ns  TNS     -0.004 ns
  [INFO RSZ-0032] Inserted 6 hold buffers.
  ECO: 33 new or resized cells

The ECO's route
---------------

Routing only the changed nets again stopped on DRT-1010 at 3,213 nets whose
wires end in a point extension (run top_eco_5). An incremental global route
also cannot follow a removed buffer (GRT-0703, first trial of top_eco_6). The
ECO stage now destroys every signal wire, routes globally with the global
route stage's layers and adjustments, and then routes in detail with the
antenna rounds and the open check of the route stage. It is back in the
chain: 6_final reads 5_3_eco.odb.

Results
-------

Both trials were stopped before they ended, when the machine was restarted;
their build folders and logs were lost with it, so only what was read while
they ran stands here.

- top_route_21 (route stage of this record on the global route of
  top_route_20, 7 threads): antenna rounds found 354, 39, 8, 7 and 6 nets;
  the fourth and fifth rounds split one net each and then the sixth split
  six pins. In a round that split a net, the other nets got no diodes and
  waited a round, so more nets reached a third sighting and were split than
  in top_route_20 (two). The route stage now puts diodes on the other nets in
  the same round as the split (flow/tsd_top/routing.tcl).
- top_eco_6 (ECO stage of this record on the route of top_route_20,
  7 threads): global route of every net in 36 s; after the first detailed
  route, antenna rounds found 174, 17 and 3 nets, the third splitting one.
  Its setup and hold after the route were not read.

The first full run of the changed chain is the release run of
`make signoff` from a clean clone (run record of that run).
