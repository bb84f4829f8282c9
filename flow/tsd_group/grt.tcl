source flow/common.tcl
source flow/timing.tcl
source flow/clock_tree.tcl
source flow/tsd_group/shift_hold.tcl
set ::clock_tree_built 1
load_design $build/4_cts.odb constraints/tsd_group_func.sdc
# routed lengths need only the sign-off corner's factor
set ::wire_cap_scale 1.12
source flow/wire_rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
file mkdir $build/reports

# Signals stay on Metal2 to Metal4 below the Metal5 grid. Metal2 is crowded by
# pin access and Metal3 is the only free horizontal layer, so Metal2 gives up
# most of its global capacity and Metal3 and Metal4 little.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# repairs on global-route parasitics
estimate_parasitics -global_routing
report_setup_by_clock 5
repair_design
global_route -start_incremental
detailed_placement
# The incremental router writes its congestion report under a garbled file
# name in the working folder, so it is given none.
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_utilization 80
shift_hold_budgets
repair_timing -hold -hold_margin 0.08 -max_utilization 80
global_route -start_incremental
detailed_placement
global_route -end_incremental

# antennas, whose diodes go in before detailed routing
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_clock_tree {grp_clk core_clk}
report_setup_by_clock 10
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_1_grt.odb
