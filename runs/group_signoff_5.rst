Partition on the acquisition fix
================================

The partition was synthesized and routed again with the acquisition rules
for weak marks (group_route_3, commit 550f210). The rules added a near-hit
path to each correlator and a check at 7/8 of the threshold to each slot,
and the partition grew from 696 x 2,121 um to 712 x 2,143 um at 58%
utilization. The route ended with 0 violations and no antenna net, and the
flow's own extraction read +0.414 ns of setup.

`group_signoff_5` (commit 4b0d5da, `signoff run --record`) passed 24
checks, among them slack, electrical, clocks, IR drop, DRC and LVS
(excerpts in runs/group_route_3_reports.txt). It failed three:

- bench: the restart run at 922 core cycles (111.1% of two resync
  intervals). This was the first run on the unshaped stimulus, in which a
  planted false mark and a false hit in random data fill both candidate
  slots ahead of the true mark.
- mutants: could not start while the restart run fails.
- gatesim: allstop and restart from all ones. The allstop miss was a race
  in the top RTL around the partition (a suspect bit cleared by a group
  reset one cycle before a read looked it up), fixed by commit 513df48
  and passing in top_signoff_5.

=========================  ================  ================
figure                     group_signoff_4   group_signoff_5
=========================  ================  ================
setup func slow            +0.028 ns         +0.197 ns
hold func fast             +0.033 ns         +0.025 ns
die                        696 x 2,121 um    712 x 2,143 um
cell area                  973,654 um2       1,007,430 um2
power                      122.1 mW          126.4 mW
IR drop, worst rail        0.26%             0.24%
=========================  ================  ================

Not run since: the cases run was added to the bench after this run, and the
give-way fix of commit c473264 is not in this layout.
