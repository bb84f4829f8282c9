source flow/common.tcl
source flow/timing.tcl
source flow/clock_tree.tcl
source flow/tsd_group/shift_hold.tcl
set ::clock_tree_built 1
load_design $build/5_2_route.odb constraints/tsd_group_func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# repairs on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
read_spef $build/5_3_eco_before.spef
report_setup_by_clock 5
report_worst_slack -min

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization 85
shift_hold_budgets
repair_timing -hold -hold_margin 0.04 -max_utilization 85
detailed_placement

# Nets of new, moved or resized cells lose their wires, so the incremental
# global route and the router take them up again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt

set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_3_antennas.rpt

write_db $build/5_3_eco.odb
