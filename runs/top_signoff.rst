First sign-off of the routed top
================================

The routed top of run top_route_5 (commit d412cf7) went through the whole
sign-off run as `top_signoff_1`, in 33 minutes on 8 cores:

::

  SIGNOFF FAIL tsd_top (not signed off): 7 passed; failed: gatesim, placement,
  macros, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks, sdc,
  constrained, exceptions, record; open: equiv, rtl, structure, crossings,
  antenna, slack, electrical, levels
  figures: synth_cells=28794 power_mw=534.3 setup_slack_ns=-1.1713
  hold_slack_ns=-0.094263 timed_endpoints=28741

Most of the failed checks failed only on pending rows written before the
top had a routed database (DRC, LVS, IR drop at 0.17%, grid, routing,
macros, clocks, power, gate simulation and the constraint checks all pass
otherwise). The real misses are these:

=========================  ==========================================================
check                      miss
=========================  ==========================================================
slack                      setup -1.171 ns func slow, 150 endpoints (lock delay to a
                           sequencer's lock counter, restart records, first-interval
                           or); hold -0.094 ns at scan_in[0]; shift recovery -0.272 ns
electrical                 777 slew misses from one tie cell on the output buffer's
                           reset pins; 49 capacitance misses
antenna                    5 nets, worst ratio 492.5 on a read-chain input
crossings, equiv, rtl,     settings and netlist, fixed in top_signoff_2
structure
levels                     the partition's run is OPEN and older than the top's RTL
=========================  ==========================================================

Two fixes followed without a new layout. The final stage renames a tie net
that synthesis had named after scan_out[20], which the written netlist had
joined to the port by an assign (two drivers, and the chains' constant
inputs read the port). The top's configuration now lists the crossings into
the partitions and the scan that the flow adds. With both, crossings,
structure, equivalence and the RTL comparison pass (`top_signoff_2`).

Not done in these runs: the ECO for the setup misses (runs/top_route_4.rst),
tie fanout repair at the top, and hold buffers on the scan inputs.

Repeat on the mended netlist
----------------------------

`top_signoff_3` (commit 02a2cc1, `signoff run --record`) repeated the whole
run on the same layout with the renamed nets and the new settings:

::

  SIGNOFF FAIL tsd_top (not signed off): 24 passed; failed: drc, lvs;
  open: antenna, slack, electrical, levels
  ERROR drc   error run: klayout exited with -9: no output
  ERROR lvs   error inside/tsd_group: nothing shows that this macro is clean
  PASS  gatesim  20 of 20    PASS  mutants  2 of 2    PASS  rtl  6 of 6

The deck was killed while the partition's own whole run and a separate LVS
run shared the machine, and the LVS check read the partition's report
while that run was rewriting it. LVS run alone afterwards passes
(`top_signoff_lvs`). DRC has not been repeated on this netlist; the
geometry is that of `top_signoff_1`, which passed it.

Layout of top_route_11
----------------------

`top_signoff_4` (commit f7647eb, `signoff run --record`, layout of
`top_route_11` at commit cd48f48) ran alone after the partition's
`group_signoff_5`:

::

  SIGNOFF FAIL tsd_top (not signed off): 21 passed; failed: gatesim,
  antenna, drc, lvs; open: bench, mutants, slack, electrical, levels
  FAIL  antenna  nothing fails under the pending row tsd_top:antenna
  FAIL  drc      nothing fails under the pending row tsd_top:drc
  FAIL  lvs      nothing fails under the pending row tsd_top:lvs
  OPEN  slack    setup/func/slow -1.7467 ns, 620 of 12276 endpoints
  FAIL  gatesim  synth and final, allstop and restart, from all ones

Antennas, DRC and LVS are clean; their stale rows are removed. Recovery in
shift went from -0.272 to +2.490 ns, the scan-input hold miss is gone, and
IR drop is 0.17% (VSS) and 0.15% (VDD). Setup got worse: 554 of the 620
missing endpoints start at the aligner's read track and end in a writer's
row bookkeeping or restart figure (runs/top_route_6.rst). The electrical
misses moved to the SRAM test pins behind the one tie a bank shared, which
commit 513df48 splits into groups of 16.

The all-ones gate simulation of allstop released a suspect word unflagged.
A read issued in the cycle before a group reset looked up its row's
suspect bit after the reset had cleared it. Commit 513df48 clears those
bits one cycle into the reset; allstop then passes from all ones at RTL and
on the synthesized netlist. The restart misses are the bench's failing
restart run.

=================================  ==============  ==============
figure                             top_signoff_3   top_signoff_4
=================================  ==============  ==============
setup func slow                    -1.171 ns       -1.747 ns
failing setup endpoints            150             620
hold func fast                     -0.094 ns       -0.003 ns
recovery shift slow                -0.272 ns       +2.490 ns
slew misses (all corners)          777 slow        35 slow, 151 fast
antenna nets                       5               0
DRC                                killed          clean
LVS                                clean alone     clean
IR drop VSS / VDD                  0.17% / -       0.17% / 0.15%
power                              -               558.8 mW
=================================  ==============  ==============

Layout of top_route_12
----------------------

`top_signoff_5` (commit f72203d, `signoff run --record`, layout of
`top_route_12` at commit 513df48) ran alone:

::

  SIGNOFF FAIL tsd_top (not signed off): 22 passed; failed: gatesim,
  clocks; open: bench, coverage, mutants, slack, electrical, levels
  OPEN  slack    setup/func/slow -0.85524 ns, 393 of 12272 endpoints
  FAIL  clocks   slew/func/typ 152.34 ps (at most 150), one pin
  FAIL  gatesim  cases from every start, restart from all ones; the
                 pending rows for allstop are stale (it now passes)
  PASS  drc      3 of 3    PASS  lvs  11 of 11    PASS  antenna  1 of 1

The writers' suspect-bit fix took the all-ones allstop miss away, and the
SRAM pins now meet their slew limit with a tie for 16 pins. Setup moved from
-1.747 to -0.855 ns on the same read-track family. Two small misses are new
on this layout: one clock pin of a writer's record gate at 152 ps, and hold
of -0.032 ns on one scan path inside a writer at the fast corner. Flat
timing on the same netlists reads core_clk at -0.421 ns at the slow corner
and hold at -0.023 ns at the fast corner, and the clock report reads
core_clk's skew at 0.809 ns with the banks (0.751 ns on `top_route_11`).

=================================  ==============  ==============
figure                             top_signoff_4   top_signoff_5
=================================  ==============  ==============
setup func slow                    -1.747 ns       -0.855 ns
failing setup endpoints            620             393
hold func fast                     -0.003 ns       -0.032 ns
recovery shift slow                +2.490 ns       +2.224 ns
slew misses (all corners)          35 slow, 151    33 slow, 11 typ
                                   fast
clock slew                         met             152 ps, one pin
DRC / LVS / antennas               clean           clean
IR drop VSS / VDD                  0.17% / 0.15%   0.17% / 0.15%
power                              558.8 mW        560.3 mW
=================================  ==============  ==============

Sign-off of top_route_15
------------------------

`top_signoff_6` (commit f06f277, layout `top_route_15` of commit 43a5624,
on the partition views of `group_route_14`) passes 23 checks, DRC, LVS,
antennas, IR drop, equivalence, crossings, the bench, coverage and the RTL
comparison among them, and the clock-pin slew that failed in
`top_signoff_5` now passes.

::

  SIGNOFF FAIL tsd_top (not signed off): 23 passed; failed: gatesim, clocks;
  open: mutants, slack, electrical, levels
  figures: synth_cells=30948 power_mw=597.85 setup_slack_ns=-0.88523
  hold_slack_ns=-0.019931 timed_endpoints=33714

The clocks failure is the stale pending row of the clock-pin slew, since
removed. Setup misses by 0.885 ns on 219 endpoints (was 0.855 ns on 393),
now on paths from the partitions' cw_data pins through a writer's take into
its row bookkeeping; the read-select paths are gone. The flow's own
extraction read -0.569 ns at nominal capacitance, so the remaining gap to
the sign-off is about its slow-corner capacitance factor. Hold misses by
0.020 ns on four scan paths inside writer 8. The workload run from all ones
reads a restart figure of 604 core cycles for group 3 against 201 from the
stream, at gate level and in the partition's run alike, and is not yet
diagnosed.
