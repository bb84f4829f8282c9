# The last repair round of the ECO, sourced at its end in the same session,
# since only there does the detailed router route changed nets alone: a
# fresh session's detailed_route on a routed database routed every net again
# over its old wires (a trial on the routed partition doubled its wire
# length and left 427,000 shorts and spacing violations). The ECO routes
# every net again after its repairs, and the new routes move wires that its
# margins were set on. A few pins came out over a limit that the ECO's own
# extraction had met (run top_signoff_14: track 8's capture read chain at
# 2.598 ns against 2.507, writer 9's join_now at 310 fF against 300 with its
# diodes, and the clock pin of u_reset_stage1 at 150.69 ps against 150 at
# the typical corner). This round reads the routed database as the sign-off
# does, at all three corners, mends only the nets near a limit, and routes
# them again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# limits of the sign-off and the fraction of them that this stage keeps
set slew_limit 2.5074
set clock_slew_limit 0.150
set fraction [expr {[info exists ::env(TSD_FIX_FRACTION)] ? $::env(TSD_FIX_FRACTION) : 0.92}]
set clock_fraction [expr {[info exists ::env(TSD_FIX_CLOCK_FRACTION)] ? $::env(TSD_FIX_CLOCK_FRACTION) : $fraction}]

# the sign-off's extraction, on the resistances that the ECO has set
proc extract_corners {tag} {
  global build platform
  # new buffers and their nets share names, whose SPEF nodes would read as
  # the buffers' pins (STA-1652 in the first trial of this round)
  rename_nets_apart
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/reports/${tag}_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $build/reports/${tag}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $build/reports/${tag}_fast.spef
  foreach corner {slow typ fast} {
    read_spef -corner $corner $build/reports/${tag}_$corner.spef
  }
}

proc liberty_cap_limits {file} {
  set limits {}
  set cell ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} continue
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} { dict set limits $cell/$pin $value }
  }
  close $channel
  return $limits
}
set cap_limits [liberty_cap_limits $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]

# Violator lines of report_check_types, name, limit, value and slack; a
# VIOLATED line that does not read so stops the stage.
proc violators {report} {
  set found {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> name limit value]} {
      error "fix: unparsed report line: $line"
    }
    lappend found [list $name $value]
  }
  close $channel
  return $found
}

# Nets near a limit, as a dict from net name to the kind and worst value:
# signal nets over the fraction of the slew limit at any pin or of their
# driver's capacitance limit (the diodes count, as in the sign-off), and
# clock nets with a register or macro clock pin over the fraction of the
# clock-pin slew limit at the typical corner.
proc nets_near_limits {tag} {
  global build slew_limit clock_slew_limit fraction clock_fraction cap_limits
  set nets {}

  set report $build/reports/5_3_fix_${tag}_signal.rpt
  set_max_capacitance [expr {0.3 * $fraction}] [current_design]
  set_max_transition [expr {$slew_limit * $fraction}] [current_design]
  report_check_types -max_capacitance -max_slew -violators -digits 4 > $report
  set_max_capacitance 1000 [current_design]
  set_max_transition 1000 [current_design]
  foreach item [violators $report] {
    lassign $item name value
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set key [get_property [get_cells -of_objects $driver] ref_name]/[get_property $driver lib_pin_name]
    set cap_limit [expr {[dict exists $cap_limits $key] ? [dict get $cap_limits $key] : 0.3}]
    set over_slew [expr {[get_property $pin slew_max] >= $slew_limit * $fraction}]
    set over_cap [expr {[get_full_name $pin] eq [get_full_name $driver] && $value >= $fraction * $cap_limit}]
    if {!$over_slew && !$over_cap} continue
    dict set nets [get_full_name $net] [list signal $value $name]
  }

  set report $build/reports/5_3_fix_${tag}_clock.rpt
  set_max_transition [expr {$clock_slew_limit * $clock_fraction}] [current_design]
  report_check_types -max_slew -scenes typ -violators -digits 4 > $report
  set_max_transition 1000 [current_design]
  foreach item [violators $report] {
    lassign $item name value
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate|antenna)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} continue
    dict set nets [get_full_name $net] [list clock $value $name]
  }

  dict for {name item} $nets {
    puts [format "fix %s: %s net %s, %s at %.4f" $tag [lindex $item 0] $name [lindex $item 2] [lindex $item 1]]
  }
  puts "fix $tag: [dict size $nets] nets near a limit"
  return $nets
}

# A signal net's driver is sized up a step where its family has one, and
# the net gets a sg13g2_buf_4 halfway between the driver and the centre of
# its loads, which take the buffer's output; its diodes stay on the driver's
# side. A sg13g2_buf_8 there loaded a weak driver more than the loads it
# took (a trial on the routed partition read 0.86 ns before and 1.05 ns
# after on one such net). A clock net's driver is sized up a step, and the
# net is routed again at twice the spacing.
proc upsize {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^sg13g2_(s?df|dl|lgcp|slgcp|sighold|antenna|tie|fill|decap)} $master]} return
  if {![regexp {^(sg13g2_\w+?)_([0-9]+)$} $master -> family size]} return
  set sizes {1 2 4 8 16}
  set index [lsearch $sizes $size]
  if {$index < 0 || $index + 1 >= [llength $sizes]} return
  set larger [get_lib_cells -quiet */${family}_[lindex $sizes [expr {$index + 1}]]]
  if {![llength $larger]} return
  replace_cell $cell [lindex $larger 0]
  puts "fix: [get_full_name $cell] $master -> [get_name [lindex $larger 0]]"
}

proc mend_nets {nets} {
  global dbu
  set block [ord::get_db_block]
  set touched {}
  dict for {name item} $nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]} {
      puts "fix: $name has no standard-cell driver, left as it is"
      continue
    }
    if {[lindex $item 0] eq "signal"} {
      set loads {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend loads $pin
      }
      if {![llength $loads]} continue
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] -> x0 y0
      set xs 0.0
      set ys 0.0
      foreach sink $loads {
        lassign [[sta::sta_to_db_pin $sink] getAvgXY] -> x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set x [expr {($x0 + $xs / [llength $loads]) / 2.0 / $dbu}]
      set y [expr {($y0 + $ys / [llength $loads]) / 2.0 / $dbu}]
      upsize [get_cells -of_objects $driver]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name fix_split -net_name fix_split
      puts [format "fix: %s buffered at (%.1f, %.1f) um" $name $x $y]
      dict set touched $name 1
    } else {
      upsize [get_cells -of_objects $driver]
      lappend ::wide_nets [[sta::sta_to_db_net $net] getName]
      dict set touched $name 1
    }
  }
  return $touched
}

set route_options [list -output_drc $build/reports/5_3_fix_drc.rpt -drc_report_iter_step 10 -verbose 1]
create_ndr -name clock_fix \
  -width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2 TopMetal1 1.64 TopMetal2 2.0} \
  -spacing {Metal1 0.18 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 1.64 TopMetal2 2.0}
set rounds 2
for {set round 1} {$round <= $rounds + 1} {incr round} {
  extract_corners 5_3_fix_$round
  report_setup_by_clock 5
  report_worst_slack -min
  set nets [nets_near_limits round$round]
  if {![dict size $nets] || $round > $rounds} break

  # Only new and resized cells move, and only their nets are routed again.
  # Every net is estimated first, because the buffer insertion refuses nets
  # left without parasitics by the edits of routing (EST-0104 in the first
  # trial of this round); the estimates serve only the edits.
  est::set_parasitics_src placement
  estimate_parasitics -placement
  remove_fillers
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
  set ::wide_nets {}
  mend_nets $nets
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set rerouted [$net getName] $net
    }
  }
  foreach name $::wide_nets {
    set net [$block findNet $name]
    assign_ndr -ndr clock_fix -net $name
    dict set rerouted $name $net
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "fix round $round: [llength $changed] new or resized cells, [dict size $rerouted] nets routed again"
  global_route -end_incremental
  filler_placement $fill
  global_connect
  check_placement -verbose

  route_with_antennas $build/reports/5_3_fix_$round $route_options $fill
  set drc_left 0
  set channel [open $build/reports/5_3_fix_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type} $line]} { incr drc_left }
  }
  close $channel
  puts "fix round $round: $drc_left routing violations after the detailed route"
  if {$drc_left} {
    write_db $build/reports/5_3_fix_failed.odb
    error "fix: $drc_left routing violations after the detailed route"
  }
}

# a net still near a limit after the last round is left to the sign-off
if {[dict size $nets]} {
  puts "fix: [dict size $nets] nets still near a limit after $rounds rounds"
}
