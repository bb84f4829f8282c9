Restart sweep on the mended acquisition
=======================================

``scripts/restart_sweep.sh`` on the bench of commit 7b2bad1 (main's RTL
with the mark check, acquisition and aligner changes after release 1.1,
not laid out), three runs side by side::

  scripts/restart_sweep.sh BENCH restart 1 200 3
  scripts/restart_sweep.sh BENCH workload 1 80 3

=================  ========  ======  ===============================
run                seeds     misses  worst restart (two intervals)
=================  ========  ======  ===============================
restart            1 to 200  1       93.0% (seed 103)
workload           1 to 80   0       66.8% (seed 71)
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
``scripts/bench_long.sh``, together with ``test=tied_copies`` and
``test=row_copies``, whose listed seeds reached 166.6% and 116.6% on
release 1.1's RTL and read at most 72.5% and 66.5% over seeds 1 to 40 on
the mended RTL of the acquisition branch.
