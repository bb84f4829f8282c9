One-go run 4
============

``make -j2 signoff`` from a clean clone of commit f593658, cloned into an
empty folder with ``build/`` linked to an empty folder, run as::

  make -j2 signoff NUM_CORES=8 GROUP_NUM_CORES=8 GROUP_SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record

It started at 05:23 and was stopped at 07:13, in the top's global
routing, because the restart sweep on the same RTL had found eight seeds
one interval late (run record "Restart sweep on the mends after one-go
run 3"). Its RTL is therefore not main's: commit 9d4a16f changed the
partition's candidate guard after it. Nothing of this run is signed off.

The partition reached its views at 06:21 (58 minutes, beside bench builds
and a mutant run). Its final stage read::

  worst slack max 0.43
  worst slack min 0.03
  Design area 1145492 um^2 73% utilization.

with 63,057 cells in synthesis (58,833 in one-go run 3). The worst path
runs from a slot's check register into its FIFO's entry gate (+0.426 ns).
The routed partition is drawn in ``doc/images/tsd_group_onego_4.png``
(``scripts/layout_picture.py``), and excerpts of both levels' reports are
in ``runs/one_go_4_reports.txt``.

The make's partition sign-off passed lock, design, size, structure,
antenna, lvs, equiv and placement before it was stopped. DRC, timing,
gate simulation, coverage and mutants had not ended.

The top (33,994 cells in synthesis, 31,699 in one-go run 3) ended its
clock tree at 07:07 with core_clk at -0.620 ns before the tree stage's
setup repair (out_ready into the output buffer's data registers) and
+0.106 ns after it, and hold +0.01 ns; the shift stage ended with hold
+0.10 ns. Routing was not reached.

A trial of the partition on the first mends (commit 0fad21d,
``group_trial_1``) had ended with setup +0.48 ns and hold +0.04 ns at the
same utilization.
