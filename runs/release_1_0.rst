Release 1.0 run
===============

Release 1.0 was built by ``make -j2 signoff NUM_CORES=8`` in a clean clone
of branch ``release-1.0`` with ``build/`` linked to an empty folder, then
``signoff run --release`` on each level. Every figure of the README's
table comes from this run.

The first invocation, at commit 4cd9e09, built the partition and signed it
off (SIGNOFF PASS, 29 checks), then stopped in the top's global route
stage on a crash of the global router::

  buffer chains: 8 rebuffer cells removed
  Signal 11 received
   2# grt::GlobalRouter::removeNet(odb::dbNet*)
   4# odb::dbNet::mergeNet(odb::dbNet*)
   5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

The netlist up to that point equalled run top_route_20's (setup +0.161 ns
after the stage's repair, as there), where the same removal had passed.
Commit bd765cf leaves the rebuffer chains in at that stage, and
``make -j2 signoff`` was started again on the same build folder. Every stage
ahead of the global route was taken from the first invocation unchanged,
since no input of theirs changed, and the partition's sign-off ran again.

Partition
---------

The partition's layout (run group_route_19, commit 4cd9e09) equals that of
group_route_18 in every sign-off figure. Its sign-off, in the first
invocation (group_signoff_11, commit 4cd9e09) and in the second
(group_signoff_12, commit bd765cf), and ``signoff run --release``
after it (group_release_1) both read::

  SIGNOFF PASS tsd_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  figures: bench_drain_words_per_kcycle=1000 bench_restart_worst_pct=67 synth_cells=58095
    die_area_um2=1.5959e+06 core_area_um2=1.5695e+06 cell_area_um2=1.0599e+06
    wire_length_um=2.5558e+06 power_mw=135.67 period_ns=7.518
    setup_slack_ns=0.41283 hold_slack_ns=0.011104 timed_endpoints=47027

The partition's sign-off beside the top's build took every core in the
first invocation, and the top's placement then ran at about 2.3 threads of
8; the Makefile now gives it 6 cores.

Top route
---------

The top's route stage (layout top_route_22) ended with no router
violation and no antenna violation. Its rounds found 357, 34 and 5 nets
breaking the antenna rule, and the third split three gate pins by
buffers, in the same round as the other nets' diodes. After the route that
followed, the stage's own check found each split buffer's input unreached
by its net's wire, as on chain_in[499] in top_route_20::

  open pin: chain_in\[312\] at g_track\[9\].u_capture/antenna_split36659/A
  open pin: chain_in\[345\] at g_track\[8\].u_capture/antenna_split36660/A
  open pin: chain_in\[680\] at g_track\[1\].u_capture/antenna_split36661/A

The three nets lost their wires and were routed again, and the check then
found no open pin. The open after a split is therefore repeatable. Why
the route after the split leaves the buffer's input unreached was not
traced; the check and the reroute cover it.

Top ECO
-------

The ECO stage read the extraction of top_route_22 at setup -0.456 ns on
core_clk (TNS -0.856 ns), again into the banks through tree-stage hold
buffers, and removed four of them::

  hold buffer hold35558 removed: hold slack 0.545 ns, delay 0.249 ns
  hold buffer hold35596 removed: hold slack 0.594 ns, delay 0.249 ns
  hold buffer hold36242 removed: hold slack 0.347 ns, delay 0.243 ns
  hold buffer hold35420 removed: hold slack 0.551 ns, delay 0.243 ns
  setup core_clk   WNS    0.122 ns  TNS      0.000 ns

Hold repair then put in 7 buffers (28 new or resized cells in all), and
the stage began to route all 44,294 signal nets again.

Not finished
------------

The work was landed while the ECO stage's detailed route ran, at the end
of the session's time, so the run was stopped there. The top has no
6_final layout, views, sign-off or release run from this run, and flat
timing, the clock report and the scan and four-state runs were not run on
it. No picture was drawn of top_route_22, which has no GDS; the README's
picture is of top_route_20, the newest top layout with one. Every stage
through 5_2_route of this run is deterministic at 8
threads; ``make -j2 signoff NUM_CORES=8`` at this commit rebuilds them.
