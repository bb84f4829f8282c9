source flow/common.tcl
source flow/timing.tcl
source flow/tsd_top/routing.tcl
set ::clock_tree_built 1
load_design $build/5_2_route.odb constraints/tsd_top_func.sdc
source flow/tsd_top/flow_bounds.tcl
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
rename_nets_apart

# Extracted parasitics of the routed top at both corners, as the sign-off
# reads them: 20 ohm a cut on Via1 to Via4, and the capacitance scaled by
# 1.12 at the slow corner and by 0.88 at the fast one.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/reports/5_3_routed_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/reports/5_3_routed_fast.spef
read_spef -corner slow $build/reports/5_3_routed_slow.spef
read_spef -corner fast $build/reports/5_3_routed_fast.spef
# Nets that the repairs below create or change have no extracted
# parasitics. With no estimation source the resizer times them as bare pins
# (EST-0027, wire load models, none given): in the release run it put a
# sg13g2_buf_1 on 1.5 mm of the aligner's read address (360 fF after the
# route, setup -1.263 ns in the final report against +0.122 ns here). With
# placement as the source, a changed net gets a placement estimate and every
# other net keeps its extracted parasitics (setup then read -1.130 ns before
# the repair and +0.124 ns after it on that database).
est::set_parasitics_src placement
report_setup_by_clock 10
report_worst_slack -min

# The tree stage repairs hold on placement estimates, at both corners at
# once, with a margin of 0.1 ns. In top_signoff_11 the three setup misses
# (-0.388 ns, cw_data[43] of group 3 into bank 12's A_MEN and A_WEN) ran
# through two of its delay cells (hold35596 and hold36302, 1.26 ns at the
# slow corner), where the sign-off read 0.59 ns of hold slack at the fast
# corner with both in place, and this stage's extraction read 0.55. A delay
# cell that the tree stage named hold* on a path within setup_limit of
# missing setup goes, one at a time, when the worst hold slack through its
# output, less its own delay at the fast corner, keeps hold_margin.
proc remove_spare_hold_buffers {setup_limit hold_margin} {
  set removed 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set candidates {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_limit -group_path_count 2000 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {![string match sg13g2_dlygate* $cell] || ![string match hold* [get_property $inst name]]} continue
        dict set candidates [get_full_name $inst] $inst
      }
    }
    set taken 0
    dict for {name inst} $candidates {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set input [get_pins -of_objects $inst -filter "direction == input"]
      set slack [get_property $output slack_min]
      set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
                           [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
      if {$slack - $delay < $hold_margin} continue
      puts [format "hold buffer %s removed: hold slack %.3f ns, delay %.3f ns" $name $slack $delay]
      rsz::remove_buffers_cmd [list $inst]
      incr taken
    }
    incr removed $taken
    if {!$taken} break
  }
  puts "ECO: $removed hold buffers removed from paths short of setup"
  report_setup_by_clock 10
  report_worst_slack -min
}

# cells as routed, so that only new and resized ones move
foreach inst [$block getInsts] {
  set routed([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers

# The sign-off of top_route_18 read one pin over the capacitance limit
# (join_now of writer 9, 323 fF on a long wire to the aligner, where global
# routing had estimated under 210 fF) and -0.051 ns of setup on cw_data[140]
# of group 2 into bank 10's A_MEN. Sizing and buffers on the extracted
# parasitics close both kinds.
remove_spare_hold_buffers 0.05 0.1
# Every net is routed again below, and the new routes move wires: in the
# release run the read chain's net _02_ of track 4's capture unit went from
# 138 fF here to 175 fF at the slow corner, and its slew from 2.13 ns to
# 2.68 ns (limit 2.507). The margins cover that change. The repairs size
# their buffers on placement estimates, which came out at about half the
# routed load: in top_signoff_13 a sg13g2_buf_1 and a sg13g2_buf_2 that
# this stage had added drove 142 and 202 fF after the route, 1.57 ns of the
# aligner's read address path that missed setup by 0.371 ns. The two
# smallest buffers are kept out of these repairs, and so are the delay
# cells, which the repair otherwise takes as the smallest buffers left: in
# top_eco_15 it put 16 sg13g2_dlygate4sd3_1 on fanout repairs, one of them
# 1.2 ns on a sequencer's running bit into a partition's FIFO read gate,
# which flat timing missed by 0.13 ns.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_design -slew_margin 25 -cap_margin 20

# A long net stays over 80% of its driver's capacitance limit, or over 60%
# of the slew limit at a pin, after the repair, because the repair splits wires by
# their placement estimate: _033_ read 276 fF here against 300, 166 fF
# estimated, and 305 fF with its diodes in top_signoff_13, and track 9's
# capture read chain came out of top_eco_13 at 2.58 ns against 2.51. Each
# such net gets a sg13g2_buf_8 halfway between its driver and its loads.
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
proc split_long_nets {limits fraction slew_fraction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set report $::build/reports/5_3_long_nets.rpt
  set_max_capacitance [expr {0.3 * $fraction}] [current_design]
  set_max_transition [expr {2.5074 * $slew_fraction}] [current_design]
  report_check_types -max_capacitance -max_slew -violators -digits 4 > $report
  set_max_capacitance 1000 [current_design]
  set_max_transition 1000 [current_design]

  # drivers over the fraction of their own capacitance limit, and the
  # drivers of pins over the fraction of the slew limit
  set drivers {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^max capacitance} $line]} { set kind cap }
    if {[regexp {^max slew} $line]} { set kind slew }
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name value]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]} continue
    set key [get_property [get_cells -of_objects $driver] ref_name]/[get_property $driver lib_pin_name]
    set limit [expr {[dict exists $limits $key] ? [dict get $limits $key] : 0.3}]
    if {$kind eq "cap" && $value < $fraction * $limit} continue
    dict set drivers [get_full_name $driver] [list $driver $net $kind $value]
  }
  close $channel

  set split 0
  dict for {name item} $drivers {
    lassign $item pin net kind value
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x0 y0
    set xs 0.0
    set ys 0.0
    foreach sink $loads {
      lassign [[sta::sta_to_db_pin $sink] getAvgXY] -> x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set x [expr {($x0 + $xs / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($y0 + $ys / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name eco_split -net_name eco_split
    puts [format "long net %s: %s at %s %.4f, buffered at (%.1f, %.1f) um" [get_full_name $net] $name $kind $value $x $y]
    incr split
  }
  puts "ECO: $split long nets buffered"
}
split_long_nets [liberty_cap_limits $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib] 0.8 0.6

repair_timing -setup -setup_margin 0.1 -sequence unbuffer,sizeup,swap,buffer -max_utilization 85
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.03 -max_utilization 85

# Clock nets with slow register, clock gate or macro clock pins (loads other
# than the tree's buffers and delay cells) are routed again at twice the
# spacing below. The sign-off of top_eco_8 (run top_signoff_12) read 181 ps
# of clock-pin slew at the typical corner against 150 on the registers of
# clknet_3_6_0_clk_tap_1233776, whose sg13g2_buf_16 stands 200 to 300 um
# from its loads. Its pins read 0.11 to 0.17 ns (fast to slow corner) on the
# route stage's wires and 0.16 to 0.20 ns once this stage had routed every
# net again. Twice the width as well (run top_eco_11) broke the antenna rule
# on one of the eight nets through three rounds, and the split put a buffer
# in its clock path. Moving the drivers to their loads shifted the arrivals
# below them by -0.30 to +0.17 ns on placement estimates, which would undo
# the tree's balance. The nets are chosen on this stage's extraction, at the
# slow corner.
set wide_clock_limit 0.11
set wide_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  if {$worst > $wide_clock_limit} {
    lappend wide_clock_nets [$net getName]
    puts [format "wide spacing: %s, worst pin slew %.3f ns" [$net getName] $worst]
  }
}
puts "ECO: [llength $wide_clock_nets] clock nets to route at twice the spacing"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed($name)] && $routed($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
filler_placement $fill
global_connect
check_placement -verbose

# Every wire is routed again, globally and then in detail, on the global
# route stage's layers and adjustments. The router could not read back 3,213
# of the route stage's nets, whose wires end in a point extension, and
# stopped on them (DRT-1010) a few at a time when only the changed nets were
# routed again (run top_eco_5, six rounds in 35 minutes), and an incremental
# global route cannot follow a removed buffer (GRT-0703).
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "ECO: $unrouted nets to route again"
create_ndr -name clock_wide \
  -width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2 TopMetal1 1.64 TopMetal2 2.0} \
  -spacing {Metal1 0.18 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 1.64 TopMetal2 2.0}
foreach name $wide_clock_nets {
  assign_ndr -ndr clock_wide -net $name
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
pin_access
# The first make -j2 signoff from a clean clone (commit 6898c5c) stopped
# here on GRT-0116 after 30 congestion iterations: 3 tracks over in two
# neighbouring gcells beside bank 7 (capacity 24, usage 25 and 26), with
# 15% of the resources used over the die. An overflow of a track or two in
# a few gcells is left to the detailed router, which must end with no
# violation; more than that stops the stage. The antenna rounds' incremental
# routes then allow it too: without that, the first round's diodes marked
# the guides congested and the detailed router refused them (DRT-0352, in
# the second invocation of that run).
rename global_route global_route_strict
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} { lappend args -allow_congestion }
  global_route_strict {*}$args
}
rename repair_antennas repair_antennas_strict
proc repair_antennas {args} {
  if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
  repair_antennas_strict {*}$args
}
proc congestion_overflow {file} {
  set worst 0
  set total 0
  # the router writes the report only when overflow is left
  if {![file exists $file]} { return {0 0} }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {comment:.*overflow:\s*([0-9]+)} $line -> over]} {
      set worst [expr {max($worst, $over)}]
      incr total $over
    } elseif {[regexp {comment:} $line]} {
      error "congestion report: unparsed line: $line"
    }
  }
  close $channel
  return [list $worst $total]
}
file delete -force $build/reports/5_3_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/5_3_congestion.rpt -verbose
lassign [congestion_overflow $build/reports/5_3_congestion.rpt] worst_overflow total_overflow
puts "ECO: global route overflow $total_overflow tracks, at most $worst_overflow in a gcell"
if {$worst_overflow > 2 || $total_overflow > 8} {
  error "ECO: global route left $total_overflow tracks of overflow, at most $worst_overflow in a gcell"
}

# The repairs above leave placement as the estimation source, and the edits
# of routing (diodes, moved fill) then leave nets waiting for a new
# estimate, which the antenna split's buffer insertion refuses (EST-0104,
# inconsistent parasitics state; the release run's fourth invocation stopped
# on it). Every net is estimated again before a split, which clears them;
# the estimates are not used after the repairs.
rename split_antenna_nets split_antenna_nets_routed
proc split_antenna_nets {nets} {
  global unsplit
  estimate_parasitics -placement
  foreach name [dict keys $nets] {
    if {[dict exists $unsplit $name]} { dict unset nets $name }
  }
  if {![dict size $nets]} return
  return [split_antenna_nets_routed $nets]
}

# A split buffer whose input no wire reaches is taken out again, and its
# net is not split a second time. In run top_eco_12 the inputs of three
# split buffers stayed open through four routes, each routed again from the
# same guides, and the stage would have stopped on them.
set unsplit {}
proc undo_splits {buffers} {
  global unsplit
  set block [ord::get_db_block]
  estimate_parasitics -placement
  global_route -start_incremental
  dict for {name net_name} $buffers {
    puts "antenna split undone: $name, input $net_name unreached"
    dict set unsplit $net_name 1
    set inst [$block findInst $name]
    set output [[$inst findITerm X] getNet]
    foreach net [list [$block findNet $net_name] $output] {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set cell [get_cells -quiet -hierarchical *[lindex [split $name /] end]]
    if {[llength $cell] != 1} { error "antenna split buffer $name not found in the timer" }
    rsz::remove_buffers_cmd [list $cell]
  }
  global_route -end_incremental
}
rename unroute_open_nets unroute_open_nets_plain
proc unroute_open_nets {} {
  set buffers {}
  foreach open [pin_opens [[ord::get_db_block] getNets]] {
    lassign $open net iterm
    set inst [$iterm getInst]
    if {![string match *antenna_split* [$inst getName]] || [$iterm getIoType] ne "INPUT"} continue
    dict set buffers [$inst getName] [$net getName]
  }
  if {[dict size $buffers]} { undo_splits $buffers }
  return [unroute_open_nets_plain]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_options [list -output_drc $build/reports/5_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
# a route that leaves pins open is written out for diagnosis before the stage fails
if {[catch {route_with_antennas $build/reports/5_3 $route_options $fill} message]} {
  write_db $build/reports/5_3_eco_failed.odb
  error $message
}
# the overflow left above must be gone after the detailed route
set drc_left 0
set channel [open $build/reports/5_3_eco_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*violation type} $line]} { incr drc_left }
}
close $channel
puts "ECO: $drc_left routing violations after the detailed route"
if {$drc_left} {
  write_db $build/reports/5_3_eco_failed.odb
  error "ECO: $drc_left routing violations after the detailed route"
}

write_db $build/5_3_eco.odb
