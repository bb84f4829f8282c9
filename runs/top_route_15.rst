Top routes 13 to 15: parasitics toward the sign-off, and the read select
========================================================================

Run `top_signoff_5` missed setup by 0.855 ns on 393 endpoints, all from the
aligner's read valid or read track through a fanout tree and a 4-bit compare
in each writer into its take and row bookkeeping. The flow had estimated
+0.031 ns at global route and -0.421 ns on its own extraction of the same
layout.

Cause
-----

Two gaps lay between the flow and the sign-off. The sign-off extracts with
the same rules as the flow but reads the slow corner at 1.12 times the
capacitance (``*C_UNIT 1.12 PF`` in its SPEF) and counts 20 ohm a cut on
Via1 to Via4, where the platform's figures count 2. Before extraction, the
platform's wire figures read long nets low: on the failing nets the sign-off
read 1.0 to 1.8 times the placement estimate (0.181 pF against 0.102 pF on a
read-chain link), so repair left a nand3_1 on that link at 2.5 ns slew.

::

  0.184  2.498  2.476  7.551 v g_track[10].u_capture/_27_/Y (sg13g2_nand3_1)
  0.618  0.745  0.568  5.357 v fanout29180/X (sg13g2_buf_4)   read_valid to 16 writers

Fixes
-----

- RTL (commit f2857f4): the aligner sends each writer a registered one-hot
  read select, the register that already blocked back-to-back reads of one
  bank, and the writers write their restart figure a cycle after
  confirmation. The bench gives the same figures.
- Flow (commits 1a37a46 and a7597fb): the estimates carry the wire
  capacitance at 1.25 times the platform's at placement and 1.12 at global
  routing, the resistance at 1.12, and the sign-off's cut resistances; the
  final extraction takes the same cut resistances; the top's setup margins
  are 0.1 ns after the tree and 0.15 ns at global route.
- `top_grt_13` stopped in the incremental router after setup repair with
  ``[ERROR GRT-0183] Net track_restart_latency\[38\]: heap underflow during
  3D maze routing``, a known fault of this router version after buffer
  removal. The hold repair now follows a whole new global route.
- With the placement factor also on routed lengths, `top_grt_13` read
  -2.19 ns before repair, so global routing takes the corner's 1.12 alone.
- `top_grt_13` then showed two more long paths: a sequencer's maximum of
  four restart figures (-2.77 ns before repair) and the grp_rst_n crossing
  of partition 3 (-0.35 ns after repair, the running register sitting 3 mm
  away beside the aligner). The maximum now takes two cycles (commit
  92bc7b5), and each partition's reset leaves a register of its own
  (commit 0b33d7a).

Results
-------

=================  ========  ========  ========  ==================================
run                grt       route     hold      note
=================  ========  ========  ========  ==================================
top_route_12       +0.031    -0.421    -0.020    sign-off -0.855 (top_signoff_5)
top_route_13       -0.496    -0.767    -0.10     before the sequencer and reset fixes
top_route_14       +0.148    -0.241    -0.03     trial on the old partition views
top_route_15       +0.103    -0.569    -0.01     on group_route_14's views
=================  ========  ========  ========  ==================================

Figures at global route are after repair with the margin, figures at route
are the flow's extraction with the sign-off's cut resistances at nominal
capacitance. The read-select paths are gone from every list. What remains
are paths from the partitions' ``cw_data`` pins, whose budget lets a word
arrive up to 5.0 ns into the 7.518 ns cycle, through a writer's take into
its row bookkeeping (31 cells). The ECO stage extracts as the sign-off does
since this work, but was not run on `top_route_15`.
