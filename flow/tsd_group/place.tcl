source flow/common.tcl
source flow/scan_chains.tcl
source flow/timing.tcl
load_design $build/2_3_pdn.odb constraints/tsd_group_func.sdc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# global placement
global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1

# chains by location, one per lane on grp_clk and one on core_clk
stitch_chains grp_clk {0 1 2 3} {grp_lock}
stitch_chains core_clk {4} {grp_lock}
write_db $build/3_1_global.odb

# continuous integration stops at a legal global placement
if {$::env(TSD_PLACE) eq "global"} {
  detailed_placement
  global_connect
  write_db $build/3_place.odb
  exit
}

# electrical and setup repair on placement parasitics
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 80
remove_buffer_chains
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 80 -sequence unbuffer,sizeup,swap,clone,split
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_setup_by_clock 20
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}

write_db $build/3_place.odb
