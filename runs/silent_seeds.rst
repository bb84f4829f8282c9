Silent run at seeds 5 to 7
==========================

The silent run failed at seeds 5, 6 and 7 with ``ERROR track 0 is no
longer released (last interval 1258, sending 1292)`` (seed 5), while the
default seed and seeds 1 to 4 passed. The bench checked for track 0 three
intervals after its silence ended, which is earlier than the join rule lets
its first word out.

After the stall rule withdraws track 0, its lane drops its slot after two
missed marks. On its first mark after the silence the lane opens interval
k, and the writer confirms it when the first word of k+1 closes k. When
group 1 runs ahead of track 0, group 1 closes k first and the reads of k
have begun. The join rule admits a track only at codeword 0 of an
interval, before its first read (Parlance-TSD specification, Aligner), so
track 0 joins at k+1 and releases its first word when it closes k+1. With
the silence ending at bit 150 this comes 3.09 intervals later. The design
follows its specification, which gives no bound on a rejoin, and the bench
now checks four intervals after the silence (commit 073d376).

Probe lines from a scratch build with bound ``$display`` probes (seed 5,
times in ns)::

  45141.8  skew_drop cursor 0001 far 0 stalled 1
  45202    ri_load track 4 interval 236
  108355.9 silence ends (tr_abs 1289, bit 150)
  114796   writer 0 confirms, first confirmed interval 10, ri already 11
  114826   active 00f0 -> 00f1 ri 11 rc 0
  117713.1 bench check (old wait of three intervals)
  117976   track 0 interval 11 codeword 0 released

.. list-table::
   :header-rows: 1

   * - seed
     - group 1 ahead of track 0 (bits)
     - joined at
     - first release after the silence (intervals)
     - old check
   * - default
     - 23
     - k+1
     - 2.982
     - pass
   * - 3
     - -13
     - k
     - 1.924
     - pass
   * - 5
     - 139
     - k+1
     - 3.087
     - fail
   * - 6
     - 161
     - k+1
     - 3.086
     - fail
   * - 7
     - 86
     - k+1
     - 3.086
     - fail

With the new wait the silent run passes at seeds 1 to 10 and the default
seed. Two scratch builds show that the check still fails where it should:
with writer 0's join bits forced low after 100 us, seeds 4 and 5 fail
with the same error, and mutant survivor 94 still fails at the default
seed and seeds 2 to 6 on its restart figure. Coverage, the mutants check
and the long scripts were not run on this change.

The probes also showed track 0 back in the active set for three cycles
right after the stall withdrawal (45156.9 to 45179.4 ns), on a join bit
registered before writer 0 had seen the drop, and writer 0 leaving a second
time. No read was issued and only one skew drop was counted in this run.
The cause and the cases where it is seen at the ports are in the run record
Stall withdrawal re-entry.
