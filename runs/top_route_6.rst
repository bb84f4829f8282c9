Top routed again on the acquisition fix
=======================================

The top of top_signoff_1 missed setup by 1.171 ns on three long top-level
paths, broke the slew limit on 777 reset pins behind one tie cell, missed
recovery in shift by 0.272 ns and left five antenna nets. Each cause was
taken out before run top_route_11 (commit cd48f48), which is also the first
top on the partition with the acquisition fix for weak marks
(group_route_3).

Long paths
----------

The three slowest paths now start from local registers. Each sequencer
copies ``lock_delay`` and the four writers' restart records before its
compare and maximum, and each writer registers its first interval ahead of
the or across the slot. With those, placement met core_clk at +0.051 ns
(top_place_8, against -0.201 ns in top_place_6). The tree then exposed the
writers' restart-figure clock gates, whose enable comes through about 40
cells from the aligner's tags and the FIFO word and had to settle before
the gate's early clock::

  path  -0.881 ns slack, 11.108 ns arrival, 36 cells:
        u_group2/cw_data[90] -> g_track[9].u_writer/u_latency_gate/u_gate/GATE

That register now takes a plain enable (commit 4b0d5da).

Ties, shift reset and margins
-----------------------------

Every constant load now has its own tie, except a bank's constant pins,
which share one tie of each kind. A tie a pin put 158 ties on each bank's
pin edge, and the whole reroute after the diodes ran 25 minutes without
converging (top_grt_10). With one tie a bank the first global route of
top_grt_11 had no overflow at all.

A stage after the tree (``4_2_shift``) times the design in shift and
repairs rst_n through the reset bypasses, which the functional constraints
never see. It found -0.924 ns after the tree's hold buffers and left
+2.419 ns, with 2.5 ns of margin for what global routing and wire add.
Freeing ``scan_mode`` in the functional constraints instead was tried first
and dropped, because the clock balance then read every register 0.9 ns
later through the clock multiplexers.

Global-route repair now has slew and capacitance margins of 20 and 30%, hold
repair a margin of 0.08 ns with 0.15 ns more at the partitions' scan inputs,
and the route allows five antenna rounds. The banks lead their registers by
0.3 ns instead of 0.6, so that the lead fits in core_clk's skew target.

Results
-------

=================================  ==============  ==============
figure                             top_route_5     top_route_11
=================================  ==============  ==============
core_clk after placement           -0.201 ns       +0.051 ns
core_clk after the tree            -0.159 ns       -0.324 ns
hold buffers at the tree           about 930       1,366
first global-route overflow        1,106           0
core_clk after repair at GRT       -0.014 ns       +0.008 ns
detailed-route violations          0               0
antenna nets after the route       5               0 (319, 63, 11, 3, 1 in rounds)
core_clk extracted in the flow     -0.555 ns       -1.230 ns
hold extracted in the flow         -0.074 ns       +0.010 ns
=================================  ==============  ==============

What is still wrong
-------------------

The extracted slack is 1.24 ns worse than the global-route estimate on a
path that leaves the aligner's read track (a register that synthesis shares
with ``tag_track_1``), fans out to all 16 writers and runs through a
writer's take, close and confirm logic to its restart figure::

  path  -1.230 ns slack, 11.511 ns arrival, 41 cells:
        u_aligner/tag_track_1[1]$_DFF_PN0_/Q -> g_track[12].u_writer/restart_latency[8]$_DFFE_PN0P_/D

The 607 diodes that the route's antenna rounds added after the last timing
repair load these long nets and are not seen by any repair. The cure is in
the RTL (a registered read select for each writer) or a scripted ECO on the
routed database, and neither is done yet. The ECO stage of top_eco_1 is still
out of the chain.

Repeat with the suspect-bit fix
-------------------------------

top_route_12 (commit 513df48) added the writers' suspect-bit fix and split
the SRAM ties into groups of 16 neighbouring pins (176 ties). Its global
route again had no overflow, the route ended with 0 violations and no
antenna net (rounds of 349, 45, 14 and 1 nets), and the flow's own
extraction read core_clk at -0.421 ns (TNS -6.2 ns) and hold at -0.020 ns,
on the same read-track family. The layout differs from top_route_11 by the
ties and the repairs that followed them, so part of the 0.8 ns between the
two runs is placement noise rather than a fix.
