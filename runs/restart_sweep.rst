Restarts over two resync intervals
==================================

Gate simulation of the partition's synthesized netlist restarted group 2 in
955 core cycles against 828 (115%, run group_signoff_3), while the RTL runs
of the bench read at most 67%. The cause was looked for in the reference
model and in seed sweeps of the bench, on copies of the RTL and bench of
commit 9bbf5c4. The sweep harness and the trial patches were kept outside
the repository and are not committed, so these figures cannot be rerun from
it.

The bench draws soft magnitudes uniformly from 12 to 31, and the threshold
is 20 times the mean magnitude (430). A true mark then scores under the
threshold with probability 0.095%, and a restart needs about eight good
marks per group (the opening and the confirming mark of four tracks).

- A weak confirming mark fails the candidate's check, because the check
  asks the full threshold. The same weak mark opens nothing, so the track
  locks on the mark after next, at 130 to 166% of the budget. This is the
  main cause.
- A weak opening mark makes the track one interval late, which is over the
  budget for late release phases only (100 to 120%). The 115% of the gate
  simulation is this case.
- A false hit after the true mark on the same bank row (1 in 16) closes the
  interval bad, at 0.02 to 0.05% of group restarts.

==========================================  ==================  ==================
sweep                                       over two intervals  worst
==========================================  ==================  ==================
model, 20,000 group restarts, as specified  112 (0.56%)         166%
model, candidate check at 7/8 of threshold  29 (0.145%)         113%
model, check and weak opening hit (10,000)  2 (0.02%)           113%
bench workload, 151 seeds, as specified     4 of 1,812          167%
bench workload, check at 7/8                1 of 1,812          114%
bench workload, both rules                  0 of 1,812          74%
==========================================  ==================  ==================

Neither rule made a false confirmation in 4,000 intervals of random data at
thresholds 430, 344 and 320, and the slips and false-mark cases gave the
same words. Both rules change the acquisition of the partition and are not
in the RTL. The restart run keeps six seeds of 61 one interval late under
every variant, with a false mark planted near the true one, and the slow
run fails at seed 2 (104%); neither was traced to its end.
