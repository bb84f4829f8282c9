source flow/common.tcl
source flow/timing.tcl
set ::clock_tree_built 1
load_design $build/5_2_route.odb constraints/tsd_top_func.sdc
source flow/tsd_top/flow_bounds.tcl
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode [[ord::get_db] findMaster sg13g2_antennanp]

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

# nets still over the antenna rule, each with the gate pins that break it
proc antenna_violations {file} {
  check_antennas -report_file $file
  set found {}
  set net ""
  set pin ""
  foreach line [split [read [open $file]] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} { set net [string map {\\ {}} $name] }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} { set pin [string map {\\ {}} $name] }
    if {[string match *VIOLATED* $line] && $pin ne ""} { dict lappend found $net $pin }
  }
  return $found
}

# cells as routed, so that only new and resized ones move
foreach inst [$block getInsts] {
  set routed([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# The sign-off of top_route_18 read one pin over the capacitance limit
# (join_now of writer 9, 323 fF) and -0.051 ns of setup on cw_data[140]
# of group 2 into bank 10's A_MEN. Sizing and buffers close both.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -sequence unbuffer,sizeup,swap,buffer -max_utilization 85

# The core reset synchronizer's first stage missed removal by 0.025 ns in
# shift at the fast corner, from rst_n straight to its reset pin. A delay
# cell in front of that pin takes the reset's release later.
set reset_pin [get_pins u_core_reset_sync/stage1\$_DFF_PN0_/RESET_B]
lassign [[sta::sta_to_db_pin $reset_pin] getAvgXY] -> x y
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $reset_pin] -load_pins $reset_pin \
  -location [list [expr {$x / double($dbu) - 4.0}] [expr {$y / double($dbu)}]] -buffer_name eco_reset_delay -net_name eco_reset_delay

# The route's own rounds leave a net when repair_antennas places no diode
# for it (chain_in[582] of top_route_18, Metal2 at 465 against 200): two
# diodes go beside each gate pin that breaks the rule.
set diodes 0
dict for {name pins} [antenna_violations $build/reports/5_3_antennas_before.rpt] {
  set net [$block findNet $name]
  foreach pin [lsort -unique $pins] {
    set parts [split $pin /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    lassign [[$inst findITerm [lindex $parts end]] getAvgXY] -> x y
    for {set copy 0} {$copy < 2} {incr copy} {
      set cell [odb::dbInst_create $block $diode "eco_antenna_[incr diodes]"]
      $cell setLocation [expr {$x + $copy * 2 * $dbu}] $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
    }
  }
}
puts "ECO: $diodes antenna diodes"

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

# The router stops (DRT-1010) on short off-grid jogs that the main route
# drew to partition and bank pins, naming a few nets each time. Those nets
# lose their wires and the route starts again, for up to 40 rounds (twelve
# were not enough in run top_eco_2, and routing every net on a bank pin
# again only moved the stops to partition pins in top_eco_3).
proc route_again {options} {
  global build
  set block [ord::get_db_block]
  for {set round 0} {$round < 40} {incr round} {
    if {![catch {detailed_route {*}$options} message]} return
    set log [open $build/logs/5_3_eco.log]
    set text [read $log]
    close $log
    set destroyed 0
    foreach {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $text] {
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
