source flow/common.tcl
source flow/scan_chains.tcl
source flow/timing.tcl
load_design $build/2_3_pdn.odb constraints/tsd_top_func.sdc
source flow/tsd_top/flow_bounds.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Each track's writer and capture are placed in a band of rows below their
# bank, where its pins are, down to 30 um past the lane boundary, so the lane
# runs west to east and no track's own wires cross a bank row. The rows above
# each bank and the corridor stay free for the aligner, the output buffer and
# the configuration unit, because the placer keeps every other cell out of a
# band. The bands bind global placement only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set corridor_east [$core xMax]
foreach inst [$block getInsts] {
  if {[regexp {^u_bank(\d+)/u_sram$} [$inst getName] -> track]} {
    set corridor_east [expr {min($corridor_east, [[$inst getBBox] xMin])}]
    set bank_bottom($track) [[$inst getBBox] yMin]
  }
  if {[[$inst getMaster] getName] ne "tsd_group"} continue
  regexp {(\d+)$} [$inst getName] -> index
  set sums {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^cw_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    dict lappend sums [expr {4 * $index + $bit / 50}] [lindex [$iterm getAvgXY] 2]
  }
  dict for {track values} $sums {
    set lane($track) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}
set gap [expr {30 * $dbu}]
set middle_band [expr {100 * $dbu}]
for {set track 0} {$track < 16} {incr track} {
  set south [expr {$track == 15 ? [$core yMin] : int(($lane($track) + $lane([expr {$track + 1}])) / 2 + $gap)}]
  if {$track == 7} {
    set south [expr {max($south, $bank_bottom($track) - $middle_band)}]
    set middle_north $south
  }
  set region [odb::dbRegion_create $block track_$track]
  odb::dbBox_create $region $corridor_east $south [$core xMax] $bank_bottom($track)
  set band($track) [odb::dbGroup_create $region track_$track]
}
set fenced 0
foreach inst [$block getInsts] {
  if {![regexp {^g_track\\\[(\d+)\\\]\.} [$inst getName] -> track]} continue
  $band($track) addInst $inst
  incr fenced
}
puts "track bands: $fenced cells"

# The aligner, the output buffer and the configuration unit fill the gap
# between the banks of tracks 8 and 7, beside the stream pins, with track 7's
# band kept short. Spread past bank 7, the buffer's entry clocks and read
# multiplexer crossed it (run top_grt_5).
set corridor_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsd_group"} {
    set corridor_west [expr {max($corridor_west, [[$inst getBBox] xMax])}]
  }
}
set bank_top [[[$block findInst u_bank8/u_sram] getBBox] yMax]
set region [odb::dbRegion_create $block middle]
odb::dbBox_create $region [expr {$corridor_west + 3 * $dbu}] [expr {$bank_top + 3 * $dbu}] [$core xMax] $middle_north
set band(middle) [odb::dbGroup_create $region middle]
set fenced 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(aligner|output_buffer|config)/} [$inst getName]]} continue
  $band(middle) addInst $inst
  incr fenced
}
puts "middle region: $fenced cells"

# Global placement keeps its timing repairs virtual. Once it kept them, the
# unfenced cells diverged and were left scattered over the partitions (run
# top_place_4).
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density 0.68 -pad_left 1 -pad_right 1
foreach name [array names band] {
  set region [$band($name) getRegion]
  odb::dbGroup_destroy $band($name)
  odb::dbRegion_destroy $region
}

# The read path's OR chain runs the length of the slot, and only the corridor
# passes the bank rows, so the gates on each link (driver and loads) move into
# the corridor at their height before legalization.
set moved 0
foreach net [$block getNets] {
  if {![regexp {^chain_(in|out)\\\[(\d+)\\\]$} [$net getName] -> side bit]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set x [expr {int($corridor_west + (10 + ($bit % 48) * 1.7) * $dbu)}]
    $inst setLocation $x [lindex [$inst getLocation] 1]
    incr moved
  }
}
puts "read chain gates in the corridor: $moved"

# chains by location, four on core_clk
stitch_chains core_clk {20 21 22 23} {}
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
# buffer_ports and repair_design pass over an input held by case analysis,
# which left scan_mode's net across the slot unbuffered (3.1 ns of slew at
# the port in run top_signoff_6), so the case is lifted around them.
unset_case_analysis [get_ports scan_mode]
buffer_ports

# Partition outputs leave through 1x buffers. cw_data[140] of group 2 drove
# 102 fF over ten loads and took 2.28 ns out of the partition, against 1.74 ns
# at a light load (setup -0.051 ns into bank 10, run top_signoff_10), so an
# output with more than one load gets a buffer beside its pin.
set split 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsd_group"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getBTerms]]} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] }
    }
    if {[llength $loads] < 2} continue
    lassign [$iterm getAvgXY] -> x y
    set driver [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] -load_pins $loads \
      -location [list [expr {$x / double($dbu) + 3.0}] [expr {$y / double($dbu)}]] \
      -buffer_name partition_out -net_name partition_out
    incr split
  }
}
puts "partition outputs buffered: $split"
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
set_case_analysis 0 [get_ports scan_mode]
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
