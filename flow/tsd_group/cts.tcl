source flow/common.tcl
source flow/timing.tcl
source flow/clock_tree.tcl
source flow/tsd_group/shift_hold.tcl
load_design $build/3_place.odb constraints/tsd_group_func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc move_inst {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree builder places each clock mux at the centre of its own tree.
foreach port {grp_clk core_clk} {
  set clock_mux($port) [[[lindex [[$block findNet $port] getITerms] 0] getInst] getName]
}

# each clock gate at the centre of the registers it drives
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {$sinks} { move_inst $inst [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] }
}
detailed_placement

# Trees below every mux and gate, leaves clustered by eight because the
# Liberty fanout limit of 8 binds clock nets too, and buffers every 150 um
# on the long runs of the tall outline.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 150 -balance_levels
set_propagated_clock [all_clocks]
detailed_placement
foreach port {grp_clk core_clk} {
  puts "clock mux $clock_mux($port) at [[$block findInst $clock_mux($port)] getLocation]"
}

# Tree delay below each mux, from its functional clock input to the mean of
# its registers. In shift both muxes pass scan_clk to the same trees.
estimate_parasitics -placement
proc arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
  return [expr {$path eq "NULL" ? 0.0 : [sta::time_sta_ui [$path arrival]]}]
}
proc mean_latency {clock} {
  set values [dict values [register_latencies $clock]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set group_mux $clock_mux(grp_clk)
set read_mux $clock_mux(core_clk)
set group_tree [expr {[mean_latency grp_clk] - [arrival $group_mux/A0]}]
set read_tree [expr {[mean_latency core_clk] - [arrival $read_mux/A0]}]
puts [format "tree below the muxes: grp_clk %.3f ns, core_clk %.3f ns" $group_tree $read_tree]

# scan_clk is timed here by a probe clock, which the constraints drop again
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_probe -period 20.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]

# The scan_clk pin sits on the east edge with core_clk, so its run to the
# grp_clk mux on the west edge gets a buffer every 150 um.
lassign [port_centre scan_clk] port_x port_y
lassign [[$block findInst $group_mux] getLocation] mux_x mux_y
set load $group_mux/A1
set index 0
for {set x [expr {$mux_x + 20 * $dbu}]} {$x < $port_x - 75 * $dbu} {set x [expr {$x + 150 * $dbu}]} {
  set y [expr {$mux_y + ($port_y - $mux_y) * ($x - $mux_x) / double($port_x - $mux_x)}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $load] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name scan_clk_repeater -net_name scan_clk_group]
  set load [get_full_name $buffer]/A
  incr index
}

# The core_clk tree is shorter, so the scan_clk branch to its mux is delayed
# until both domains are clocked together in shift, within half a delay cell.
# Otherwise the core side's port registers would sit far from the mean.
estimate_parasitics -placement
set load $read_mux/A1
lassign [[$block findInst $read_mux] getLocation] mux_x mux_y
set index 0
while 1 {
  set late [expr {[arrival $group_mux/A1] + $group_tree - [arrival $read_mux/A1] - $read_tree}]
  puts [format "scan_clk to the core domain %.3f ns early" $late]
  if {$late < 0.25 || $index >= 12} break
  set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $load] \
    -location [list [expr {$mux_x / double($dbu) - 6.0 * ($index + 1)}] [expr {$mux_y / double($dbu)}]] \
    -buffer_name scan_clk_delay -net_name scan_clk_read]
  set load [get_full_name $buffer]/A
  incr index
  estimate_parasitics -placement
}
delete_clock [get_clocks scan_probe]
detailed_placement

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints constraints/tsd_group_func.sdc
estimate_parasitics -placement
report_clock_tree {grp_clk core_clk}
report_setup_by_clock 5

# In shift the group reset releases both reset synchronizers straight from
# the pin with no minimum delay, which misses removal at the fast corner by
# about 25 ps, so the pin first passes a delay cell.
set reset_loads [get_pins -of_objects [get_nets grp_rst_n] -filter "direction == input"]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $reset_loads -buffer_name grp_rst_n_delay -net_name grp_rst_n_delayed

# setup, then hold at both corners with some margin for extraction
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 80
remove_buffer_chains
detailed_placement
estimate_parasitics -placement
shift_hold_budgets
repair_timing -hold -hold_margin 0.06 -max_utilization 80
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree {grp_clk core_clk}
report_setup_by_clock 10
report_worst_slack -min
report_tns -min

write_db $build/4_cts.odb
