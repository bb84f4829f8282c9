source flow/common.tcl
read_db $build/2_2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Metal1 rails, Metal4 straps, Metal5 straps as the block's supply pins
define_pdn_grid -name core -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 75.6 -offset 18.9
add_pdn_stripe -grid core -layer Metal5 -width 2.4 -pitch 30.24 -offset 7.56 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

write_db $build/2_3_pdn.odb
