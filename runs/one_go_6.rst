One-go run 6
============

``make -j2 signoff`` from a clean clone of commit b38fd94, the RTL with
the lead at the mark check, cloned into an empty folder with ``build/``
linked to an empty folder, run as::

  make -j2 signoff NUM_CORES=11 GROUP_NUM_CORES=12 GROUP_SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record

It started at 17:13. Beside it ran the model's sweeps, the bench's
directed runs and sweeps on the bench of the same RTL, and a bench build
of the mutant-test branch.

Partition
---------

The partition (63,654 cells in synthesis, 63,528 in one-go run 5) reached
its views at 17:42. At global route it read -0.298 ns on grp_clk, against
-0.241 ns in one-go run 5. Its final stage read::

  worst slack max 0.22
  worst slack min 0.05
  Design area 1156196 um^2 74% utilization.
  clock grp_clk    8228 registers, insertion 2.223 to 2.577 ns, mean 2.402 ns, skew 0.354 ns
  clock core_clk    252 registers, insertion 1.441 to 1.642 ns, mean 1.520 ns, skew 0.201 ns

The make's sign-off of the partition, ``group_signoff_21`` (4 cores, ended
at 19:52), reads SIGNOFF PASS with 28 checks:

=====================================  ===========================================
figure                                 value
=====================================  ===========================================
setup, slow corner, func               +0.0896 ns
hold, fast corner, shift               +0.0374 ns
hold, fast corner, func                +0.0468 ns
clock skew, port skew                  0.566 ns, 0.383 ns
clock-pin slew                         78.8 ps
static IR drop                         0.314% (3.77 mV)
logic cells, registers                 59,870, 8,480
cell area, utilization                 1,156,196 um2, 73.7%
coverage, lines / branches             99.70% / 99.65%
mutants, all / control                 29 of 30, 18 of 20 (survivors 15, 90, 93)
bench runs                             64 s in all
=====================================  ===========================================

Survivor 15 is new: ``word_cost[1]`` of track 1's correlator stuck at 1
where slot 0's parity sum caps a window's cost (rtl/tsd_slot.sv:656). It
has no test yet. Survivors 90 and 93 have their reasons
(``runs/mutant_survivors.rst``). This sign-off ran on the bench of commit
b38fd94, which has ``grid_lead`` but not the three later cases.

Top
---

The top (34,014 cells in synthesis) was placed at 18:04 and its tree
built at 18:06. Global route (18:16) read core_clk -0.337 ns after its
repair and the group clocks +0.48 ns, with no overflow, and the route
(18:43) ended with no violation. The ECO
(18:43 to 19:09) buffered 41 long nets, inserted 12 hold buffers, routed
14 clock nets at twice the spacing and left 108 new or resized cells; its
final stage read setup +0.002 ns on core_clk (the aligner's decision path
from first_select_track into active[9]) and hold +0.03 ns.

The make's top sign-off on that layout (``top_signoff_19``) failed its
electrical check::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst g_track[13].u_capture/_25_/A 2.544 ns (at most 2.507), g_track[13].u_capture/_23_/Y 2.542 ns (at most 2.507)

Its other checks up to then passed (slack 42 of 42, corners, parasitics,
placement, equivalence, crossings, structure, antenna, size). The net is
track 13's capture chain, an sg13g2_o21ai_1 driving 583 um. The ECO had
judged it on its old route under 1.50 ns, then routed every net again.
That sign-off and the make were stopped at 19:53, after the partition's
sign-off had ended, and the top went on from the ECO's database with the
fix stage of commit 990cc96.

Fix stage and the fixed top
---------------------------

Commit 990cc96 adds the stage ``5_4_fix`` (``flow/tsd_top/fix.tcl``)
between the ECO and the final stage. It was tried first on a copy of the
ECO's database, where the resizer's ``insert_buffer`` stopped on EST-0104
(inconsistent parasitics state) both after the extracted parasitics were
read and in a session of its own, so the stage makes its buffer in the
database. A clone of that commit, with ``build/`` on a copy of this run's
build, ran ``make top-final`` (19:52, every stage up to the ECO up to
date) and ``make signoff-top SIGNOFF_FLAGS="--record -j 11"`` (from
20:02). The stage found the one net, split it with a sg13g2_buf_4 at
(1123.1, 1368.3) um, routed its two nets with 0 violations after four
passes of the router (total wire length 5,735,821 um against 5,735,833),
and read no net over the limit after. Run on the unfixed database with an
empty list of nets, its check failed as it should::

  fix 5_4_after: g_track[13].u_capture/_02_ at 2.5436 ns
  Error: fix.tcl, 200 fix: 1 nets still over the slew limit

That layout, ``top_fix_1``, passed electrical (19 of 19), slack (42 of
42) and every check up to coverage in ``top_signoff_20``, but failed its
routing check with 14,412 Metal2, 2,297 Metal3 and 1,057 Metal4
minimum-area violations and 9 Metal2 spacing ones: the stage had written
its database after its own check's extraction, which drops the wires'
patches. That sign-off was stopped at 20:48. Commit 0f67a71 writes the
database ahead of the extraction, and the same clone, brought to that
commit, ran the stage, the final stage and ``make signoff-top`` again
(from 20:48): layout ``top_fix_2``, sign-off ``top_signoff_21``.

The project's scripts ran on ``top_fix_2`` and ``group_onego_6`` beside
the top's sign-off, with the partition's parasitics from
``group_signoff_21``, and gave the same figures on ``top_fix_1``. Scan
shift passed through all 24 chains and the four-state reset passed. Flat
timing passed at the fast corner in func (core_clk +2.386 ns, hold +0.033
ns) and in shift at both corners (scan_clk +1.465 and +6.187 ns, hold
+0.161 and +0.000 ns), and failed in func at the slow corner: core_clk
-0.019 ns on out_ready into ``u_output_buffer/out_data[20]``, whose D
input carries a 0.663 ns delay cell (``hold39386``) from the ECO's hold
repair, with the capturing register's clock 0.36 ns earlier than the
reference register's. The clock report passed at the fast corner and
failed at the slow one, where core_clk's skew is 0.897 ns (3.607 to 4.503
ns) against 0.8, from ``g_track[12].u_writer/record_replace_b`` to a FIFO
register of group 1. The partition's core_clk came out 0.17 ns later on
average than in one-go run 5, and 0.25 ns later at its latest register.
``make views`` and ``make handoff-check`` (24 comparisons a level) passed,
and the views are listed in ``runs/views_onego_6.rst``.

The top's sign-off on ``top_fix_2``, ``top_signoff_21`` (20:57 to
22:41), reads SIGNOFF FAIL with 27 checks passed and three failed:

=====================================  ===========================================
figure                                 value
=====================================  ===========================================
setup, slow corner                     +0.0021 ns
hold                                   +0.0333 ns
clock-pin slew, port skew              123.9 ps, 0.352 ns
static IR drop                         0.255% (3.06 mV)
logic cells, synthesized               31,633, 33,994
cell area, utilization                 907,554 um2, 62.2%
coverage, lines / branches             99.40% / 98.26%
mutants, all / control                 28 of 30, 14 of 20
bench runs                             84 s in all
=====================================  ===========================================

Its drc check stopped on ``klayout exited with -9: no output``: the
kernel's log shows three klayout processes of 11 to 18 GB killed for want
of memory, while the sign-off ran at ``-j 13`` beside the project's flat
timing. Its lvs check failed on ``inside/tsd_group: nothing shows that
this macro is clean``, and levels on ``tsd_group: no run of its own has
judged this GDS``, because the partition's sign-off ran in the one-go
run's build and not in this one. The layout itself is not shown faulty by
any of them, but the top is not signed off. The mutants check left 21 and
28 among all modules and 96, 97, 103, 104, 106 and 109 in control logic;
28, 96 and 103 sit in the lead rule's own-grid and settled terms, and 28,
96, 97, 103 and 104 have no test yet.

With ``group_signoff_21`` copied into the build, ``signoff run
signoff/tsd_top.toml -j 4 --only lock,design,levels,lvs --out
build/top_lvs6`` (22:42 to 23:05) read SIGNOFF PARTIAL with lvs 11 of 11
and levels 1 of 1 passed. DRC has not been run again on ``top_fix_2``.

Skew stage and the balanced top
-------------------------------

The flat clock report of ``top_fix_2`` (core_clk skew 0.897 ns against
0.8) was read branch by branch on the same parasitics. The whole local
tree of lane tap 12 (the writer and capture of track 12, the input
registers of chain 20 and the sequencer of group 3) came 0.10 to 0.15 ns
ahead of every other tap, and the partitions' registers came after every
register of the top: groups 0 and 1 up to 4.456 and 4.503 ns against the
top's latest at 4.203 ns. The flat setup miss (-0.019 ns) was out_ready
into ``u_output_buffer/out_data[20]`` behind a 0.663 ns hold cell; the
flat constraints refer core_clk's port budgets to a mean that includes
the partitions' registers, 0.04 ns later than the top's own, which is
why the sign-off read +0.021 ns there and the flat timing -0.019 ns.

Commit e238636 adds the stage ``5_5_skew`` (``flow/tsd_top/skew.tcl``,
``make top-skew``) between the fix stage and the final stage. It extracts
both corners as the sign-off does and reads the constraints again, then
in a first session:

- takes from each partition whose latest register (pin arrival plus the
  view's core_clk latency, plus 0.10 ns by which the view read under the
  flat report in this run) is more than 0.10 ns after the top's latest
  register the largest delay cell of its pin chain that leaves it no
  earlier than that register;
- puts the smallest delay cell that brings it within 0.70 ns of the new
  latest sink ahead of each tap branch that starts earlier than that;
- gives each hold cell on a path within 0.10 ns of the setup limit the
  next smaller delay cell;

each only where the setup and hold slack of the registers that move
allow it. A second session makes the edits in the database, places only
the changed cells, routes only their nets, and fails unless the route is
clean, the skew it reads is within 0.75 ns, and setup and hold are no
worse than before.

In a clone of e238636 with ``build/`` on a copy of ``top_fix_2``'s build,
``make top-skew`` (00:50 to 01:01) read a skew of 0.902 ns before and
made eight edits: one sg13g2_buf_2 (0.135 to 0.144 ns) out of each
partition's pin chain, an sg13g2_buf_2 ahead of tap 12's tree, and
sg13g2_dlygate4sd2_1 in place of the sg13g2_dlygate4sd3_1 hold cells of
``out_data[20]``, ``[21]`` and ``[22]``. Twelve nets were routed again
with no violation. After, it read::

  skew after: top registers 3.712 to 4.203 ns, all sinks 3.712 to 4.391 ns, skew 0.679 ns
  skew after: worst setup 0.0021 ns, worst hold 0.0105 ns

Run on ``top_fix_2`` with a list of no edits, its check failed as it
should::

  skew after: top registers 3.607 to 4.203 ns, all sinks 3.607 to 4.509 ns, skew 0.902 ns
  Error: skew.tcl, 449 skew: skew 0.902 ns

``make top-views`` then wrote the final stage, GDS and views of the new
layout, ``top_skew_1``, and ``make signoff-top SIGNOFF_FLAGS="--record -j
6"`` judged it as ``top_signoff_23`` with ``group_signoff_21`` in the same
build.

The project's scripts on ``top_skew_1`` and ``group_onego_6``, with the
sign-offs' parasitics, all pass:

=====================================  ===========================================
script                                 result
=====================================  ===========================================
clock report, slow corner              core_clk 3.712 to 4.386 ns, skew 0.673 ns; group clocks 0.357 ns
clock report, fast corner              core_clk 1.575 to 1.914 ns, skew 0.339 ns; group clocks 0.175 ns
flat timing, func, slow                core_clk +0.002 ns, group clocks +0.09 ns; hold +0.161 ns
flat timing, func, fast                core_clk +2.429 ns; hold +0.033 ns (core_clk), +0.047 ns (group clocks)
flat timing, shift, slow and fast      scan_clk +1.464 and +6.187 ns; hold +0.161 and +0.000 ns
scan shift, four-state reset           pass (24 chains), pass
=====================================  ===========================================

``top_signoff_23`` (01:07 to 03:00, ``-j 6``, on the bench of commit
e238636) reads SIGNOFF PASS with 30 checks, among them drc (3 of 3) and
lvs (11 of 11) with ``group_signoff_21`` in the same build:

=====================================  ===========================================
figure                                 value
=====================================  ===========================================
setup, slow corner                     +0.0021 ns (func), +2.0445 ns (shift)
hold                                   +0.0333 ns (fast corner, both modes)
clock-pin slew, port skew              123.9 ps, 0.228 ns
static IR drop                         0.255% (3.06 mV)
logic cells, synthesized               31,633, 33,994
cell area, utilization                 907,521 um2, 62.2%
coverage, lines / branches             99.40% / 98.26%
mutants, all / control                 28 of 30, 14 of 20
bench runs                             84 s in all
=====================================  ===========================================

Its mutants check left the same survivors as ``top_signoff_21`` (21, 28,
96, 97, 103, 104, 106 and 109), since its bench is that of commit
0f67a71. The cases run's plays that kill 96 and 97 came after it
(``runs/mutant_survivors.rst``).

A whole sign-off of ``top_fix_2`` with the partition's run in its build,
``top_signoff_22`` (from 00:11, ``-j 8``), passed 26 checks, lvs among
them, and was stopped at 01:36 during its drc, when the sign-off of
``top_skew_1`` began its own and the two would not have fitted in memory
together. DRC of ``top_fix_2`` was therefore never judged; that layout is
superseded by ``top_skew_1``.
