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

# nets over the antenna rule, each with the gate pins that break it
proc antenna_violations {file} {
  check_antennas -report_file $file
  set found {}
  set net ""
  set pin ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    regexp {^Net:\s+(\S+)} $line -> net
    regexp {^\s+Pin:\s+(\S+)} $line -> pin
    if {[string match *VIOLATED* $line]} {
      if {![dict exists $found $net]} { dict set found $net {} }
      dict set found $net [lsort -unique [concat [dict get $found $net] [list $pin]]]
    }
  }
  close $channel
  return $found
}

# A net that breaks the rule again after a round of diodes gets a buffer in
# front of each gate that breaks it. chain_in[582] of run top_route_18 kept
# 465 against 200 on Metal2 through eight rounds: its 490 um Metal2 run went
# straight into the gate, while each new diode was joined on Metal3, above
# the run, and protected nothing. The buffer's larger input takes the run
# (sg13g2_buf_8, 3.4 times the gate area of a 1x input), and its output
# reaches the gate over a few microns.
proc split_antenna_nets {nets} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  global_route -start_incremental
  dict for {name pins} $nets {
    foreach pin $pins {
      set sta_pin [get_pins -quiet $pin]
      if {![llength $sta_pin]} continue
      lassign [[sta::sta_to_db_pin $sta_pin] getAvgXY] -> x y
      set net [get_nets -of_objects $sta_pin]
      set driven [[sta::sta_to_db_pin $sta_pin] getNet]
      if {[$driven getWire] ne "NULL"} { odb::dbWire_destroy [$driven getWire] }
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $sta_pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name antenna_split -net_name antenna_split
      incr split
    }
  }

  # Only the new buffers move, since every other cell's wires are routed.
  # They are told apart by name in the database, where a buffer in a
  # hierarchy carries escaped brackets that the timer's names lack.
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  puts "antenna: $split gate pins split from their nets"
}

# New diodes need their own route. Rounds found 335, 61, 14 and 5 nets in
# run top_route_5, and one net was still left after eight in top_route_18,
# so eight rounds are allowed, and a net found in two rounds before is split.
set seen {}
for {set round 0} {$round < 8} {incr round} {
  set found [antenna_violations $build/reports/5_2_antennas_$round.rpt]
  if {![dict size $found]} break
  remove_fillers
  set again {}
  dict for {net pins} $found {
    dict incr seen $net
    if {[dict get $seen $net] >= 3} { dict set again $net $pins }
  }
  if {[dict size $again]} { split_antenna_nets $again }
  repair_antennas -iterations 1 -ratio_margin 20
  filler_placement $fill
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/5_2_antennas.rpt

write_db $build/5_2_route.odb
