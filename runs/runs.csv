run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_1,tsd_group,46029e8,synthesis,,,,,,,first flat synthesis at NUM_PHASES 7: 47750 cells 7589 flops; 5 gives 38657 and 9 gives 57253
synth_2,tsd_group,be568fd,synthesis,,,,,,725354,NUM_PHASES 5 in the flow's synthesis: 52160 cells (49888 logic) 6984 flops
group_place_1,tsd_group,e2d6384,placement,-0.306,-14.066,,,,1181443,grp_clk worst from correlator history through acquisition into the trellis; core_clk +1.075; crossings +0.052
top_place_1,tsd_top,e2d6384,placement,0.076,0.000,,,,766142,core_clk worst; grp_clk0-3 +0.158 to +0.773; crossings +0.895; partition views from a first clock tree
