One-go run 7
============

``make -j2 signoff`` from a clean clone of commit cab8421 (main's RTL with
the mark check's deferral rule and the older candidate's four windows),
cloned into an empty folder with ``build/`` linked to an empty folder, run
as::

  make -j2 signoff NUM_CORES=11 GROUP_NUM_CORES=12 GROUP_SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record

It started at 19:00. Beside it ran the model's sweeps and the bench runs
of run record "Mark check after one-go run 6", on benches built outside
signoff. An earlier make from a clone of commit 5656e13 (the first form of
the deferral rule) was stopped at 18:24, in the partition's detailed route,
when the bench showed that form losing restarts under noise; nothing of it
is used.

Partition
---------

The partition has 63,656 cells in synthesis (63,654 in one-go run 6). At
global route (19:26) it read -0.120 ns on grp_clk (-0.298 ns in one-go run
6), core_clk +0.672 ns and hold +0.08 ns.

Its final stage (views at 20:18) read::

  worst slack max 0.49
  worst slack min 0.04
  Design area 1150034 um^2 73% utilization.
  clock grp_clk    8228 registers, insertion 2.223 to 2.585 ns, mean 2.390 ns, skew 0.362 ns
  clock core_clk    252 registers, insertion 1.284 to 1.477 ns, mean 1.333 ns, skew 0.192 ns

Its detailed route ended with no violation (19:26 to about 20:15).

The make's partition sign-off did not start: ``signoff run`` stopped on
``/var/cache/onego7-build/signoff_group holds files that signoff did not
write; give another --out``. The files were those of the stopped make of
commit 5656e13, whose partition sign-off process had outlived the stop,
kept writing to the same path after its folder was emptied and recreated
for this run, and ended at 19:19 with a traceback in every check (its
report names 63,958 synthesized cells, that RTL's count). Every later
process of that make had been stopped; only the sign-off was missed. The
folder was moved out, and the make's own command was run by hand in the
same clone and build at 20:28, ``signoff run signoff/tsd_group.toml -j 4
--record --out build/signoff_group; echo $? > build/signoff_group.rc``,
while the make went on with the top.

Top
---

The top (34,014 cells in synthesis) was floorplanned at 20:19, placed at
21:06 and its tree built at 21:11, more slowly than in one-go run 6 with
the partition's sign-off beside it. Global route (21:36) read core_clk
-0.038 ns after its repair (-0.337 ns in one-go run 6), the group clocks
+0.44 to +0.45 ns and hold +0.10 ns. The detailed route began at 21:37.

The top's detailed route reached no violation by about 22:25 and was
writing its results at 22:29. The partition's sign-off, run by hand from 20:28, had
by 22:29 passed design, size, placement, structure, antenna, crossings,
grid, electrical (19 of 19), parasitics, corners, slack (42 of 42),
routing, lvs (9 of 9), equiv and bench (20 of 20, runs 114 s in all), and
was still running its other checks. A local run of CI's top step on a
clean clone of commit 587ee90 (``signoff run signoff/tsd_top.toml --only
lock,design,bench,coverage,mutants -j 5``) passed its bench (20 of 20)
and was still running coverage and mutants.

By 23:35 the partition's sign-off had also passed drc (3 of 3), and the
top's route stage had written its database (5_2_route). CI's top step on
the clean clone of commit 587ee90 ended SIGNOFF PARTIAL with its four
checks passed: bench 20 of 20, coverage 99.4% of lines and 98.3% of
branches, mutants 28 of 30 and 16 of 20, survivors 21, 28, 103, 104, 106
and 109 (those of CI's check on the bench before ``older_window`` and
``copy_confirm``).

The routed partition ``group_onego_7`` is drawn in
``doc/images/tsd_group_onego_7.png``, made by ``make group-picture``'s
command (``scripts/layout_picture.py``) on the run's GDS, and report
excerpts are in ``runs/one_go_7_reports.txt``. The run had not ended when
this record was last written (00:20): the partition's sign-off was still in
mutants, gate simulation and power, and the top's ECO, fix, skew and final
stages and its sign-off had not run.
