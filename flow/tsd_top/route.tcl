source flow/common.tcl
source flow/timing.tcl
source flow/tsd_top/routing.tcl
set ::clock_tree_built 1
load_design $build/5_1_grt.odb constraints/tsd_top_func.sdc
file mkdir $build/reports

# Plain fill goes in before routing, where it stays clean. Decap cells would
# break the first-metal spacing rule.
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill
global_connect
check_placement -verbose

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_options [list -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1]

route_with_antennas $build/reports/5_2 $route_options $fill

write_db $build/5_2_route.odb
