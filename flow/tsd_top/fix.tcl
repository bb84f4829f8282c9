source flow/common.tcl
source flow/timing.tcl
source flow/tsd_top/routing.tcl
set ::clock_tree_built 1
load_design $build/5_3_eco.odb constraints/tsd_top_func.sdc
source flow/tsd_top/flow_bounds.tcl
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set slew_limit 2.5074
set fraction 0.95
rename_nets_apart

# The ECO routes every net again after it has judged them, so a long net can
# leave it over the slew limit or over its driver's capacitance limit that
# its old route met. This stage reads the ECO's routes as the sign-off does
# (the same extraction rules, cut resistances and slow-corner scaling) and
# splits only the signal nets near either limit at the slow corner.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract_slow {tag} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $build/reports/${tag}_slow.spef
  read_spef -corner slow $build/reports/${tag}_slow.spef
}

# Each output pin's capacitance limit at the slow corner, as the sign-off
# takes it from Liberty: the pin's max_capacitance, else its library's
# default_max_capacitance. The standard cells' limits are 0.3 pF for the
# smallest drive and up to 4.8 pF for the largest, and the slow libraries of
# the banks and partitions come from the environment.
proc liberty_cap_limits {} {
  global platform
  set limits {}
  set files [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  if {[info exists ::env(TSD_SLOW_LIBS)]} { lappend files {*}$::env(TSD_SLOW_LIBS) }
  foreach file $files {
    set default ""
    set cell ""
    set pin ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} { set default $value }
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
      if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} continue
      if {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} { dict set limits $cell/$pin $value }
    }
    close $channel
    if {$default ne ""} { dict set limits default:[file tail $file] $default }
  }
  return $limits
}
set cap_limits [liberty_cap_limits]
set stdcell_default [dict get $cap_limits default:sg13g2_stdcell_slow_1p08V_125C.lib]

# The limit of a driver pin from the table above; a pin with none of its own
# takes the standard cells' default, which is also the lowest limit they have.
proc cap_limit {pin} {
  global cap_limits stdcell_default
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  return [expr {[dict exists $cap_limits $key] ? [dict get $cap_limits $key] : $stdcell_default}]
}

# Signal nets with a pin over slew_limit, or a driver over cap_fraction of
# its own capacitance limit, from the violator lines of report_check_types
# at the slow corner; a line that does not parse stops the stage. The
# design's capacitance limit is set to cap_fraction of the lowest pin limit
# for the report, so that it lists every candidate; each listed driver is
# then judged against its own limit.
proc near_limit_nets {tag slew_limit cap_fraction} {
  global build stdcell_default
  set report $build/reports/${tag}_limits.rpt
  set_max_transition $slew_limit [current_design]
  set_max_capacitance [expr {$stdcell_default * $cap_fraction}] [current_design]
  report_check_types -max_slew -max_capacitance -scenes slow -violators -digits 4 > $report
  set_max_transition 1000 [current_design]
  set_max_capacitance 1000 [current_design]
  set nets {}
  set kind ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^max slew} $line]} { set kind slew }
    if {[regexp {^max capacitance} $line]} { set kind cap }
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \(VIOLATED\)} $line -> name required value]} {
      error "fix: unparsed report line: $line"
    }
    if {$kind eq ""} { error "fix: violator line outside a slew or capacitance section: $line" }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    if {$kind eq "cap"} {
      set limit [cap_limit $pin]
      if {$value < $cap_fraction * $limit} continue
      set text [format "%s %.4f pF of %.4f" $name $value $limit]
    } else {
      set text [format "%s %.4f ns" $name $value]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    dict lappend nets [get_full_name $net] "$kind $text"
  }
  close $channel
  dict for {name items} $nets { puts "fix $tag: $name: [join $items {; }]" }
  puts "fix $tag: [dict size $nets] nets near or over the limits"
  return $nets
}

# The edits run in a session of their own, so that the check after their
# route reads only its own extraction. The first session finds the nets and
# starts it.
if {![info exists ::env(TSD_FIX_NETS)]} {
  extract_slow 5_4_before
  set nets [near_limit_nets 5_4_before [expr {$slew_limit * $fraction}] $fraction]
  if {![dict size $nets]} {
    file copy -force $build/5_3_eco.odb $build/5_4_fix.odb
    exit
  }
  set list $build/reports/5_4_nets.txt
  set channel [open $list w]
  foreach name [dict keys $nets] { puts $channel $name }
  close $channel
  set ::env(TSD_FIX_NETS) $list
  exec openroad -exit -no_init -threads [sta::thread_count] -log $build/logs/5_4_fix_edits.log flow/tsd_top/fix.tcl >@ stdout 2>@ stderr
  exit
}
set nets {}
set channel [open $::env(TSD_FIX_NETS)]
while {[gets $channel line] >= 0} {
  if {[llength $line] != 1} { error "fix: unparsed net line: $line" }
  dict set nets $line 1
}
close $channel

# Each net gets a sg13g2_buf_4 halfway between its driver and the centre of
# its loads, which take the buffer's output. The buffer is made in the
# database, since the resizer's insert_buffer stops on EST-0104 on this
# routed database (inconsistent parasitics state), with or without
# estimated parasitics. Only the new cells move, and only their nets are
# routed again, on the ECO's layers.
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set count 0
dict for {name value} $nets {
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] != 1} { error "fix: net $name not found" }
  set net [sta::sta_to_db_net $sta_net]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [llength [$net getBTerms]] || ![llength $loads]} {
    puts "fix: $name has no standard-cell driver and loads, left as it is"
    continue
  }
  lassign [$driver getAvgXY] -> x0 y0
  set xs 0.0
  set ys 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] -> x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x [expr {round(($x0 + $xs / [llength $loads]) / 2.0)}]
  set y [expr {round(($y0 + $ys / [llength $loads]) / 2.0)}]
  incr count
  set inst [odb::dbInst_create $block $buffer fix_split_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block fix_split_net_$count]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts [format "fix: %s buffered at (%.1f, %.1f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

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
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "fix: $count nets split, [llength $changed] new or resized cells, [dict size $rerouted] nets routed again"
global_route -end_incremental
filler_placement $fill
global_connect
check_placement -verbose

set route_options [list -output_drc $build/reports/5_4_fix_drc.rpt -drc_report_iter_step 10 -verbose 1]
if {[catch {route_with_antennas $build/reports/5_4 $route_options $fill} message]} {
  write_db $build/reports/5_4_fix_failed.odb
  error $message
}
set drc_left 0
set channel [open $build/reports/5_4_fix_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*violation type} $line]} { incr drc_left }
}
close $channel
puts "fix: $drc_left routing violations after the detailed route"
if {$drc_left} {
  write_db $build/reports/5_4_fix_failed.odb
  error "fix: $drc_left routing violations after the detailed route"
}

# The database is written ahead of the extraction, which drops the wires'
# patches (a first write after it left 14,412 Metal2 minimum-area
# violations in the sign-off's routing check). The routed result must be
# under the limit itself.
write_db $build/5_4_fix.odb
extract_slow 5_4_after
set left [near_limit_nets 5_4_after $slew_limit 1.0]
if {[dict size $left]} {
  file rename -force $build/5_4_fix.odb $build/reports/5_4_fix_failed.odb
  error "fix: [dict size $left] nets still over the slew or capacitance limit"
}
