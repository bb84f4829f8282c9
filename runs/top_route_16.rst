Top round 16: the writers' bookkeeping a cycle late, and scan_mode buffered
=========================================================================

Run `top_signoff_6` (layout `top_route_15`) missed setup by 0.885 ns on 219
endpoints, all from the partitions' cw_data pins through a writer's take and
drop test into its row bits, records and confirmation. It also read 31 slew
pins over the limit on one net and a 0.32 pF load on the start-interval OR
tree, missed hold by 0.020 ns on four scan paths and read core_clk skew of
0.867 ns in the project's clock report.

Causes
------

- The partition's output arc into the top's load is long. Its view gives
  2.76 ns from core_clk to cw_data[194] at 202 fF, and the top had put a
  1.24 ns hold delay cell on the same stem:

  ::

     4  202.1783  1.2708  2.7611  5.5570 ^ u_group1/cw_data[194] (tsd_group)
     1   47.9359  0.3191  1.2432  6.8002 ^ hold35099/X (sg13g2_dlygate4sd3_1)
     ...
                                          -0.8852   slack (VIOLATED)

- The slew pins were all on scan_mode. The input is held by case analysis
  in both modes, and buffer_ports and repair_design pass over such an
  input, so one port drove the whole slot (3.1 ns at the port, 4.08 ns at
  a partition's antenna diode).
- The start-interval OR tree had gates driving routed wires of 0.23 to
  0.31 pF that the global-route estimate had read far lower.

Fixes
-----

- RTL (commit f497437): the writer registers the taken word's status,
  interval, codeword and drop test, and does its bookkeeping from that
  register a cycle after the bank write. The sequencer hands the writers
  the restart timer through a register of the same delay, so the recorded
  time is still that of the bank write. The bench passes every run at both
  levels with the same figures (restart worst 67%).
- Flow: scan_mode's case analysis is lifted around buffer_ports and
  repair_design; the bank lead drops from 0.3 to 0.2 ns; the global-route
  hold margin rises to 0.12 ns; wires over 800 um get repeaters at
  placement.
- The same repeater rule at the global-route repair added 1,374 buffers on
  routed lengths, and the setup repair after it stalled at -0.253 ns for 40
  minutes on the read address to the far capture registers
  (`top_grt_16`). A second global route from the same tree without it
  (`top_grt_16b`) reached -0.062 ns in minutes, and the rule now stays at
  placement (commit eb1b117).

Results
-------

=================  ========  ========  ==========  ===============================
run                grt       route     sign-off    note
=================  ========  ========  ==========  ===============================
top_route_15       +0.103    -0.569    -0.885      219 endpoints (top_signoff_6)
top_route_16       -0.440    -0.131    -0.442      4 endpoints, hold met (top_signoff_7)
top_route_16b      +0.226    +0.345    +0.061      none, hold +0.040 (top_signoff_9)
=================  ========  ========  ==========  ===============================

`top_signoff_7` passes 25 checks; hold passes at every corner in both
modes, and the mutants reach 26 of 30. Its four misses run from cw_data
interval bits through the drop test into the banks' A_MEN and A_WEN, behind
a 1.16 ns hold delay cell that the new book register asked for at the fast
corner on the shared stem:

::

     6  124.0055  0.7790  2.5586  5.3827 ^ u_group3/cw_data[40] (tsd_group)
     1   59.2271  0.3878  1.1620  6.5447 ^ g_track[12].u_writer/hold37284/X (sg13g2_dlygate4sd3_1)
     ...
                  0.0808  0.0005 10.6856 ^ u_bank12/u_sram/A_MEN (RM_IHPSG13_1P_256x48_c2_bm_bist)

The flow's own antenna check left one net of `top_route_16b` at a ratio of
237.6 against 200 after its five rounds (g_track[4].u_capture/net31003,
Metal2), and `top_signoff_8` failed its antenna item on that net while
meeting timing. A sixth round with the loop's commands, run from the saved
database, put in one diode and routed clean; the route script now allows
eight rounds. `top_signoff_9` on that layout passes 26 checks, DRC, LVS,
antennas and timing at every corner in both modes among them, and leaves
3 slew pins open (two in sequencer 1's maximum at 2.65 ns and one capture
gate at 2.508 ns, against 2.507) and the partition's level.

Not done: the partition's cw_data outputs still see only 15 fF in the
partition's own constraints, so its output drivers stay small; a realistic
load there, or a hold delay on the book register's own branch, would take
the rest of these paths. Neither has run.
