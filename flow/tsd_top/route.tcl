source flow/common.tcl
source flow/timing.tcl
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
detailed_route {*}$route_options

# New diodes need their own route. Rounds found 335, 61, 14 and 5 nets in
# run top_route_5, and one net was still left after five in top_route_16b,
# so eight rounds are allowed.
for {set round 0} {$round < 8 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 20
  filler_placement $fill
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/5_2_antennas.rpt

write_db $build/5_2_route.odb
