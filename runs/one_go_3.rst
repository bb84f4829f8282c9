One-go run 3
============

The one new layout of both levels on main's RTL (the six mends after
release 1.1 and the timing views' fix): ``make -j2 signoff`` from a clean
clone of commit 67c6b5e, cloned into an empty folder with ``build/``
linked to an empty folder, run as::

  make -j2 signoff NUM_CORES=10 GROUP_NUM_CORES=8 GROUP_SIGNOFF_CORES=2 SIGNOFF_FLAGS=--record

It started at 18:55 in one invocation. The partition took 43 minutes to
its views (19:37). The top took 33 minutes
from its floorplan to the end of placement (20:11), 3 for the clock tree,
1 for the shift stage, 12 for global routing (20:26), 40 for detailed
routing (21:06) and 51 for the ECO (21:57), and its views were written at
21:59, 3 h 5 min after the start, beside the partition's sign-off on two
cores and bench builds and runs.

Partition
---------

The partition's final stage read setup +0.545 ns (grp_clk) and hold
+0.06 ns. Each of its views has 304 arcs related to scan_clk, and
``scripts/check_view_arcs.py`` passed each of them in the flow.

The make's sign-off of the partition (group_signoff_17, bench of commit
67c6b5e) passed 26 checks and failed two:

- mutants: control 65% (13 of 20) against at least 70%, with the
  survivors of the check on commit 7b2bad1 (1, 15, 19, 30, 91, 92, 95,
  99, 105, 108, 109), for which the bench had no test yet;
- gatesim: ``test=allstop`` on the final netlist from all ones failed as
  not made (``ERROR track 6: random data reached the threshold or its
  first mark was weak, so its first confirmed interval is not known``).
  The synthesized netlist passed the same start. Both released the same
  intervals, but Verilator's ``$urandom`` stream follows the order of the
  processes, which differs between netlists, and gave the final netlist's
  bench one false hit more in its data (8 against 7). On RTL, 25 of
  seeds 1 to 100 (``+seed=N +verilator+rand+reset+1``) failed the load
  step's release check in the same way.

While the top was built, the bench took tests for the partition's
survivors (merges d4d89c2 and 02e1400: the case ``slot_rules`` of the
cases run and a last restart of the restart run that holds group 1's
tracks in slot 1; rows in ``runs/mutant_survivors.rst``), and the allstop
run's load step now keeps its watched tracks clear of false hits and
weak marks, so that its check is made at every seed (merge 2db1cd5; the
25 seeds pass, seed 63 still fails an earlier check of RESTART_LATENCY
against the stream, 504 against 278 core cycles). None of these commits
changes the RTL, the flow, the constraints or the sign-off configuration
(``git diff 67c6b5e 2db1cd5`` touches only the bench, the reference
model's case files and run records). The partition's layout was therefore
signed off again from a clone of commit 2db1cd5 whose ``build/tsd_group``
is this run's (``signoff run signoff/tsd_group.toml -j 4 --record``,
group_signoff_18): SIGNOFF PASS with 28 checks (the
record check is not applicable at the partition and wrote its 15 figures
to ``runs/signoff.csv``), among them gate simulation (22 items), setup
+0.426 ns and hold +0.025 ns, IR 0.289%, 58,833 synthesized cells, and
mutants at 30 of 30 and 17 of 20 in control logic. Its survivors 91, 95 and
109 are the three that ``runs/mutant_survivors.rst`` gives as equivalent
(91 by a k-induction proof at the module, 95 and 109 by reasoning). It
ran from 21:54 to 23:11 on four cores.

Top
---

The clock tree stage ended with core_clk at -0.050 ns after its setup
repair (-1.134 ns before it, on the aligner's returned word into the
output buffer's entry gates) and hold at +0.10 ns. Global routing ended
with no overflow and core_clk at -0.004 ns on its estimates. Detailed
routing ended with no violation after three antenna rounds (407, 34 and 2
diodes). The ECO removed 2 of the tree stage's hold buffers from paths
short of setup (extracted +0.001 ns to +0.045 ns), buffered 36 long nets,
routed 8 clock nets at twice the spacing and every net again with no
overflow and no violation::

  ECO: 86 new or resized cells
  ECO: global route overflow 0 tracks, at most 0 in a gcell
  ECO: 0 routing violations after the detailed route

The final stage read +0.104 ns of setup and +0.04 ns of hold. Each top
view has 367 arcs related to scan_clk.

The make started its sign-off of the top at 21:59 with the bench of commit
67c6b5e, whose allstop run can fail as not made in gate simulation. It was
stopped, and the top was signed off from the clone of commit 2db1cd5 whose
``build/tsd_top`` and ``build/tsd_group`` are this run's (``signoff run
signoff/tsd_top.toml --record``, top_signoff_16). It passed 26 checks
(the others not applicable), among them slack, electrical, clocks,
routing, antenna, IR, equivalence, gate simulation (24 items) and mutants
(survivors 21, 103 and 108, as in CI). At 22:32, with the partition's
sign-off on four cores and a CI run beside it, the machine ran out of
memory. Between 22:24 and 22:38 the kernel killed four KLayout DRC
processes of the two sign-offs (8.9 to 12.0 GB each) and the top's
sign-off itself (8.1 GB), so the top's LVS, DRC and record check did not
end and the run gave no verdict. The partition's sign-off ended with its
DRC deck run whole (862 rules) and passed. Its worst slacks, read from its reports:

======  =====  ==========  ===========
mode    corner setup (ns)  hold (ns)
======  =====  ==========  ===========
func    slow   +0.1042     +0.2152
func    typ    +1.6948     +0.1203
func    fast   +2.4868     +0.0341
shift   slow   +1.2760     +0.2152
shift   typ    +4.4092     +0.1203
shift   fast   +6.1853     +0.0341
======  =====  ==========  ===========

Its worst slew is 0.436 ns against 0.595 at a bank's address input and
its worst load 289 fF against 300 at a bank writer's output, and the
static drop in the IR tool's log is 0.15% on VDD (1.81 mV) and 0.14% on VSS. The same sign-off
was started again at 23:39 with nothing else on the machine
(top_signoff_17, ``--out build/signoff_top2``) and read SIGNOFF PASS at
00:40 with 30 checks (frozen, rebuilt, faults and record not applicable;
the record check wrote its 15 figures to ``runs/signoff.csv``): the same
slacks, DRC (862 rules, 58 minutes), LVS (406,412 instances, 45,909 nets
and 231 ports compared), clocks (clock-pin slew 120.6 ps against 150),
electrical, IR (0.185%, 2.22 mV), gate simulation and mutants (29 of 30,
18 of 20, survivors 21, 103 and 108). Its excerpts are in
``runs/top_signoff_17_reports.txt``.

The project's scripts on the same layouts: scan shift passed through every
chain and the four-state reset passed (both in the make, after its
stopped sign-off). Flat timing and the clock report need the sign-off's
parasitics, so the make's runs of them failed on the missing files
(``FAIL: missing build/signoff_top/parasitics/slow_1p08V_125C.spef``),
and they were run again in the clone once the sign-off had extracted
them. Flat timing passed in both modes at both corners:

======  ======  ================  ===============
mode    corner  setup (ns)        hold (ns)
======  ======  ================  ===============
func    slow    +0.104 core_clk,  +0.215
                +0.441 grp_clk
func    fast    +2.470            +0.034 core_clk,
                                  +0.048 grp_clk
shift   slow    +1.216            +0.215
shift   fast    +6.127            +0.034
======  ======  ================  ===============

The clock report passed at the slow corner (core_clk 3.683 to 4.465 ns,
skew 0.782 ns against 0.8; group clocks 2.264 to 2.623 ns, 0.358 ns) and
at the fast corner (core_clk 1.583 to 2.008 ns, 0.425 ns; group clocks
0.146 ns). ``make views`` built the views of both levels from this run's
databases (``runs/views_onego_3.rst``), and ``make handoff-check`` passed
24 comparisons at each level (the stand-alone constraints against the
project's own, both modes, three corners).
