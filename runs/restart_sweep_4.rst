Restart sweep on the mends after one-go run 3
=============================================

``scripts/restart_sweep.sh`` on the bench of commit f593658 (the mark
check's fault cost and deferred check, the parity-lead guard and the
own-grid rule, the aligner's new join, load and skew rules), two runs side
by side::

  scripts/restart_sweep.sh BENCH restart 1 200 2
  scripts/restart_sweep.sh BENCH workload 1 80 2

=========  ========  ======  ===============================
run        seeds     misses  worst restart (two intervals)
=========  ========  ======  ===============================
restart    1 to 200  9       112.4% (seed 191)
workload   1 to 80   0       66.8% (seed 71)
=========  ========  ======  ===============================

Eight misses were new. Each is the restart step that plants a false mark
after the release, and each group was one interval late::

  74041.0 ns ERROR RESTART_LATENCY of group 1 reads 922 core cycles, the stream gives 500
  74041.0 ns ERROR restart of group 1 took 922 core cycles, over two resync intervals (830)

The planted mark opens first. Its windows fail parity about half the
time, the last failure over the true mark, but the true candidate's
opening restarted both parity sums and dropped that failure. When the
false grid then passed the four windows up to the true candidate's first
cut, the sums tied, the older false candidate kept the guard of the row,
the true candidate's first word was refused and it left its slot. Seed 19
passes on the RTL before these mends (bench of commit f98512e) and fails
with only the fault cost and the first parity-lead guard.

Commit 9d4a16f counts, when a slot opens beside an older candidate, one
strong level in the older candidate's sum for each of its last four
nominal windows that failed parity. On its bench:

=================  ========  ======  ===============================
run                seeds     misses  worst restart (two intervals)
=================  ========  ======  ===============================
restart            1 to 200  1       93.0% (seed 103)
=================  ========  ======  ===============================

The eight seeds pass (worst 66.7%) and stay in ``scripts/bench_long.sh``.
Seed 109 still fails the bench's check of RESTART_LATENCY against the
stream at 83.1%, as on every RTL since release 1.1.

The workload sweep on the bench of commit 06ff6e0, whose RTL is that of
9d4a16f:

=================  ========  ======  ===============================
run                seeds     misses  worst restart (two intervals)
=================  ========  ======  ===============================
workload           1 to 80   0       66.8% (seed 71)
=================  ========  ======  ===============================
