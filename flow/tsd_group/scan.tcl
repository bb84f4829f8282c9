source flow/common.tcl
read_db $build/2_1_floorplan.odb

# scan twins, before the grid because scan_replace fails on this kit once it exists
scan_replace

# every scan enable from the port, the chains are stitched after placement
set block [ord::get_db_block]
set enable [$block findNet scan_en]
set count 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || ![[$inst getMaster] isSequential]} continue
  $pin connect $enable
  incr count
}
puts "scan flops: $count"

write_db $build/2_2_scan.odb
