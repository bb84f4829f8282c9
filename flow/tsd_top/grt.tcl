source flow/common.tcl
source flow/timing.tcl
set ::clock_tree_built 1
load_design $build/4_2_shift.odb constraints/tsd_top_func.sdc
# routed lengths need only the sign-off corner's factor
set ::wire_cap_scale 1.12
source flow/wire_rc.tcl
source flow/tsd_top/flow_bounds.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The partition's abstract carries no antenna figures, so a net that crosses
# its edge can break the rule in the GDS while check_antennas passes. A diode
# goes beside each partition input and beside each gate that a partition
# output drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode {net x y} {
  global block diode count
  set inst [odb::dbInst_create $block $diode partition_diode_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsd_group"} continue
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] -> x y
      set x [expr {$x > $centre ? $x + 2 * $dbu : $x - 4 * $dbu}]
      add_diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT" || [[$load getInst] getMaster] eq $diode} continue
      if {[[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $net [expr {$x - 2 * $dbu}] $y
    }
  }
}
puts "partition diodes: $count"
global_connect
detailed_placement

# Signals on Metal2 to Metal5, Metal1 for pin access only, power on the two
# thick metals above. Metal2 and Metal3 give up about half their global capacity to
# pin access, which keeps detailed routing quick. The corridor is the only
# way along the slot past the banks, on Metal2 and Metal4, so those keep more
# than the usual share.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
pin_access

# The tree's root nets carry a double-spacing rule. Over the corridor the
# router then drops it one net at a time, each after a full round of
# congestion iterations, so the rules come off before routing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# first route, whose overflow the repairs below may still clear
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# repairs on global-route parasitics
estimate_parasitics -global_routing
report_setup_by_clock 5
# Extracted wires read up to a third more load than the router's estimate
# (49 capacitance misses in run top_signoff_1), hence the margins. The
# repeaters for wires over 800 um go in at placement only: here they added
# 1,374 buffers on routed lengths, and the setup repair after them stalled
# at -0.253 ns for 40 minutes (run top_grt_16), where without them it
# reached -0.062 ns in a few.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 30
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
detailed_placement
# The incremental router writes its congestion report under a garbled file
# name in the working folder, so it is given none.
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
# The sign-off read setup 0.9 ns worse than this estimate on the read
# select paths (run top_signoff_5), before the wire figures were scaled.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 80

# Chains of rebuffer cells stay in at this stage. Removing eight of them
# crashed the global router in its net merge (signal 11 in
# GlobalRouter::removeNet, release run of Release 1.0), where the same
# removal had passed on the same netlist in run top_route_20.

# Hold repair on the routes of removed buffers crashed (run top_grt_5), so
# the changed nets are routed again first. The incremental router stopped
# there with a heap underflow (GRT-0183, run top_grt_13), so the whole
# design is routed again.
detailed_placement
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
# Four scan paths in writer 8 missed hold by 0.020 ns at sign-off with 0.1
# here (run top_signoff_6).
repair_timing -hold -hold_margin 0.12 -max_utilization 80

# antennas, whose diodes go in before detailed routing
detailed_placement
global_route -congestion_iterations 30 -allow_congestion
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# The incremental rounds and the diodes left an overflow or two at the
# corner of bank 7, and the detailed router refuses congested guides
# (DRT-0352), so the repaired design is routed again whole, and the stage
# stops if anything still overflows.
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_1_congestion_timing.rpt -verbose
check_antennas -report_file $build/reports/5_1_antennas.rpt
global_connect
write_db $build/5_1_grt.odb

# Overflow in the corridor at the middle bank rows, where the read path and
# the ready and configuration wires all pass (the track budget in the plan).
set corridor_west 0
set corridor_east 1e12
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tsd_group"} { set corridor_west [expr {max($corridor_west, [[$inst getBBox] xMax])}] }
  if {[string match RM_IHPSG13_* $master]} { set corridor_east [expr {min($corridor_east, [[$inst getBBox] xMin])}] }
}
# the router writes no report when nothing overflows
set lines {}
if {[file exists $build/reports/5_1_congestion_timing.rpt]} {
  set report [open $build/reports/5_1_congestion_timing.rpt]
  set lines [split [read $report] \n]
  close $report
}
set corridor_items 0
foreach line $lines {
  if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\),\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
  if {$x1 * $dbu >= $corridor_west && $x0 * $dbu <= $corridor_east} { incr corridor_items }
}
puts "corridor congestion markers: $corridor_items of [llength $lines] lines in the report"

# Once the antenna repair has run, the router's estimate is gone (EST-0005),
# so the closing report uses placement parasitics and the repair logs above
# give the global-route figures.
estimate_parasitics -placement
report_setup_by_clock 10
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
