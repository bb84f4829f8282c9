run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_1,tsd_group,46029e8,synthesis,,,,,,,first flat synthesis at NUM_PHASES 7: 47750 cells 7589 flops; 5 gives 38657 and 9 gives 57253
synth_2,tsd_group,be568fd,synthesis,,,,,,725354,NUM_PHASES 5 in the flow's synthesis: 52160 cells (49888 logic) 6984 flops
group_place_1,tsd_group,e2d6384,placement,-0.306,-14.066,,,,1181443,grp_clk worst from correlator history through acquisition into the trellis; core_clk +1.075; crossings +0.052
top_place_1,tsd_top,e2d6384,placement,0.076,0.000,,,,766142,core_clk worst; grp_clk0-3 +0.158 to +0.773; crossings +0.895; partition views from a first clock tree
group_place_2,tsd_group,958b64c,placement,0.056,0.000,,,,883640,tall outline 696 x 2121 um on the RTL with the trellis from registers (108edac); core_clk +0.913; crossings +1.493
group_cts_1,tsd_group,958b64c,clock tree,0.046,0.000,0.060,,,970437,grp_clk 2.169 to 2.470 ns (skew 0.301); core_clk 1.262 to 1.463 ns (skew 0.201); an attempt with repair_clock_nets gave skew 1.405 ns
group_grt_1,tsd_group,958b64c,global route,-0.198,-0.459,0.050,0,,973309,-0.710 ns before repair on global-route parasitics; Metal2 75% used; one antenna left on grp_lock to the core-side synchronizer
group_route_1,tsd_group,958b64c,detailed route,0.264,0.000,0.040,0,0,973315,extracted; sign-off shift hold -0.076 ns at grp_soft inputs and removal -0.023 ns at the reset synchronizers; functional mode met at every corner
group_signoff_1,tsd_group,71bce9a,sign-off,0.011,,-0.076,,0,973310,FAIL: shift hold and removal; bench and power ran core_clk at the group period; merged Gray bit unlisted; coverage 89.95% branches; mutants 8 of 30; gatesim restart over budget; DRC and LVS pass
group_route_2,tsd_group,71bce9a,detailed route,0.279,0.000,0.040,0,0,973654,hold repair also against shift's input minimum and a delay cell on grp_rst_n; crossings +0.927; grp_clk 2.109 to 2.412 ns (skew 0.302); core_clk 1.253 to 1.451 ns (skew 0.198)
group_signoff_2,tsd_group,7cc78c4,sign-off,0.028,,0.033,,0,973654,FAIL with every miss pending: coverage 89.95% branches, mutants 8 of 30 and 9 of 20, gatesim restart 115% on the synthesized netlist; slack 42 of 42, DRC, LVS, IR 0.26% pass
group_eco_1,tsd_group,4e79f80,ECO,0.279,0.000,0.040,,221457,,nothing to repair; the router took up the whole design and stopped with DRT-1010 on the east-edge pin wires; stage taken out of the flow
top_cts_1,tsd_top,6900614,clock tree,0.056,0.000,0.050,,,,first slot and views; tree builder skipped every lane tap (CTS-0105); top registers 1.53 to 5.23 ns
top_cts_2,tsd_top,3710b28,clock tree,0.055,0.000,0.040,,,,per-branch balance; top registers 3.64 to 4.05 ns; partitions' registers 3.83 to 3.90 ns; banks 0.6 ns ahead
top_grt_1,tsd_top,6900614,global route,,,,not finished,,,no bands; logic drawn to the middle of the slot; stopped at the 35th extra iteration
top_grt_2,tsd_top,e27a49f,global route,,,,25884,,,bands straddling the banks; 14482 overflows across banks; diagnostic route with three iterations
top_place_2,tsd_top,a75cda1,placement,0.069,0.000,,,,,derived slot 1427.04 x 8565.90 um from the routed partition's abstract
top_cts_3,tsd_top,a75cda1,clock tree,0.036,0.000,0.050,,,,top registers 3.94 to 4.65 ns; partitions' registers 4.17 to 4.45 ns (pin plus view)
top_grt_3,tsd_top,a75cda1,global route,-4.586,-882.672,,6264,,,read OR chain detouring around seven bank rows; stopped in setup repair
top_place_3,tsd_top,8b93273,placement,-1.939,-1.971,,,,,OR chain gates in the corridor; worst is flag bit 35 of the chain from track 0
top_cts_4,tsd_top,8b93273,clock tree,-2.265,-2.491,0.050,,,,same flag-bit chain; 930 hold buffers
group_signoff_3,tsd_group,838ee66,sign-off,0.028,,0.033,,0,973654,OPEN: 25 passed; coverage, mutants and gatesim open on the pending list; record 17 of 17 within 2%
top_read_stage_trial,tsd_top,uncommitted,bench,,,,,,,four registered quarter chains: bench 16 of 18 (a spurious output overflow in the skew run and a restart register mismatch in the workload); not landed
top_grt_4,tsd_top,fd648a7,global route,-1.071,-1.7,0.050,8248,,,after repair; two flag bits of the read OR chain left; before repair -2.850 (writer to sequencer restart records); clock NDRs taken off after the router dropped them one round at a time
top_place_4,tsd_top,1af75a5,placement,,,,,,,200 um corridor and sequencers fenced beside their groups: global placement diverged after keeping its timing buffers and left 1353 cells over the partitions; detailed placement failed (DPL-0036)
top_place_5,tsd_top,1af75a5,placement,-0.374,-7.537,,,,,200 um corridor with timing repairs kept virtual; worst through the aligner's 16-track ripple for the lowest candidate; group clocks +1.107
top_place_5s,tsd_top,1af75a5,placement,-1.194,-99.737,,,,,as top_place_5 with each sequencer fenced above its group's third bank: sequencer running to the aligner; not kept
top_cts_5,tsd_top,1af75a5,clock tree,-1.228,-109.632,,,,,from top_place_5; partitions' scan outputs -1.214 against their 2.2 ns functional budget
top_grt_5,tsd_top,1af75a5,global route,-2.595,-321.915,,1041,,,from top_cts_5 before repair; overflow 8248 -> 1041 with the 200 um corridor, all of it over bank 7 (output buffer entry clocks and read multiplexer spread past it); crashed (signal 11) in hold repair after buffer-chain removal
top_place_6,tsd_top,0631927,placement,-0.201,-0.432,,,,,log-depth cursor in the aligner; worst from track 0's writer to the aligner's first-interval register and to the configuration unit's drop count; group clocks +1.107
top_cts_6,tsd_top,0631927,clock tree,-0.526,-2.434,,,,,from top_place_6; partitions' scan outputs +0.486 with the 0.5 ns budget
top_grt_6,tsd_top,0631927,global route,-2.720,-134.749,,1106,,,from top_cts_6 before repair; overflow again over bank 7; stopped for top_grt_7
top_place_7,tsd_top,0631927,placement,,,,,,,aligner, output buffer and configuration unit fenced between banks 8 and 7 during global placement with track 7's band cut to 100 um
top_cts_7,tsd_top,0631927,clock tree,-0.159,-0.330,,,,,from top_place_7; group clocks +0.486
top_grt_7,tsd_top,bdeec02,global route,0.030,0.000,0.050,1,,,from top_cts_7 after repair; stopped before saving on the missing congestion report; the detailed router then refused its guides (DRT-0352)
top_grt_8,tsd_top,1da9a2d,global route,-0.014,0.000,0.002,0,,,repaired top routed again whole: 0 overflow; one endpoint left at -0.014 (first-interval or)
top_route_5,tsd_top,1da9a2d,detailed route,-0.555,-6.766,-0.074,0,0,7706968,0 violations after the route; extracted in the flow: core_clk -0.555 (lock delay to sequencer 2's lock counter) and hold -0.074 (scan_in to the partition); group clocks +0.677; 59 nets renamed apart from tree delay cells
top_eco_1,tsd_top,1da9a2d,ECO,0.051,0.000,0.039,,466431,,repair on extracted parasitics met setup with 43 cells; the router stopped on its own off-grid jogs (DRT-1010) for nine rounds, and with every block-pin and port net rerouted it left 466431 violations after the first pass; stopped and taken out of the chain
top_signoff_1,tsd_top,d412cf7,sign-off,-1.171,-37.81,-0.094,,,,FAIL: setup func slow on long top-level paths; hold at scan_in[0]; shift recovery -0.272; 777 slew misses (one tie on the output buffer's reset pins); 5 antenna nets; crossings into the partitions and the inserted scan not listed; scan_out[20] with two drivers; LVS, IR 0.17%, bench, coverage and mutants pass
top_signoff_2,tsd_top,569415e,sign-off (crossings structure equiv rtl),,,,,,,with nets renamed apart from ports and the top's crossing and inserted-scan entries: all four checks pass
group_signoff_4,tsd_group,02a2cc1,sign-off,0.028,,0.033,,0,973654,FAIL only on the stale gate-simulation row (gate simulation now passes on the current bench); mutants 20 of 30 open; 25 checks pass; power 122.1 mW
top_signoff_lvs,tsd_top,02a2cc1,sign-off (lvs),,,,,,,LVS passes; repeated alone because top_signoff_3 met the partition's report while group_signoff_4 was rewriting it
top_signoff_3,tsd_top,02a2cc1,sign-off,-1.171,-37.81,-0.094,,,,FAIL: 24 checks pass (crossings structure equiv rtl gatesim clocks constraints power IR bench coverage mutants among them); slack electrical antenna open; DRC killed (exit -9) with other runs on the machine and LVS met the partition's report mid-rewrite (passes alone)
group_route_3,tsd_group,550f210,final,0.414,0.000,0.020,,0,1007429,acquisition fix for weak marks: place +0.052 cts +0.049 grt -0.032 (placement parasitics after diodes); 0 violations after the route and 0 antenna nets; extracted in the flow +0.414; 67% utilization; views written one corner a session
top_place_8,tsd_top,d102e00,placement,0.051,0.000,,,,,sequencer and writer registers in front of the long top paths: core_clk +0.051 (was -0.201 at top_place_6); running to a partition's grp_rst_n -0.050 against its 5.555 ns bound
top_cts_8,tsd_top,8379634,clock tree,-0.234,-0.753,,,,,bank lead 0.3 ns; 1331 hold buffers; worst at the writers' restart-figure clock gate enables (u_latency_gate GATE, 40 cells); the shift stage then took rst_n recovery from -0.345 to +2.526; stopped for the enable change
top_grt_9,tsd_top,d102e00,global route,-0.250,-0.600,0.080,,,,trial on the partition views of group_signoff_4 (tie per load, shift stage, margins): before repair -2.366 (first-interval or across the slot); after repair three endpoints at the restart-figure clock gate enables; 596 antenna nets found at global route
top_cts_10,tsd_top,4b0d5da,clock tree,-0.258,-5.700,,,,,plain enable on the restart figure; 1168 hold buffers (bank lead 0.3); shift stage -0.345 -> +2.526
top_grt_10,tsd_top,4b0d5da,global route,0.018,0.000,0.075,235,,,setup repaired to +0.018 and hold to +0.075; first route overflow 235 at the banks' pin edges where a tie a pin put 158 ties on each bank; the whole reroute after the diodes ran 25 minutes without converging and was stopped
group_signoff_5,tsd_group,4b0d5da,sign-off,,,,,0,,FAIL: 24 pass (DRC LVS IR equivalence slack electrical clocks coverage among them); bench fails the restart run (a group restart at 922 core cycles with a planted false mark and a false hit in random data filling both slots); gate simulation from all ones fails allstop (a word left unflagged after a weak mark) and restart; mutants cannot run while the bench fails
top_place_11,tsd_top,cd48f48,placement,0.051,0.000,,,,,one tie a bank for the SRAM pins and a tie a load elsewhere
top_cts_11,tsd_top,cd48f48,clock tree,-0.324,-5.956,,,,,1366 hold buffers; shift stage rst_n recovery -0.924 -> +2.419
top_grt_11,tsd_top,cd48f48,global route,0.008,0.000,0.080,0,,,first global route already without overflow; 433 diodes
top_route_11,tsd_top,cd48f48,detailed route,-1.230,-78.944,0.010,0,0,7983324,0 violations; antenna rounds 319 63 11 3 1 0 nets (607 diodes); extracted in the flow -1.230 on the aligner's read track through a writer's take and confirm logic to its restart figure (41 cells); 61% utilization
top_signoff_4,tsd_top,f7647eb,sign-off,-1.747,-256.8,-0.003,,0,747090,FAIL: 21 pass (DRC LVS antenna IR clocks equivalence crossings coverage among them); setup 620 endpoints on the read-track paths; 186 slew pins (SRAM test pins behind one tie a bank); all-ones gate simulation of allstop and restart; stale pending rows for antenna DRC and LVS; shift recovery +2.490; layout top_route_11
top_place_12,tsd_top,513df48,placement,0.052,0.000,,,,,suspect bits cleared one cycle into a group reset; SRAM ties shared in groups of 16 (176 ties)
top_cts_12,tsd_top,513df48,clock tree,0.002,0.000,,,,,1407 hold buffers; shift stage rst_n recovery -0.417 -> +2.463
top_grt_12,tsd_top,513df48,global route,0.031,0.000,0.080,0,,,no overflow at any route; 462 diodes; closing report on placement parasitics -0.074
top_route_12,tsd_top,513df48,detailed route,-0.421,-6.212,-0.020,0,0,7996742,0 violations; antenna rounds 349 45 14 1 0 nets; extracted in the flow -0.421 on the aligner's read valid through a writer's take to its restart figure (was -1.230 in top_route_11); 61% utilization
top_signoff_5,tsd_top,f72203d,sign-off,-0.855,-83.68,-0.032,,0,760511,FAIL: 22 pass (DRC LVS antenna IR equivalence crossings RTL comparison power among them); setup 393 endpoints on the read-track paths; one clock pin at 152 ps; 33 slow slew pins at antenna diodes beside partition inputs; gate simulation of the cases run and the all-ones restart; layout top_route_12
top_place_13,tsd_top,1a37a46,placement,0.054,0.000,,,,,one-hot read select from the aligner; restart figure written a cycle after confirmation; wire capacitance x1.25 and 20 ohm vias in the estimates; crossings -0.353 (sequencer 3 to its partition's grp_rst_n)
top_cts_13,tsd_top,1a37a46,clock tree,-0.359,-16.815,0.090,,,,1899 hold buffers; worst paths now from the partitions' cw_data into the writers' bookkeeping (-0.5 before repair); crossings -0.377
top_grt_13,tsd_top,1a37a46,global route,-1.130,-1.3,,0,,,stopped: GRT-0183 heap underflow in the incremental route after setup repair; before repair -2.194 (TNS -282.7) with the placement factor on routed lengths; after repair 45 endpoints, worst the grp_rst_n crossing of partition 3
top_route_13,tsd_top,1a37a46,detailed route,-0.767,-61.04,-0.10,0,0,8031544,whole global route in place of the incremental one before hold repair; grt repair -0.496 with margin 0.15 on the grp_rst_n crossing; flow extraction -0.767 on the partitions' cw_data into the writers' confirm time and row bits; layout not signed off (RTL moved on)
group_route_14,tsd_group,60e4ddb,detailed route,0.571,0.000,0.05,0,0,1060286,candidate replacement rule (e4dd199) and the recentring model fixes; wire x1.25 estimates, 20 ohm vias in extraction; grt repair met (-0.155 with margin on a FIFO gate); 68% utilization; 0 violations; no antenna net
top_route_14,tsd_top,0b33d7a,detailed route,-0.241,-5.00,-0.03,0,0,8029367,trial on the views of group_route_3 in a separate folder: sequencer maximum over two cycles, own grp_rst_n register (crossings +2.001); grt repair met at +0.148 with margin; worst the partitions' cw_data into the writers' first confirmed and row bits
top_place_15,tsd_top,43a5624,placement,0.008,0.000,,,,,views of group_route_14; one-hot read select, two-cycle maximum, own grp_rst_n registers; crossings +1.573
top_cts_15,tsd_top,43a5624,clock tree,-0.036,-0.125,0.09,,,,328 hold buffers (1899 in top_cts_13 before the grp_rst_n register)
top_grt_15,tsd_top,43a5624,global route,0.103,0.000,0.100,0,,,repair met with 0.15 ns margin; 1311 partition diodes; no overflow; whole reroute before hold repair ran clean
top_route_15,tsd_top,43a5624,detailed route,-0.569,-32.50,-0.01,0,0,8298136,0 violations; antenna rounds 23 4 1 0 nets; flow extraction -0.569 on the partitions' cw_data into a writer's row bookkeeping (31 cells); 61% utilization
group_signoff_6,tsd_group,f06f277,sign-off,0.364,0.000,0.051,,0,1060286,FAIL: 23 pass (timing all corners both modes DRC LVS IR equivalence crossings bench coverage); fails: cells 54861 against 54000; gate simulation workload from ones and restart from seed 3 (restart figure against the stream); mutants 25 of 30; layout group_route_14
top_signoff_6,tsd_top,f06f277,sign-off,-0.885,-73.46,-0.020,,0,800530,FAIL: 23 pass (DRC LVS antenna IR equivalence crossings bench coverage RTL comparison power among them); setup 219 endpoints on the partitions' cw_data into the writers; hold 4 scan paths in writer 8; 31 slow slew pins at partition diodes; gate simulation of the workload from all ones; mutants 25 of 30; layout top_route_15
group_route_16,tsd_group,03359d6,detailed route,0.537,0.000,0.04,0,0,1059900,near hits on an open candidate's bank row take only that candidate's slot (aae28b4) and one event word per discard (0e1fd1a); flow unchanged from group_route_14; 0 violations after 4 rounds; 44 min on 6 threads
group_signoff_7,tsd_group,691dd72,sign-off,0.383,0.000,0.011,,0,1059900,FAIL: 23 pass (timing all corners both modes DRC LVS IR equivalence crossings bench coverage); every gate-level run passes from all starts so two pending rows are stale; open: cells 54839 against 54000 (58095 synthesized); mutants 25 of 30; layout group_route_16
top_place_16,tsd_top,691dd72,placement,0.058,0.000,,,,,views of group_route_16; writer bookkeeping a cycle behind the bank write (f497437); scan_mode buffered with its case lifted; repeaters on wires over 800 um
top_cts_16,tsd_top,691dd72,clock tree,-0.072,-0.072,,,,,bank lead 0.2 ns; 1879 hold buffers (the book registers take cw_data straight from the partition pins)
top_grt_16,tsd_top,691dd72,global route,-0.440,-0.493,0.09,0,,,800 um repeater rule at this repair too: 1374 buffers and the setup repair stalled 40 min at -0.253 (read_address to the far capture registers); report on placement parasitics
top_route_16,tsd_top,691dd72,detailed route,-0.131,-0.177,0.03,0,0,8377995,0 violations; antenna rounds 289 25 5 0 nets; flow extraction -0.131 on cw_data into bank 12's A_MEN; 62% utilization
top_signoff_7,tsd_top,8f9d7f3,sign-off,-0.442,-1.26,0.033,,0,860960,FAIL: 25 pass (DRC LVS antenna IR equivalence crossings bench coverage mutants 26 of 30 RTL comparison power among them); setup 4 endpoints (cw_data to banks 12 and 10 A_MEN/A_WEN); 2 slew pins at a capture gate; gatesim passes from every start (two stale pending rows failed the item); layout top_route_16
top_grt_16b,tsd_top,eb1b117,global route,0.226,0.000,0.09,0,,,trial from the placement and tree of top_grt_16 without the repeater rule at this repair; setup repair reached -0.062 in minutes
top_route_16b,tsd_top,eb1b117,detailed route,0.345,0.000,0.04,0,0,8377995,from top_grt_16b on 6 threads; 0 violations; antenna rounds left one Metal2 net (ratio 237.6) after five, cleared by a sixth round run from the saved database with the loop's commands (route.tcl now allows eight); flow extraction +0.345
top_signoff_8,tsd_top,0f5a55d,sign-off,0.061,0.000,0.040,,,,layout top_route_16b after five antenna rounds: setup and hold met at every corner in both modes; antenna fails on that one net; 3 slew pins (two in sequencer 1, one capture gate); stopped during DRC once the sixth round had cleared the net (top_signoff_9 follows)
top_signoff_9,tsd_top,73c48f9,sign-off,0.061,0.000,0.040,,0,827410,FAIL: 26 pass (timing met at every corner in both modes; DRC LVS antenna IR equivalence crossings gatesim bench coverage mutants 26 of 30); slack item failed only on the stale pending row; open: 3 slew pins (two in sequencer 1, one capture gate), levels (partition); layout top_route_16b with its sixth antenna round
group_route_17,tsd_group,9800b06,detailed route,0.52,0.000,0.03,0,0,1059910,rebuilt from an empty build folder with the flow and RTL of group_route_16 (6 threads); 0 violations and no antenna left; 48 min from synthesis to the views; cell area 20 um2 under group_route_16
group_signoff_8,tsd_group,c845037,sign-off,0.363,0.000,0.012,,0,1059910,OPEN: 25 pass (timing every corner both modes DRC LVS IR equivalence crossings gatesim bench coverage mutants among them); open only the cell bound (54839 against 54000; 58095 synthesized); layout group_route_17
top_place_17,tsd_top,c845037,placement,-0.426,-5.756,,,,,join rule of cases 12 and 13 (views of group_route_17, soft-bit hold bound +0.1 ns): the aligner's decision paths 0.48 ns worse than top_place_16 (status_valid -0.396 after repair)
top_cts_17,tsd_top,c845037,clock tree,-0.426,-8.707,0.10,,,,-0.729 before repair on status_exact and the sequencers' running bits into rc and done (499 endpoints); the aligner's registers split between taps 7 and 8 (launch through tap 8 and capture through tap 7, 0.38 ns of on-chip variation below the trunk root); 2104 hold buffers
top_grt_17,tsd_top,c845037,global route,-1.030,-42.32,,0,,,setup repair from -1.030 ns on rc[1] made no progress for 10 min and the run was stopped; followed by the registered join hold (c474af8) and the aligner kept on one tap (ef24d94)
top_place_18,tsd_top,c474af8,placement,0.051,0.000,,,,,join hold from a register (c474af8): the aligner paths back to top_place_16's level
top_cts_18,tsd_top,ef24d94,clock tree,-0.022,-0.025,0.10,,,,aligner and output buffer whole on tap 8 (762 sinks); -0.566 before repair on out_ready once the port budgets follow the tree; 1973 hold buffers
top_grt_18,tsd_top,ef24d94,global route,0.150,0.000,0.09,0,,,setup repair from -0.772 (writer read_suspect to the capture registers) to +0.150; worst cw_data of group 2 into bank 10's A_MEN; 18 hold buffers
top_route_18,tsd_top,ef24d94,detailed route,0.22,0.000,0.05,0,0,8361765,0 violations; antenna rounds 318 49 16 5 4 4 1 1 nets and chain_in[582] left (Metal2 at 464.89 against 200: repair_antennas placed no diode for it); flow extraction +0.22; 62% utilization; 6 threads
top_signoff_10,tsd_top,7e47c7d,sign-off,-0.051,-0.051,-0.025,,0,844730,FAIL: 25 pass (DRC LVS IR equivalence crossings gatesim bench coverage mutants clocks corners among them); setup -0.051 on one endpoint (cw_data[140] of group 2 into bank 10's A_MEN); removal -0.025 in shift at the fast corner (rst_n to the core reset synchronizer); antenna chain_in[582]; capacitance 322.9 fF on writer 9's join_now (limit 300); levels (partition run older than the aligner change); the 3 slew pins of top_signoff_9 are gone; layout top_route_18
top_eco_2,tsd_top,7e47c7d,ECO,0.132,0.000,,,,,repair on extracted parasitics (39 buffers, one upsizing) met both A_MEN endpoints at +0.132 and the capacitance pin; the router stopped on its own off-grid jogs (DRT-1010) at bank pins in each of twelve rounds; not in the chain
top_eco_3,tsd_top,7e47c7d,ECO,0.132,0.000,,,,,as top_eco_2 with the 1904 nets on bank pins routed again from the start: the router then stopped on off-grid jogs at partition pins (cw_ready); not in the chain
group_signoff_9,tsd_group,5ecad30,sign-off,0.363,0.000,0.012,,0,1059910,OPEN: the run of group_signoff_8 repeated on the sources after the aligner change of commit c474af8, which the top's levels item counts; same figures, 25 pass, only the cell bound open; layout group_route_17
top_eco_4,tsd_top,d9f489e,ECO,0.132,0.000,,,,,as top_eco_2 with up to 40 rounds and escaped net names found: the router named 32 25 8 20 10 20 14 1 8 1 6 1 3 nets with off-grid jogs in successive rounds and did not converge in 13 rounds (about 3 min each); stopped before landing; not in the chain
group_route_18,tsd_group,34160b1,detailed route,0.413,0.000,0.011,0,0,1059910,fixed outline (732.96 x 2177.28 um) and corner parasitics for the views on the frozen partition RTL; same placement figures as group_route_17; 6 threads
group_place_19,tsd_group,6d148e9,clock tree,-1.562,-68.2,,,,,lane hold buffer (restart fix attempt 2): 966930 um2 of cells with scan twins; starting utilization 0.712 on the fixed outline; clock tree stage stopped at the utilization limit (RSZ-0025) with setup -3.466 before repair on the drain into the track FIFOs; the hold buffer was taken out
top_route_19,tsd_top,e8d4400,detailed route,,,,,,,blocks on the top's tracks and the closure flow on the partition of group_route_17; detailed route clean; the antenna split stopped the stage twice (DRT-0206 with routed cells moved, then DRT-0073 with the new buffer left locked); both fixed and the run was not repeated
group_signoff_10,tsd_group,3298521,sign-off,0.413,0.000,0.011,,0,1059910,PASS: 27 pass (timing every corner both modes DRC LVS IR equivalence crossings gatesim bench coverage mutants 28 of 30 and 17 of 20 goals size among them); layout group_route_18
top_route_20,tsd_top,4ec8622,detailed route,0.161,0.000,0.120,0,0,,stall rule and reload event on the partition of group_route_18; blocks on the top's tracks; 196 partition outputs buffered; 80 clock branches (each gate its own); shift stage 9 hold buffers; global route setup +0.161 and hold +0.120 after repair; 0 violations; antenna rounds 354 39 8 2 1 nets with two nets split by a buffer (one left open); 8 threads
top_eco_5,tsd_top,326e5d4,ECO,-0.257,-0.471,-0.05,,,,extraction of top_route_20: setup -0.257 (cw_data[43] of group 3 into bank 12) and hold -0.05; 36 cells repaired; route stopped on DRT-1010 at the router's own wires ending in a point extension (3213 nets), 1 to 27 named a round, six rounds in 35 min; stopped and taken out of the chain
top_signoff_11,tsd_top,326e5d4,sign-off,-0.388,-0.720,,,,,layout top_route_20; items read before landing: setup -0.388 on 3 endpoints into bank 12 (A_MEN A_WEN); routing, parasitics and lvs fail on chain_in[499] left open by the antenna split; 3 slew pins on g_track[15].u_capture (2.621 against 2.507); antenna equiv crossings ir gatesim bench coverage mutants clocks corners rtl power pass; DRC had not finished when the work was landed, so no verdict or figures were recorded
top_route_21,tsd_top,9452d13,detailed route,,,,,,,trial of the route stage with the open check on the global route of top_route_20; antenna rounds 354 39 8 7 6 with splits from the fourth round (more than top_route_20's two) since a split round put no diodes on the other nets; stopped by a machine restart before it ended; 7 threads
top_eco_6,tsd_top,9452d13,ECO,-0.004,-0.004,,,,,trial of the ECO stage on the route of top_route_20: four tree-stage hold buffers removed (setup -0.388 to -0.004 before repair); 6 hold buffers and 33 changed cells; global route 36 s; antenna rounds 174 17 3; stopped by a machine restart before its route ended; 7 threads
group_route_19,tsd_group,4cd9e09,detailed route,0.413,0.000,0.011,0,0,1059910,release run (make -j2 signoff in a clean clone); every sign-off figure equal to group_route_18's; 8 threads
group_signoff_11,tsd_group,4cd9e09,sign-off,0.413,0.000,0.011,,0,1059910,PASS: 29 pass; layout group_route_19; first invocation of the release run
group_release_1,tsd_group,4cd9e09,release,0.413,0.000,0.011,,0,1059910,signoff run --release on layout group_route_19: PASS 29
group_signoff_12,tsd_group,bd765cf,sign-off,0.413,0.000,0.011,,0,1059910,PASS: 29 pass; layout group_route_19; second invocation of the release run
top_route_22,tsd_top,bd765cf,detailed route,,,,0,0,,release run; global route stage without the rebuffer-chain removal; antenna rounds 357 34 5 (3 pins split in the round of the others' diodes); 3 open split inputs found by the stage's check and routed again; 0 violations 0 antenna; 8 threads
top_eco_7,tsd_top,bd765cf,ECO,0.122,0.000,,,,,release run on top_route_22: extracted setup -0.456 (TNS -0.856); 4 tree-stage hold buffers removed -> +0.122; 7 hold buffers and 28 changed cells; stopped during its route when the session's time ran out
group_signoff_13,tsd_group,bd765cf,sign-off,0.413,0.000,0.011,,0,1059910,PASS: 29 pass; layout group_route_19; third invocation of the release run
top_eco_8,tsd_top,bd765cf,ECO,0.122,0.000,,,0,,release run on top_route_22 (third invocation): 4 tree-stage hold buffers removed (-0.456 -> +0.122); 21 design-rule buffers timed without wire (EST-0027); antenna rounds 187 24 5 2 with 3 split inputs found open and routed again; final report setup -1.263 through two of those buffers
top_signoff_12,tsd_top,bd765cf,sign-off,-1.8815,,,,,,layout top_eco_8; stopped after 15 checks: setup -1.8815 (read_address[6] through an ECO buf_1); electrical cap 360.8 fF on that buffer and 3 slew pins on track 4's capture (2.68 ns); clocks slew 181.14 ps at typ on 4 pins; parasitics pass (open gone)
group_signoff_14,tsd_group,e636d0e,sign-off,0.413,0.000,0.011,,0,1059910,PASS: 29 pass; layout group_route_19; fourth invocation of the release run
top_eco_9,tsd_top,e636d0e,ECO,0.124,0.000,,,,,release run on top_route_22 (fourth invocation): repairs on placement estimates for changed nets (44 buffers; -0.447 -> +0.124 by 2 sizings; 7 hold buffers; 62 cells); antenna rounds 194 19 2; stopped at the split on EST-0104 (fixed in 2089954)
group_signoff_15,tsd_group,2e645d2,sign-off,0.413,0.000,0.011,,0,1059910,PASS: 29 pass; layout group_route_19; fifth invocation of the release run; signoff 1.6d names each mutant survivor's exact mutation (five listed)
top_eco_10,tsd_top,2e645d2,ECO,0.10,0.000,0.05,,0,,release run on top_route_22 (fifth invocation): 4 tree-stage hold buffers out; 44 design-rule buffers on placement estimates; 7 hold buffers; 62 cells; antenna rounds 194 19 2 and 2 inputs split; final report +0.10 read on the typical SPEF at both corners (fixed in 8e5a991)
top_signoff_13,tsd_top,2e645d2,sign-off,-0.3708,,0.0485,,0,863590,layout top_eco_10; FAIL 25 pass: routing lvs clocks pass with nothing under their pending rows; record excepted_endpoints 202 against 204; open: setup -0.3708 on 2 endpoints (read_address[6] through ECO buffers buf_1 at 142 fF and buf_2 at 202 fF) and _153_/Y 305.5 fF (276 fF before the reroute and its diodes); DRC pass; flat func slow core_clk -0.371 (same path); flat clock report core_clk skew 0.750 slow; scan shift and four-state pass
top_eco_11,tsd_top,eae9177,ECO,,,,,,,8 clock nets at twice the width and spacing; antenna rounds 198 24 4 split a clock leaf net (clknet_5_28__leaf_clk_tap_433768) with a buffer; stopped before its final stage
top_eco_12,tsd_top,03efc71,ECO,0.124,0.000,0.036,,0,,no buf_1 or buf_2 in the repairs (44 buffers; +0.124 after setup repair; 7 hold buffers); 7 long nets buffered; 8 clock nets at twice the spacing; 68 cells; antenna rounds 193 15 5 and 3 inputs split; those inputs (chain_in[140] [246] [441]) stayed open through four routes from the same guides; stopped before the stage's final check
top_eco_13,tsd_top,c1c768f,ECO,0.223,0.000,0.04,,0,,14 threads in a clean clone; repairs as top_eco_12 (68 cells, 7 long nets, 8 clock nets at twice the spacing); antenna rounds 193 15 5 then 3 splits; the 3 split inputs open after the next route and taken out; the gate pins behind them open after two more routes and reached in the third; final report on the slow SPEF setup +0.223 hold +0.04 with 2 slew pins on track 9's capture read chain at 2.58 ns (limit 2.51)
top_signoff_14,tsd_top,9e85d94,sign-off,0.2243,,0.0453,,0,863850,layout top_eco_13 (commit c1c768f); SIGNOFF OPEN: 29 pass, electrical open (2 slew pins at 2.578 ns on track 9's capture read chain, both modes); record renewed (--record); clock slew 121.5 ps; DRC LVS routing pass; flat timing func and shift at both corners pass (core_clk +0.194 slow); clock report core_clk skew 0.650 slow 0.295 fast; scan shift and four-state pass
top_eco_14,tsd_top,302977a,ECO,0.110,0.000,0.04,,0,,ECO of commit c65e426 in a clean clone with a copy of the release run's build folder (14 threads): 42 long nets buffered (35 by slew over 60% of the limit including every capture read chain net over 1.5 ns and 7 by capacitance); 103 new or resized cells; antenna rounds 227 23 1 then 3 splits taken out again with their gate pins reached by a later route; final report on slow and fast SPEF setup +0.110 hold +0.04; no pin over the slew limit in an own report
top_release_1,tsd_top,6327646,release,0.1095,,0.0385,,0,865082,layout top_eco_14; signoff run --release FAIL: 30 pass; record excepted_endpoints 204 against 212 recorded
top_record_1,tsd_top,5b8c7f6,record,,,,,,,signoff run --only exceptions --record on layout top_eco_14: excepted endpoints 204 written to runs/signoff.csv
top_release_2,tsd_top,5b8c7f6,release,0.1095,0.000,0.0385,,0,865082,layout top_eco_14; signoff run --release SIGNOFF PASS: 31 pass; clock slew 110.9 ps; mutants 29/30 and 18/20 (survivors 21 98 103); coverage 99.8/99.1; IR 0.181%; flat timing func and shift at both corners pass (core_clk +0.093 slow); clock report core_clk skew 0.679 slow 0.316 fast; scan shift and four-state pass; hand-off constraints equal the project's slack on every port (48 comparisons)
group_release_2,tsd_group,5b8c7f6,release,0.413,0.000,0.011,,0,1059910,layout group_route_19; signoff run --release SIGNOFF PASS: 29 pass; mutants 30/30 and 17/20; coverage 100/100
top_cts_fix_1,tsd_top,1ae8d3f,clock tree,-0.332,-7.117,,,,,branch aligner-dropped (no join while no track is active) synthesized placed and through the clock tree stage at 6 threads outside the release build; worst paths from a sequencer's running bit through the aligner's join and cursor logic (frozen RTL +0.069 at this stage); stopped in global route
top_cts_fix_2,tsd_top,37f7b7e,clock tree,-0.368,-4.955,,,,,branch aligner-dropped (a join with no active track holds off the load); placement +0.026 (frozen +0.045); after the stage's repair -0.368 on u_group2/cw_data[90] into bank 9's A_WEN and out_ready into the output buffer; no aligner path among the twenty worst; no later stage run
top_cts_fix_3,tsd_top,0e39400,clock tree,0.040,0.000,0.10,,,,branch aligner-dropped with the tree stage's setup repair again after hold repair and legalization (hold buffers kept): -0.368 -> +0.107 by 5 sizings and 5 buffers; 50 more hold buffers; +0.040 on placement estimates; 6 threads (same run with only a setup margin on the hold repair: unchanged at -0.368)
top_route_23,tsd_top,0e39400,detailed route,-0.010,-0.010,0.09,0,0,,release 1.1 (12 threads): global route stage 25 min ending -0.010 setup and +0.09 hold on placement parasitics (its hold repair stopped at -0.221 with 2 buffers RSZ-0064); route 77 min; antenna rounds 334 32 12 (6 pins split) 1 0; 6 split inputs found open and routed again; 0 violations 0 antenna
top_eco_15,tsd_top,0e39400,ECO,0.129,0.000,0.03,,0,,release 1.1 on top_route_23 (12 threads 50 min): extracted -0.143 -> +0.038 with 7 tree-stage hold buffers out; 55 design-rule nets; 51 long nets buffered; 12 hold buffers; 126 new or resized cells; 11 clock nets at twice the spacing; antenna rounds 200 10 1 (1 split) 0; final report +0.129 / +0.03
top_record_2,tsd_top,cf3ec9e,record,0.1293,,0.0375,,,877232,signoff run --only bench size placement routing power slack constrained exceptions parasitics --record on layout top_eco_15: 9 pass; figures written to runs/signoff.csv (commit 2c4e150): 31247 cells; 208 excepted endpoints; wire 5.424e6 um; power 605.8 mW
top_release_3,tsd_top,2c4e150,release,0.1293,0.000,0.0375,,0,877232,layout top_eco_15; signoff run --release FAIL: 30 pass; levels failed on the partition report left from release 1.0 (RTL changed since); mutants survivors 21 and 103; equiv note: 1 of 23473 points on random cycles; own flat timing func slow -0.13 on one endpoint (a dlygate4sd3_1 fanout buffer of the ECO at 1.21 ns); flat fast and shift pass; clock report scan shift and four-state pass
group_release_3,tsd_group,2c4e150,release,0.413,0.000,0.011,,0,1059910,layout group_route_19; signoff run --release SIGNOFF PASS: 29 pass; mutants survivors 90 92 108 (as group_release_2); figures as release 1.0
top_eco_16,tsd_top,3995ba5,ECO,0.106,0.000,0.02,,0,,release 1.1 on top_route_23 with delay cells barred from the ECO's design-rule and setup repairs (12 threads 51 min): extracted -0.143 -> +0.038 with 7 tree-stage hold buffers out; 50 design-rule buffers on 55 nets (none a delay cell); 51 long nets; 12 hold buffers; 123 cells; antenna rounds 197 17 3 (3 split) 0; final report +0.106 / +0.02
top_release_4,tsd_top,3995ba5,release,0.1485,0.000,0.0290,,0,877130,layout top_eco_16; signoff run --release SIGNOFF PASS: 31 pass; clock slew 125.1 ps; mutants 29/30 and 19/20 (survivors 21 103); coverage 99.8/98.9; IR 0.181%; flat timing func and shift at both corners pass (core_clk +0.149 slow); clock report core_clk skew 0.726 slow 0.323 fast; scan shift four-state and hand-off constraints (48 comparisons) pass
group_release_4,tsd_group,3995ba5,release,0.413,0.000,0.011,,0,1059910,layout group_route_19; signoff run --release SIGNOFF PASS: 29 pass; mutants 30/30 and 17/20 (survivors 90 92 108); figures as release 1.0
top_levels_1,tsd_top,3995ba5,levels,,,,,,,signoff run --only levels with the partition report left from release 1.0 renamed: PASS reading build/release_group (group_release_3 on commit 2c4e150 with the same RTL and GDS)
group_onego_1,tsd_group,6898c5c,signoff,,,,,0,,one-go run 1 (make -j2 signoff NUM_CORES=12 GROUP_NUM_CORES=8 from a clean clone): partition from synthesis at 8 threads in 53 min; the make's sign-off SIGNOFF PASS 29 checks (84 min on 3 cores)
group_release_5,tsd_group,6898c5c,release,0.383,0.000,0.011,,0,1059927,layout of one-go run 1; signoff run --release SIGNOFF PASS: 29 pass; skew 0.323 latency 2.506; IR 0.246%; coverage 100/100; mutants 100% and 85% control (survivors 90 92 108); 54839 logic cells
top_onego_1,tsd_top,6898c5c,ECO,,,,3,,,one-go run 1: top through route clean (antenna splits on 4 scan nets); the ECO's global route stopped on GRT-0116 after 30 congestion iterations: 3 tracks over in two gcells beside bank 7 (usage 14.93%)
top_eco_17,tsd_top,5db9898,ECO,0.093,0.000,,3,0,,third invocation on the one-go build (the second on 44fb90c stopped on DRT-0352 after the first antenna round's diodes): overflow 3 left to the detailed router; extracted -0.115 -> +0.093; 38 design-rule buffers on 42 nets; 43 long nets; 8 hold buffers; 316 diodes then 14 nets; 0 routing violations
group_signoff_13,tsd_group,44fb90c,signoff,,,,,0,,second invocation of the one-go build (same layout as group_release_5) with the merged bench checks: SIGNOFF PASS 29 checks
top_signoff_14,tsd_top,5db9898,signoff,,,,,,,fourth invocation on the one-go build (layout top_eco_17; final report +0.102 / +0.05): SIGNOFF FAIL on electrical (track 8 read capture chain slew 2.598 ns against 2.507; writer 9 join_now 310 fF against 300 with diodes) and clocks (u_reset_stage1 clock pin 150.69 ps against 150 at typ); slack routing antenna lvs ir equiv bench coverage gatesim pass; mutants survivors 21 103; drc not ended at the record
group_onego_2,tsd_group,69216d9,signoff,0.413,0.000,0.011,,0,1059900,one-go run 2 (make -j2 signoff NUM_CORES=10 GROUP_NUM_CORES=8 GROUP_SIGNOFF_CORES=2 from a clean clone): partition to views in 39 min; views with 304 scan_clk arcs a corner; SIGNOFF PASS 29 checks (group_signoff_16); mutant survivors 90 92 108
top_eco_18,tsd_top,69216d9,ECO,0.074,0.000,,0,0,,one-go run 2: 15 hold buffers out (-0.496 -> +0.074 extracted); 38 long nets; 18 clock nets at twice the spacing; 123 new or resized cells; overflow 0; 0 routing violations; final +0.028 / +0.00
top_signoff_15,tsd_top,69216d9,signoff,0.0280,0.000,0.0050,,0,879260,one-go run 2 top sign-off: SIGNOFF FAIL on record only (timed_endpoints 38639 against 37406; excepted_endpoints 210 against 208; moved by the views' scan_clk arcs); 30 checks pass incl. electrical clocks slack drc lvs ir mutants (survivors 21 103); flat core_clk slow +0.013; scan shift and four-state pass
group_fix_1,tsd_group,c43b1ac,trial,,,,,,,last repair round in a session of its own on the routed partition (6_final of one-go run 2): detailed route stopped on DRT-1010 (point-extension wires of 6 port nets)
group_fix_2,tsd_group,c43b1ac,trial,,,,,427165,,same with the 270 point-extension nets rerouted: the fresh session's detailed route routed every net again over the old wires (2566124 um; 427165 violations after iteration 1); stopped
group_fix_3,tsd_group,a638852,trial,,,,,0,,round in the session of a full route (5_1_grt of one-go run 2 routed in the trial; fraction 0.35): rounds of 256 and 352 nets routed with 0 violations; 128 -> 176 -> 16 nets near the lowered limits; grp_clk -0.034 after the round's buffers
top_eco_19,tsd_top,a638852,trial,-0.824,-25.751,,0,,,ECO with the last round in its session on 5_2_route of one-go run 2: ECO as top_eco_18; the round's extraction read -0.824 ns (final stage of the same layout +0.028) and 18 nets near the limits; its first buffer insertion stopped on EST-0104 in two invocations; round taken out
group_onego_3,tsd_group,67c6b5e,route,0.545,0.000,0.06,0,0,1069901,one-go run 3 (make -j2 signoff NUM_CORES=10 GROUP_NUM_CORES=8 GROUP_SIGNOFF_CORES=2 SIGNOFF_FLAGS=--record from a clean clone; main's RTL): partition to views in 43 min; final stage grp_clk +0.545 core_clk +0.606 hold +0.06; 304 scan_clk arcs a view; 58833 synthesized cells
group_signoff_17,tsd_group,67c6b5e,signoff,0.426,0.000,0.025,,0,1069901,one-go run 3 make's partition sign-off (bench of 67c6b5e): SIGNOFF FAIL on mutants (control 65% 13 of 20; survivors 1 15 19 30 91 92 95 99 105 108 109) and gatesim (test=allstop final netlist from ones failed as not made: random data reached the threshold on track 6); 26 checks pass; IR 0.289%
top_eco_20,tsd_top,67c6b5e,ECO,0.045,0.000,,0,0,,one-go run 3: 2 hold buffers out (+0.001 -> +0.045 extracted); 36 long nets; 8 clock nets at twice the spacing; 86 new or resized cells; overflow 0; 0 routing violations; final +0.104 / +0.04; place 33 min CTS 3 shift 1 grt 12 route 40 ECO 51
group_signoff_18,tsd_group,2db1cd5,signoff,0.426,0.000,0.025,,0,1069901,one-go run 3 partition layout (group_onego_3) signed off from a clone of 2db1cd5 (same RTL and flow; bench with the survivor tests and the allstop guard): SIGNOFF PASS 28 checks; mutants 30 of 30 and 17 of 20 (survivors 91 95 109); gatesim 22 items; IR 0.289%; record figures written
top_signoff_16,tsd_top,2db1cd5,signoff,0.1042,0.000,0.0341,,,,one-go run 3 top layout (top_eco_20) from the clone of 2db1cd5: 26 checks pass (slack electrical clocks routing antenna ir equiv gatesim mutants survivors 21 103 108 and the rest); killed by the kernel when the machine ran out of memory (22:32); lvs drc record not ended; no verdict
top_signoff_17,tsd_top,2db1cd5,signoff,0.1042,0.000,0.0341,,0,,one-go run 3 top layout (top_eco_20) from the clone of 2db1cd5 run alone: SIGNOFF PASS 30 checks; drc 862 rules 58 min; lvs; clocks (clock pin 120.6 ps); electrical (slew 0.436/0.595 ns at a bank input, 288.6/300 fF); IR 0.185%; mutants 29/30 18/20 survivors 21 103 108; 15 record figures written
group_trial_1,tsd_group,0fad21d,final,0.48,0.000,0.04,0,0,1142582,trial layout of the partition on the first mends of the mark check and guard (make group-views at 8 threads): CTS +0.055 on slot check into acquire slot_score; final setup +0.48 (worst reported path +0.571 ns) hold +0.04; 62815 synthesized cells; design area 1142582 um2 at 73% utilization; antennas 0; not signed off; superseded by the RTL of f593658
group_onego_4,tsd_group,f593658,final,0.43,0.000,0.03,0,0,1145492,one-go run 4 (make -j2 signoff NUM_CORES=8 GROUP_NUM_CORES=8 GROUP_SIGNOFF_CORES=4 from a clean clone of f593658): partition to views in 58 min; 63057 synthesized cells; 73% utilization; superseded by the guard change of 9d4a16f; not signed off
group_signoff_19,tsd_group,f593658,signoff,,,,,,1145492,one-go run 4 make's partition sign-off: lock design size structure antenna lvs equiv placement passed; stopped at 07:13 before drc timing gatesim coverage mutants ended; no verdict
top_cts_onego_4,tsd_top,f593658,CTS,0.106,0.000,0.01,,,,one-go run 4 top: core_clk -0.620 before the tree stage's repair (out_ready into the output buffer) and +0.106 after; shift stage hold +0.10; 33994 synthesized cells; stopped in global routing
group_onego_5,tsd_group,06ff6e0,final,0.23,0.000,0.04,0,0,1155860,one-go run 5 (make -j2 signoff NUM_CORES=8 GROUP_NUM_CORES=8 GROUP_SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record from a clean clone of 06ff6e0; RTL of 9d4a16f): partition to views in 66 min; 63528 synthesized cells; 74% utilization; worst path a correlator word cost into a slot's doubt
group_signoff_20,tsd_group,06ff6e0,signoff,0.0757,0.000,0.0337,,0,1155860,one-go run 5 make's partition sign-off (4 cores): SIGNOFF PASS 28 checks; IR 0.295%; clock skew 0.373 ns; mutants 28/30 14/20 survivors 7 26 90 92 93 99 101 109; coverage 99.7/99.6
mut_group_32,tsd_group,fcac895,mutants,,,,,,,partition bench and mutants (--only lock,design,bench,mutants) on the bench with cases acquisition_rules doubt_tie lead_sums: pass 30/30 18/20 survivors 90 93; runs 90 s
top_eco_21,tsd_top,06ff6e0,final,0.20,0.000,0.01,0,0,8428589,one-go run 5 top: CTS core_clk -0.031; grt -0.158 no overflow; route 0 violations; ECO -0.276 -> +0.134 estimated (6 resized 1 setup 10 hold buffers 42 long nets 14 wide clock nets) 0 routing violations; final +0.20/+0.01; 33994 synthesized cells; views at 12:37
top_signoff_18,tsd_top,06ff6e0,signoff,0.2453,0.000,0.0068,,0,,one-go run 5 make's top sign-off: SIGNOFF PASS 30 checks; clocks (clock pin 105.7 ps); electrical (slew 2.466/2.507 ns, 273/300 fF); IR 0.255%; mutants 26/30 17/20 survivors 12 21 28 30 102 104 107; coverage 99.4/98.2; 15 record figures written
group_onego_6,tsd_group,b38fd94,final,0.22,0.000,0.05,0,0,1156196,one-go run 6 (make -j2 signoff NUM_CORES=11 GROUP_NUM_CORES=12 GROUP_SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record from a clean clone of b38fd94): partition to views in 29 min; grt -0.298; 63654 synthesized cells; 74% utilization; worst path a traceback state into group_largest_q
group_signoff_21,tsd_group,b38fd94,signoff,0.0896,0.000,0.0374,,0,1156196,one-go run 6 make's partition sign-off (4 cores): SIGNOFF PASS 28 checks; IR 0.314%; clock skew 0.566 ns; mutants 29/30 18/20 survivors 15 90 93; coverage 99.7/99.6; bench runs 64 s
top_eco_22,tsd_top,b38fd94,final,0.002,0.000,0.03,0,0,8424574,one-go run 6 top: grt core_clk -0.337 no overflow; route 0 violations; ECO -0.081 estimated (41 long nets 12 hold buffers 14 wide clock nets 108 new or resized cells) 0 routing violations; final +0.002/+0.03 (aligner first_select_track into active[9])
top_signoff_19,tsd_top,b38fd94,signoff,,,,,,,one-go run 6 make's top sign-off on top_eco_22: electrical FAIL (slew 2.544 against 2.507 ns at g_track[13].u_capture/_25_/A); slack corners parasitics equiv crossings structure placement antenna size pass; stopped at 19:53
top_fix_1,tsd_top,990cc96,final,0.002,0.000,0.03,0,,8424588,fix stage on top_eco_22: g_track[13].u_capture/_02_ (2.5436 ns) split by a sg13g2_buf_4; 2 nets routed again with 0 violations; no net over the limit after; database written after the check's extraction
top_signoff_20,tsd_top,990cc96,signoff,,,,,,,top sign-off on top_fix_1: electrical 19/19 slack 42/42 pass; routing FAIL (14412 Metal2 2297 Metal3 1057 Metal4 minimum-area and 9 Metal2 spacing violations from patches dropped by the fix stage's extraction); stopped at 20:48
top_fix_2,tsd_top,0f67a71,final,0.002,0.000,0.03,0,0,8424588,fix stage on top_eco_22 with the database written ahead of the check's extraction: same net split and route as top_fix_1; flat func slow core_clk -0.019 (out_ready into out_data[20]) and core_clk skew 0.897 ns at the slow corner
top_signoff_21,tsd_top,0f67a71,signoff,0.0021,0.000,0.0333,,,,top sign-off on top_fix_2 (-j 13): SIGNOFF FAIL 27 passed; drc klayout killed for want of memory; lvs and levels without the partition's sign-off in the build; IR 0.255%; clock pin 123.9 ps; mutants 28/30 14/20 survivors 21 28 96 97 103 104 106 109; coverage 99.4/98.3
top_lvs6,tsd_top,0f67a71,signoff,,,,,,,partial top sign-off on top_fix_2 with group_signoff_21 copied into the build (--only lock,design,levels,lvs): lvs 11/11 and levels pass; SIGNOFF PARTIAL
top_signoff_22,tsd_top,6442f75,signoff,,,,,,,top sign-off on top_fix_2 with group_signoff_21 in the build (-j 8): 26 checks passed (lvs among them); stopped at 01:36 during drc when top_signoff_23 began its own
top_skew_1,tsd_top,e238636,final,0.00,0.000,0.03,0,0,8424556,skew stage on top_fix_2: one sg13g2_buf_2 out of each partition's core_clk pin chain; one ahead of lane tap 12's tree; hold cells of out_data[20] [21] [22] to sg13g2_dlygate4sd2_1; 12 nets routed again with 0 violations; stage skew 0.902 -> 0.679 ns; flat core_clk skew 0.673 ns slow 0.339 fast; flat timing all pass
top_signoff_23,tsd_top,e238636,signoff,0.0021,0.000,0.0333,,0,,top sign-off on top_skew_1 with group_signoff_21 in the build (-j 6): SIGNOFF PASS 30 checks; drc and lvs clean; IR 0.255%; clock pin 123.9 ps port skew 0.228 ns; mutants 28/30 14/20 survivors 21 28 96 97 103 104 106 109; coverage 99.4/98.3
mut_group37,tsd_group,b53da57,signoff,,,,,,,partition mutants check on the bench with the later plays (--only lock,design,bench,mutants -j 4): 30/30 18/20 survivors 90 93 (15 caught); SIGNOFF PARTIAL
ci37,both,6a70267,ci,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 37 min (03:08 to 03:45); top mutants 28/30 16/20 survivors 21 28 103 104 106 109 (96 97 caught)
one_go_8,both,59bfe74,signoff,0.1966,0.000,0.0301,0,0,,make -j2 signoff at default threads: partition and top SIGNOFF PASS (34 checks each); fix stage split net32485 (fanout32490 311.5 fF); own checks pass
handoff_8,both,59bfe74,views,,,,,,,make views and make handoff-check on one-go run 8's build: 30 files (runs/views_onego_8.rst); scan_clk arcs 304 a partition view 367 a top view; hand-off check 24 of 24 a level with 0 ports differing
ci_930067d,both,930067d,ci,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 2128 s; group bench 16/16; top bench 20/20 coverage and mutants pass
