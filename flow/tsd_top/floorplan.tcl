source flow/common.tcl

read_verilog $build/1_synth.v
link_design tsd_top

# One tie a load. A single tie held the reset pins of every reset-less flop
# in the output buffer, and the net broke the slew limit (run top_signoff_1).
# The ties must be split before remove_buffers.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# A bank's constant pins (byte mask, test and delay inputs) sit in one row on
# its bottom edge, where a tie a pin put 158 ties a bank and overflowed global
# routing at the pins (trial of run top_grt_9). One tie for all of a bank's
# pins broke the macro's 0.38 ns slew limit at the fast corner (run
# top_signoff_4), so neighbouring pins share a tie in groups of 16.
set block [ord::get_db_block]
set bank_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
  set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {![regexp {^(u_bank\d+)/u_sram$} [[$load getInst] getName] -> bank]} continue
  dict lappend bank_pins $bank,$master [list [[[$load getMTerm] getBBox] xMin] $load $inst $net]
}
set kept 0
set merged 0
dict for {key pins} $bank_pins {
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x load inst net
    if {$index % 16 == 0} {
      set shared $net
      incr kept
    } else {
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr merged
    }
    incr index
  }
}
puts "bank ties: $kept kept, $merged merged into them"

# synthesis buffers go, and repair rebuilds what placement needs
remove_buffers

# Fixed slot, derived in the specification (Outline derivation) from the
# partition's fixed outline: four partitions stacked with 20.16 um channels
# and 11.34 um margins along, and across them the port strip, the partition,
# the 200 um corridor and a bank. Each channel is a whole number of Metal3
# pitches, so every partition's pins land on the top's tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set group_master [$db findMaster tsd_group]
set bank_master [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set margin_x 10.08
set margin_y 11.34
set strip 14.4
set channel 20.16
set die_width 1564.32
set die_height 8792.28
set group_width [expr {[$group_master getWidth] / double($dbu)}]
set group_height [expr {[$group_master getHeight] / double($dbu)}]
puts [format "slot: %.2f x %.2f um (%.1f:1) for a %.2f x %.2f um partition" \
  $die_width $die_height [expr {$die_height / $die_width}] $group_width $group_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# the top routes on Metal2 to Metal5, power on the two thick metals
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc by_index {insts} {
  set ranked {}
  foreach inst $insts {
    regexp {(\d+)$} [lindex [split [$inst getName] /] 0] -> index
    lappend ranked [list $index $inst]
  }
  return [lsort -integer -index 0 $ranked]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Partitions stacked north to south beside the west strip. Positions are
# whole database units, so the pins stay exactly on the tracks.
set groups {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "tsd_group"} { lappend groups $inst }
  if {[string match RM_IHPSG13_* [$master getName]]} { lappend banks $inst }
}
set track_pitch [expr {round(0.42 * $dbu)}]
set channel_units [expr {round($channel * $dbu)}]
set stack [expr {4 * [$group_master getHeight] + 3 * $channel_units}]
set stack_top [expr {([$core yMax] - ([$core dy] - $stack) / 2) / $track_pitch * $track_pitch}]
foreach item [by_index $groups] {
  lassign $item index inst
  set y [expr {$stack_top - ($index + 1) * [$group_master getHeight] - $index * $channel_units}]
  $inst setOrient R0
  $inst setLocation [expr {[$core xMin] + round($strip * $dbu)}] $y
  $inst setPlacementStatus FIRM
}

# each track's lane centre, from its FIFO read pins on the partition's east edge
foreach item [by_index $groups] {
  lassign $item index inst
  set sums {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^cw_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set box [$iterm getBBox]
    dict lappend sums [expr {4 * $index + $bit / 50}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  dict for {track values} $sums {
    set lane_centre($track) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}
puts [format "partitions: %.2f x %.2f um, stack %.2f um, corridor %.2f um" $group_width $group_height [expr {$stack / double($dbu)}] \
  [expr {$core_right - [$bank_master getWidth] / double($dbu) - $core_left - $strip - $group_width}]]

# Banks flush with the east core edge and unrotated, their pins facing south
# to the bank writer, each just north of its lane's centre line. The pins'
# centres sit on a Metal3 track, where the router's jogs to them run. Their
# x positions follow the macro's 11.24 um bit pitch, so no placement puts
# them all on the 0.48 um Metal2 tracks.
set bank_offset 12.0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$mterm getMPins] 0] getBBox]
  set bank_pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  break
}
foreach item [by_index $banks] {
  lassign $item track inst
  set pin_y [expr {round(($lane_centre($track) + $bank_offset) * $dbu) + $bank_pin_y}]
  $inst setOrient R0
  $inst setLocation [expr {[$core xMax] - [$bank_master getWidth]}] \
    [expr {round($pin_y / double($track_pitch)) * $track_pitch - $bank_pin_y}]
  $inst setPlacementStatus FIRM
}

# No rows go under the blocks or in the channels. The halos across are narrow,
# so the strip and the corridor keep their rows.
cut_rows -halo_width_x 2.4 -halo_width_y 10

# Group pins face their partition on the west edge. A partition's scan pins
# leave on the east edge level with it, because its chains' outputs come from
# behind the partition's own clock tree and have no time for the run to the
# middle. The rest sits at the middle of the east edge between the banks of
# tracks 7 and 8.
set pitch 0.42
set placed {}
foreach item [by_index $groups] {
  lassign $item index inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      set box [$iterm getBBox]
      set y [snap [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pitch]
      if {[regexp {^grp(_clk)?\d} $name]} {
        place_pin -pin_name $name -layer Metal3 -location [list 0.4 $y] -pin_size {0.8 0.2}
        lappend placed $name
      } elseif {[regexp {^scan_(in|out)\[} $name]} {
        place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_width - 0.4}] $y] -pin_size {0.8 0.2}
        lappend placed $name
      }
    }
  }
}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} { lappend east [$bterm getName] }
}
set middle [expr {($lane_centre(7) + $lane_centre(8)) / 2}]
set first [expr {$middle + ([llength $east] - 1) * 0.84 / 2}]
set index 0
foreach name [lsort -dictionary $east] {
  set y [snap [expr {$first - $index * 0.84}] $pitch]
  place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_width - 0.4}] $y] -pin_size {0.8 0.2}
  incr index
}

write_db $build/2_1_floorplan.odb
