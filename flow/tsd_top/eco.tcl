source flow/common.tcl
source flow/timing.tcl
set ::clock_tree_built 1
load_design $build/5_2_route.odb constraints/tsd_top_func.sdc
source flow/tsd_top/flow_bounds.tcl
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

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
report_setup_by_clock 10
report_worst_slack -min

# cells as routed, so that only new and resized ones move
foreach inst [$block getInsts] {
  set routed([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# The sign-off of top_route_18 read one pin over the capacitance limit
# (join_now of writer 9, 323 fF on a long wire to the aligner, where global
# routing had estimated under 210 fF) and -0.051 ns of setup on cw_data[140]
# of group 2 into bank 10's A_MEN. Sizing and buffers on the extracted
# parasitics close both kinds.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -sequence unbuffer,sizeup,swap,buffer -max_utilization 85
repair_timing -hold -hold_margin 0.03 -max_utilization 85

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

# every net on a changed cell is routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt

# With blocks off the top's tracks the router stopped (DRT-1010) on the
# short off-grid jogs that the main route drew to their pins, a few nets each
# time, and did not converge (runs top_eco_2 to top_eco_4). The blocks now
# sit on the tracks. A net that the router still names, for a jog or for a
# pin without access (DRT-1231), loses its wires and the route starts again.
proc route_again {options} {
  global build
  set block [ord::get_db_block]
  set seen [file size $build/logs/5_3_eco.log]
  for {set round 0} {$round < 40} {incr round} {
    if {![catch {detailed_route {*}$options} message]} return
    set log [open $build/logs/5_3_eco.log]
    seek $log $seen
    set text [read $log]
    set seen [tell $log]
    close $log
    set destroyed 0
    foreach {match name} [regexp -all -inline {DRT-(?:1010|1231)\][^\n]* net (\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {$destroyed == 0} { error $message }
    puts "ECO: $destroyed nets with off-grid jogs routed again"
  }
  error "ECO: the router still stops on off-grid jogs"
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_options [list -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1]
route_again $route_options
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 20
  filler_placement $fill
  global_connect
  route_again $route_options
}
check_antennas -report_file $build/reports/5_3_antennas.rpt

write_db $build/5_3_eco.odb
