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

The top (27,293 cells in synthesis) was floorplanned on the partition's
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

The views were written at 12:37, and the make's sign-off of the top,
``top_signoff_18``, started then.
