One-go run 5
============

``make -j2 signoff`` from a clean clone of commit 06ff6e0, whose RTL is
that of commit 9d4a16f (main's RTL), cloned into an empty folder with
``build/`` linked to an empty folder, run as::

  make -j2 signoff NUM_CORES=8 GROUP_NUM_CORES=8 GROUP_SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record

It started at 08:16. Beside it ran a bench build and the workload sweep
(run record "Restart sweep on the mends after one-go run 3"), and two
mutant checks of the partition (``--only lock,design,bench,mutants``, on
commit 06ff6e0 and on the bench with the new cases).

Partition
---------

The partition (63,528 cells in synthesis, 63,057 in one-go run 4) reached
its views at 09:22. Its final stage read::

  worst slack max 0.23
  worst slack min 0.04
  Design area 1155860 um^2 74% utilization.
  clock grp_clk    8212 registers, insertion 2.193 to 2.575 ns, mean 2.371 ns, skew 0.382 ns
  clock core_clk    252 registers, insertion 1.291 to 1.389 ns, mean 1.353 ns, skew 0.098 ns

The make's sign-off of the partition, ``group_signoff_20`` (4 cores, ended
at 12:16), reads SIGNOFF PASS with 28 checks:

=====================================  ===========================================
figure                                 value
=====================================  ===========================================
setup, slow corner, func               +0.0757 ns (a correlator word cost into a slot's doubt)
hold, fast corner, shift               +0.0337 ns (scan_in into a framer word)
hold, fast corner, func                +0.0348 ns
clock skew, port skew                  0.373 ns, 0.197 ns (scan_clk, slow)
clock-pin slew                         66.4 ps (typical corner)
static IR drop                         0.295% (3.54 mV)
logic cells, registers                 59,776, 8,464
cell area, utilization                 1,155,860 um2, 73.6%
coverage, lines / branches             99.7% / 99.6%
mutants, all / control                 28 of 30 (93.3%), 14 of 20 (70.0%)
=====================================  ===========================================

Its mutants check left survivors 7, 26, 90, 92, 93, 99, 101 and 109, the
same draw as the mutants check on commit 06ff6e0. The bench has since had
three new cases, which kill 7, 26, 92, 99, 101 and 109 on their
hand-applied mutants, and 90 and 93 are equivalent by their reasons (run
record "Mutant survivors, bench", the two sections on commit 06ff6e0).

Top
---

The top (33,994 cells in synthesis) was floorplanned on the partition's
views at 09:22, placed at 09:55 and given its clock tree at 09:58. The
tree stage ended with core_clk at -0.031 ns (a late read capture into the
aligner), and global routing at 10:22 with no overflow and core_clk at
-0.158 ns on the input budgets of out_ready and cmd_valid. Detailed
routing ended at 11:28 with no violation. The ECO read -0.276 ns and
-0.07 ns of hold on the routed database, repaired them on extracted
parasitics (6 resized cells, 1 setup and 10 hold buffers, 42 long nets
buffered, 14 clock nets at twice the spacing) and routed again by 12:34.
The final stage read::

  worst slack max 0.20
  worst slack min 0.01
  Design area 8428589 um^2 62% utilization.

The views were written at 12:37. The make's sign-off of the top,
``top_signoff_18`` (all cores once the partition's had ended), read SIGNOFF
PASS with 30 checks at 13:48:

=====================================  ===========================================
figure                                 value
=====================================  ===========================================
setup, slow corner, func               +0.2453 ns (partition 0's cw_data into bank 2's A_WEN)
hold, fast corner, func and shift      +0.0068 ns (a bank writer's record_time_a into confirm_time_q, scan input)
clock-pin slew, port skew              105.7 ps (typical), 0.154 ns (core_clk, slow)
worst slew, worst load                 2.466 ns against 2.507, 273 fF against 300
static IR drop                         0.255% (3.06 mV)
logic cells, registers                 31,633, 6,710 (33,994 in synthesis)
coverage, lines / branches             99.4% / 98.2%
mutants, all / control                 26 of 30, 17 of 20
timed endpoints, excepted              39,615, 206
=====================================  ===========================================

Its mutants check left survivors 12, 21, 28, 30, 102, 104 and 107. 21 (the
first reset stage never reset) and 102 (the tag compare of a returned bank
word, numbered 103 in earlier draws) have their reasons in the run record
"Mutant survivors, bench"; 12, 28, 30, 104 and 107 have neither a test nor
a reason yet (``signoff/pending``, ``top_mutants_main``). The record item
wrote 15 figures to ``runs/signoff.csv``.

Project scripts
---------------

The make then ran the project's own checks on the same build and ended
at 14:10 with no error. The same checks had also been run by hand on the
build during the top's sign-off, and their tables equal the make's:

==============================  =================================================
check                           result
==============================  =================================================
scan shift, 24 chains           pass (chains 2,052 to 2,054 flops in the partition, 252 on its core_clk, 1,677 to 1,678 in the top)
four-state reset                pass
flat timing, func, slow         core_clk +0.228 ns, group clocks +0.076 ns, hold +0.106 / +0.189 ns
flat timing, func, fast         core_clk hold +0.007 ns, group clocks hold +0.035 ns
flat timing, shift, slow        scan_clk +1.143 ns, hold +0.106 ns
flat timing, shift, fast        scan_clk +6.098 ns, hold +0.007 ns
clock report, slow              core_clk 3.624 to 4.264 ns (skew 0.640), group clocks 2.274 to 2.666 ns (0.392)
clock report, fast              core_clk 1.541 to 1.852 ns (skew 0.311), group clocks 0.980 to 1.152 ns (0.171)
==============================  =================================================

``make views`` and ``make handoff-check`` were run on the same build after
the views: the hand-off constraints agree with the project's on every
port, 24 comparisons a level (top shift hold at the fast corner +0.0029 ns
in both). The views are listed in ``runs/views_onego_5.rst``. The pictures
are ``doc/images/tsd_top.png`` (``scripts/top_picture.py``) and
``doc/images/tsd_group.png`` (``scripts/layout_picture.py``), and excerpts
of the reports are in ``runs/one_go_5_reports.txt``.

What was not run: a whole sign-off on the bench with the three later cases
(only the partition's bench and mutants checks, ``signoff_new_bench``),
and ``signoff run --release``.
