Sign-off of group_route_14
==========================

`group_signoff_6` (commit f06f277) ran the whole sign-off on the partition
layout `group_route_14` (commit 60e4ddb), the first one with the candidate
replacement rule of commit e4dd199 and the wire figures scaled toward the
sign-off's extraction.

::

  SIGNOFF FAIL tsd_group (not signed off): 23 passed; failed: gatesim, size;
  open: mutants
  figures: synth_cells=58133 power_mw=135.25 setup_slack_ns=0.3642
  hold_slack_ns=0.051

Timing passes at every corner in both modes (setup +0.364 ns, was +0.197 ns
in `group_signoff_5`; hold +0.051 ns, was +0.025 ns), with DRC, LVS, IR
drop, equivalence, crossings, the bench and coverage. Three items miss:

- size: 54,861 cells against the bound of 54,000, buffers and ties aside,
  after each candidate gained its opening score and the score line.
- gatesim: the workload run from all ones reads a restart figure of 604
  core cycles for group 3 where the stream gives 201 (the top's run reads
  the same), and the restart run from seed 3 on the final netlist 947
  against 526. Neither is diagnosed.
- mutants: 25 of 30 against a bar of 26.

The pending rows for the restart run, the all-ones allstop and the cases
run at gate level were stale once these passed and have been removed.
