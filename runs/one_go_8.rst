One-go run 8
============

``make -j2 signoff SIGNOFF_FLAGS=--record`` at the Makefile's default
thread counts (NUM_CORES 6, GROUP_NUM_CORES 6, GROUP_SIGNOFF_CORES 6) in a
clone of commit 59bfe74 (main's RTL, commit cab8421, with the fix stage's
capacitance rule), with ``build/`` linked to an empty folder. The clone was
first made of commit f46260c and its make was stopped after 12 minutes,
in the partition's global route, to take commit 59bfe74; the restarted make
reused the stages up to the partition's tree, whose inputs are the same in
both commits. It started at 17:03 and its last own check ended before
01:07.

Partition: views at 17:44, final stage setup +0.49 ns, hold +0.04 ns,
73% utilization, 1,150,034 um2 of cells (the figures of one-go run 7's
partition). Its sign-off (``build/signoff_group``, 6 cores) ended at 19:38
with SIGNOFF PASS, 34 checks: setup +0.364 ns, hold +0.029 ns, coverage
99.7% / 99.6%, mutants 100% and 90% (survivors 90 and 93), IR 0.343%.

Top: placed at 18:14, tree at 18:17, global route at 18:37 (core_clk
-0.038 ns after repair, group clocks +0.40 to +0.69 ns), detailed route
written at 19:49. The ECO (to 21:24) buffered 43 long nets, routed 10
clock nets at twice the spacing, left 111 new or resized cells and read
core_clk +0.043 ns. The fix stage's extraction of the ECO's routes read
one net near a limit::

  fix 5_4_before: net32485: cap fanout32490/X 0.3115 pF of 0.3000
  fix: net32485 buffered at (1316.2, 4693.3) um
  fix: 0 routing violations after the detailed route
  fix 5_4_after: 0 nets near or over the limits

The same 311.5 fF is the figure by which the top's sign-off of commit
f46260c failed its electrical check. The stage's closing check, run in a
scratch session on the ECO's database (before the split), failed with
"fix: 1 nets still over the slew or capacitance limit". The skew stage
took four delay cells out of the partitions' core_clk pin chains (skew
0.780 to 0.681 ns, setup +0.1966 ns, hold +0.0240 ns). Final stage: setup
+0.20 ns, hold +0.02 ns, 62% utilization.

The top's sign-off (``build/signoff_top``) reads SIGNOFF PASS, 34 checks:
setup +0.1966 ns, hold +0.0301 ns, clock skew 0.544 ns, clock-pin slew
110.4 ps, port skew 0.273 ns, IR 0.252%, coverage 99.4% / 98.3%, mutants
93.3% and 80% (survivors 21, 28, 103, 104, 106 and 109), power 645.6 mW.
Its ``--record`` wrote the figures now in ``runs/signoff.csv``; with it, the record check of both sign-offs wrote figures and compared none (N/A). Check lines are in ``runs/one_go_8_reports.txt``. Scan shift
(every chain), four-state reset, flat timing in both modes at both corners
and the clock report at both corners printed PASS. ``make picture`` drew
``doc/images/tsd_top.png`` from this run's GDS. ``make views`` and
``make handoff-check`` had not ended when this record was written.
