source flow/common.tcl
read_db $build/2_2_scan.odb

# supplies, the banks' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Metal1 rails under TopMetal1 and TopMetal2 straps with the supply pins on
# TopMetal2, the first TopMetal1 strap in the west strip of port buffers
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 4.0
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TopMetal1 lands on the partitions' Metal5 supply pins
set groups {}
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tsd_group"} { lappend groups [$inst getName] }
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend banks [$inst getName] }
}
define_pdn_grid -macro -name groups -instances $groups -grid_over_boundary
add_pdn_connect -grid groups -layers {Metal5 TopMetal1}

# Metal5 straps across the banks' Metal4 supply pins, joined to TopMetal1
define_pdn_grid -macro -name banks -instances $banks -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.4 -pitch 15.12 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

write_db $build/2_3_pdn.odb
