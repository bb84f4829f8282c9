source flow/common.tcl

read_verilog $build/1_synth.v
link_design tsd_group

# synthesis buffers go, and repair rebuilds what placement needs
remove_buffers

# Fixed outline, derived in the specification (Outline derivation) from the
# frozen RTL's synthesis at 58% utilization in a 6:1 slot. Growth after the
# freeze raises utilization and leaves the outline and the top's slot alone.
set margin_x 4.8
set margin_y 3.78
set core_width 723.36
set core_height 2169.72
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^sg13g2_dfrbp} [$master getName]]} {
    set twin [$db findMaster [string map {sg13g2_d sg13g2_sd} [$master getName]]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2 with scan twins +%.0f um2, starting utilization %.3f" \
  $die_width $die_height $core_width $core_height $cell_area $scan_area \
  [expr {($cell_area + $scan_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions route on Metal2 to Metal4, Metal5 carries the grid
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Pins follow the four lanes, which run as bands from north to south. West
# pins feed the lanes, east pins leave each lane beside it, and shared pins
# sit between lanes 1 and 2.
set pitch 0.42
set band [expr {$core_height / 4}]
set top [expr {$margin_y + $core_height}]
proc lane_centre {track} {
  global top band
  return [expr {$top - ($track + 0.5) * $band}]
}
set placed {}
proc place_column {names x centre spacing} {
  global pitch placed
  set first [expr {$centre + ([llength $names] - 1) * $spacing / 2.0}]
  set index 0
  foreach name $names {
    set y [expr {round(($first - $index * $spacing) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary
    lappend placed $name
    incr index
  }
}
proc bits {port low high} {
  set names {}
  for {set i $high} {$i >= $low} {incr i -1} { lappend names "$port\[$i\]" }
  return $names
}

set west 0
set east $die_width
for {set track 0} {$track < 4} {incr track} {
  place_column [bits grp_soft [expr {6 * $track}] [expr {6 * $track + 5}]] $west [lane_centre $track] 4.2
  set lane_pins [concat cw_valid\[$track\] cw_ready\[$track\] \
    [bits cw_data [expr {50 * $track}] [expr {50 * $track + 49}]] scan_in\[$track\] scan_out\[$track\]]
  place_column $lane_pins $east [lane_centre $track] 1.68
}
set middle [expr {$margin_y + $core_height / 2}]
place_column {grp_valid grp_clk grp_lock} $west $middle 4.2

set shared {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] ni $placed} { lappend shared [$bterm getName] }
}
place_column [lsort -dictionary $shared] $east $middle 1.68

write_db $build/2_1_floorplan.odb
