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
``doc/images/tsd_top.png`` from this run's GDS, and ``make
group-picture``'s command drew ``doc/images/tsd_group.png`` from the
partition's.

Views
-----

``make views`` and then ``make handoff-check`` ran in the same clone on
the same build, after the sign-offs, at the Makefile's default threads.
The first ``make views`` was stopped with the machine after the
partition's first hand-off SDC; the second, started from that state, built
the rest (every stage up to date) and ended with status 0, and ``make
handoff-check`` ended with status 0. ``runs/views_onego_8.rst`` lists the
30 files with sizes and checksums (``scripts/views_table.py``).

- Timing views: 304 arcs related to scan_clk in each partition view (86
  to grp_clk, 224 to core_clk) and 367 in each top view (68 to each group
  clock, 119 to core_clk), each corner written in its own session.
- Mean references written into the top's hand-off constraints (early /
  late): core_clk 3.5353 / 3.9125 ns at the slow corner, 1.4723 / 1.6292
  ns at the fast; scan_clk 3.5934 / 3.9767 ns and 1.4956 / 1.6550 ns.
  The partition's: core_clk 1.2254 / 1.3547 ns and grp_clk 2.2127 /
  2.4459 ns at the slow corner, 0.5199 / 0.5757 ns and 0.9307 / 1.0292 ns
  at the fast; scan_clk 2.3634 / 2.6125 ns and 1.0013 / 1.1072 ns.
- Hand-off check: the partition's 268 ports in func and 269 in shift,
  the top's 224 and 228, at the slow and fast corners, with 0 ports
  differing, and 24 of 24 worst-slack comparisons a level within
  0.0002 ns (largest difference 0.0001 ns)::

    tsd_group func slow: 268 ports compared, 0 differ
    tsd_group shift fast: 269 ports compared, 0 differ
    24 passed, 0 failed
    tsd_top func slow: 224 ports compared, 0 differ
    tsd_top shift fast: 228 ports compared, 0 differ
    24 passed, 0 failed

Scan chains stitched in the placement stages: 2,054 to 2,059 flops in
the partition's four group-clock chains and 252 in its core_clk chain;
1,677 to 1,678 in the top's four chains.
