source flow/common.tcl
source flow/timing.tcl
set ::clock_tree_built 1
read_db $build/4_cts.odb
source flow/wire_rc.tcl
read_sdc constraints/tsd_top_shift.sdc
set_propagated_clock [all_clocks]

# In shift, rst_n reaches every reset pin through the bypass multiplexers,
# against scan_clk. The functional constraints never time that path, and
# fanout repair left it on chains of small buffers (recovery -0.272 ns in run
# top_signoff_1), so it is repaired here in shift mode, after the tree and
# before the functional repairs of global routing. The path read +2.0 ns here
# and lost about 2.3 ns to hold buffers and routed wire by sign-off, hence
# the margin.
estimate_parasitics -placement
report_setup_by_clock 5
repair_timing -setup -setup_margin 2.5 -repair_tns 100 -max_utilization 80

# Hold and removal in shift, at both corners. rst_n reaches the core reset
# synchronizer's reset pins straight from the port with no minimum delay
# against scan_clk, and missed removal by 0.025 ns at the fast corner (run
# top_signoff_10). The functional repairs never see that check.
report_worst_slack -min
repair_timing -hold -hold_margin 0.1 -max_utilization 80
report_worst_slack -min
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_setup_by_clock 5

write_db $build/4_2_shift.odb
