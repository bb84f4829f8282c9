==============================
Top round 18 on the frozen RTL
==============================

The build folder was empty at the start of this round, so both levels
were built again. The partition (``group_route_17``) repeats the flow and
RTL of ``group_route_16`` and signed off with only its cell bound open
(``group_signoff_8``). The top was first built on commit c845037, whose
join rule put a reduction of the active tracks' ahead bits in front of the
joiners. Placement read -0.426 ns on the aligner's decision paths, 0.48 ns
worse than ``top_place_16``, and after the tree the worst path ran from
``status_exact`` to ``rc[1]`` with its launch on clock tap 8 and its
capture on tap 7. The two taps part at the trunk's root, so on-chip
variation counted on 3.8 ns of clock path::

  u_aligner/status_exact  clock 4.843 ns  (tap 8, late)
  u_aligner/rc[1]         clock 4.375 ns  (tap 7, early, with CRPR 0.109)
  slack -0.426 ns

Global route read -1.030 ns and its repair made no progress for 10
minutes, so the run was stopped. The join hold now comes from a register
(commit c474af8) and the aligner and output buffer stay whole on the tap
nearest their middle (commit ef24d94).

========================  ==============  ==============
stage                     c845037         ef24d94
========================  ==============  ==============
placement (ideal clock)   -0.426 ns       +0.051 ns
clock tree, after repair  -0.426 ns       -0.022 ns
global route, repaired    stopped         +0.150 ns
detailed route            not run         0 violations
========================  ==============  ==============

The route's antenna rounds found 318, 49, 16, 5, 4, 4, 1 and 1 nets, and
``chain_in[582]`` was left on Metal2 at a ratio of 464.89, because
repair_antennas placed no diode for it. The sign-off ``top_signoff_10``
then failed on four small items::

  fail setup/func/slow: -0.050914 ns, u_group2/cw_data[140] to u_bank10/u_sram/A_MEN
  fail removal/shift/fast: -0.02542 ns, rst_n to u_core_reset_sync/stage1/RESET_B
  fail nets: chain_in[582] on Metal2 (ratio 464.89, at most 200.00)
  fail capacitance: g_track[9].u_writer/join_now Q 322.9 fF (at most 300)

The ECO stage repaired the setup endpoint (+0.132 ns on extracted
parasitics, 39 buffers and one upsizing) and the capacitance pin, but its
detailed route stopped on off-grid jogs of the main route (DRT-1010), at
bank pins in twelve rounds (``top_eco_2``) and at partition pins once the
1,904 nets on bank pins were routed from the start (``top_eco_3``). The
reset delay cell and the diodes of that stage were therefore not routed
or checked.

Flat timing on both routed netlists with their parasitics passes
everywhere, and the soft-bit hold miss of round 16 is gone::

  func slow   core_clk +0.198 / hold +0.207   grp_clk +0.515 / hold +0.182
  shift slow  scan_clk +2.326 / hold +0.182
  shift fast  scan_clk +6.326 / hold +0.032

The clock report still misses core_clk skew at the slow corner::

  core_clk  7396 sinks  3.532 to 4.360 ns  skew 0.828  limit 0.8/5.1  over
    earliest g_track[4].u_writer/record_interval_a[0] (gated)
    latest   u_group1/gen_track[1].u_fifo/read_data[25]
  core_clk fast  skew 0.380  ok;  group clocks 0.322 (slow)

The scan shift simulation of all 24 chains and the four-state run pass on
these netlists. Not run in this round: the partition's whole sign-off
after commit c474af8, which its levels item needs.
