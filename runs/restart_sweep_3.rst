Restart sweep on the mended acquisition
=======================================

``scripts/restart_sweep.sh`` on the bench of commit 7b2bad1 (main's RTL
with the mark check, acquisition and aligner changes after release 1.1,
not laid out), three runs side by side::

  scripts/restart_sweep.sh BENCH restart 1 200 3
  scripts/restart_sweep.sh BENCH workload 1 80 3
  scripts/restart_sweep.sh BENCH tied_copies 1 40 3
  scripts/restart_sweep.sh BENCH row_copies 1 40 3
  scripts/restart_sweep.sh BENCH failed_candidate 1 10 3

=================  ========  ======  ===============================
run                seeds     misses  worst restart (two intervals)
=================  ========  ======  ===============================
restart            1 to 200  1       93.0% (seed 103)
workload           1 to 80   0       66.8% (seed 71)
tied_copies        1 to 40   0       72.5% (seed 36)
row_copies         1 to 40   0       66.5% (seed 24)
failed_candidate   1 to 10   0       89.1% (seed 5)
=================  ========  ======  ===============================

The one miss is seed 109, which meets the bound (83.1%) but fails the
bench's check of RESTART_LATENCY against the stream::

  63072.3 ns ERROR RESTART_LATENCY of group 3 reads 689 core cycles, the stream gives 511

The bank writer keeps the first-write times of its last two intervals
only, as on release 1.1's RTL, where the same seed failed the same way.

On release 1.1's RTL (run record "Restart sweep after the freeze") seeds
38 and 54 missed the bound at 115.4% and 114.8% and workload seed 24 at
106.6%, each by a full false hit on the true candidate's bank row. All
three pass on commit 7b2bad1 and stay as fixed-seed runs in
``scripts/bench_long.sh``. There ``test=tied_copies``, ``test=row_copies``
and ``test=failed_candidate`` reached 166.6%, 116.6% and 139% on release
1.1's RTL at their listed seeds.
