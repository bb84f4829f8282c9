Partition sign-off, first whole run
===================================

The whole sign-off ran on the first routed partition (``group_route_1``),
in both modes, in 18 minutes::

  SIGNOFF FAIL tsd_group (not signed off): 19 passed; failed: bench, coverage, mutants,
    gatesim, crossings, power, ir, slack, record

The layout checks passed: placement, grid, routing, antenna, DRC (the main
and the extra rules) and LVS. So did equivalence and the RTL comparison
with scan held off, the structure, the clocks (tree, port-register spread
and clock slew at every corner) and the electrical limits. Functional
timing met at every corner, with setup at +0.011 ns at the slow corner with
maximum RC, against +0.264 ns in the flow's own extraction at nominal RC.

The misses and what followed:

===========================  =========================================================  ==========================================
item                         figure                                                     cause and action
===========================  =========================================================  ==========================================
bench clock/core_clk         ran at 5.556 ns, signed off at 7.518 ns                    the bench takes the first clock of the
                                                                                        design file as core_clk; core_clk is
                                                                                        now listed first, and the bench passes
bench clock/scan_clk         no run toggles it                                          no functional run shifts; scan_clk has no
                                                                                        bench period now
power period/core_clk, ir    workload at the wrong core_clk period                      as for the bench
crossings unlisted/func      4 crossings from ``gen_track[3].u_fifo.write_count``       synthesis merged the top Gray bit with
                                                                                        the equal top bit of the binary count;
                                                                                        listed as a synchronizer crossing
slack hold/shift             -0.076 ns at ``grp_soft[0]`` (fast), 24 endpoints          shift has no minimum input delay; hold
                                                                                        repair now sees it
slack removal/shift          -0.023 ns at the reset synchronizers (fast)                the group reset pin passes a delay cell
coverage branches            89.95% (90%)                                               the bench's, listed as pending
mutants                      8 of 30 and 9 of 20 caught                                 the bench's, listed as pending
gatesim                      group 0's restart took 1,806 (netlist) and 1,386 (final)   run with core_clk at 5.556 ns, rerun
                             core cycles against 1,122, from random starts              after the design-file fix
record                       no row in the record of sign-off figures                   written by the final run
===========================  =========================================================  ==========================================

Figures of this run: 54,793 synthesized cells, die 1.476 mm2, cell area
0.973 mm2, wire length 2.40 m, worst setup +0.011 ns, worst hold -0.076 ns
(shift). The IR-drop check did not run, because the workload's power was
refused.
