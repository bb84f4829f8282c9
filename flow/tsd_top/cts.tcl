source flow/common.tcl
source flow/timing.tcl
load_design $build/3_place.odb constraints/tsd_top_func.sdc
source flow/tsd_top/flow_bounds.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc by_index {insts} {
  set ranked {}
  foreach inst $insts {
    regexp {(\d+)$} [lindex [split [$inst getName] /] 0] -> index
    lappend ranked [list $index $inst]
  }
  return [lsort -integer -index 0 $ranked]
}

# corridor and lanes, from the placed partitions and banks
set groups {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsd_group"} { lappend groups $inst }
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend banks $inst }
}
set groups [by_index $groups]
set banks [by_index $banks]
set group_east 0.0
foreach item $groups { set group_east [expr {max($group_east, [microns [[[lindex $item 1] getBBox] xMax]])}] }
set bank_west 1e9
foreach item $banks { set bank_west [expr {min($bank_west, [microns [[[lindex $item 1] getBBox] xMin]])}] }
set trunk_x [expr {($group_east + $bank_west) / 2}]
foreach item $groups {
  lassign $item index inst
  set sums {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^cw_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    dict lappend sums [expr {4 * $index + $bit / 50}] [microns [lindex [$iterm getAvgXY] 2]]
  }
  dict for {track values} $sums {
    set lane($track) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}
set middle [expr {($lane(7) + $lane(8)) / 2}]
puts [format "trunk: x %.2f um between %.2f and %.2f, middle y %.2f um" $trunk_x $group_east $bank_west $middle]

# Repeaters along a clock wire longer than span: each is put in front of
# the load, working back towards the driver, so both sides of a branch point
# get the same number of stages.
set span 560.0
set trunk_cell sg13g2_buf_16
proc clock_leg {net load from to name} {
  global span trunk_cell
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {int(ceil(hypot($x1 - $x0, $y1 - $y0) / $span)) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {$x0 + ($x1 - $x0) * $step / ($count + 1.0)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / ($count + 1.0)}]
    set buffer [insert_buffer -buffer_cell $trunk_cell -net $net -load_pins $load -location [list $x $y] \
      -buffer_name ${name}_$step -net_name ${name}_$step]
    set load [get_pins [get_full_name $buffer]/A]
  }
  return $load
}
proc clock_node {net loads at name} {
  global trunk_cell
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $net -load_pins $loads -location $at \
    -buffer_name $name -net_name $name]
  return [get_pins [get_full_name $buffer]/A]
}

# the clock mux at the middle of the corridor, where both trunks start
set mux [$block findInst u_core_clock_mux/u_mux]
$mux setLocation [expr {round(($trunk_x + 3.0) * $dbu)}] [expr {round($middle * $dbu)}]
$mux setPlacementStatus PLACED

# clk taps, one per lane, each with the registers and gates nearest to it.
# The aligner and the output buffer sit between lanes 7 and 8, where the two
# halves of the trunk part at its root. Each unit stays whole on the tap
# nearest its middle, so that its paths see on-chip variation only below
# that tap (top_cts_17 lost 0.38 ns on rc and done when split).
set unit_y {}
foreach unit {u_aligner u_output_buffer} {
  set values {}
  foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![string match $unit/* [[$iterm getInst] getName]]} continue
    lappend values [microns [lindex [$iterm getAvgXY] 2]]
  }
  if {[llength $values]} { dict set unit_y $unit [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
}
set sinks {}
foreach iterm [[$block findNet clk] getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set y [microns [lindex [$iterm getAvgXY] 2]]
  set unit [lindex [split [[$iterm getInst] getName] /] 0]
  if {[dict exists $unit_y $unit]} { set y [dict get $unit_y $unit] }
  set nearest 0
  for {set track 1} {$track < 16} {incr track} {
    if {abs($lane($track) - $y) < abs($lane($nearest) - $y)} { set nearest $track }
  }
  dict lappend sinks $nearest [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set taps {}
for {set track 0} {$track < 16} {incr track} {
  set tap [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -net clk -load_pins [dict get $sinks $track] \
    -location [list $trunk_x $lane($track)] -buffer_name clk_tap_$track -net_name clk_tap_$track]]
  lappend taps [get_full_name [get_nets -of_objects [get_pins $tap/X]]]
  set tap_input($track) [get_pins $tap/A]
  set tap_cell($track) $tap
  set tap_track($tap) $track
  puts "lane $track: [llength [dict get $sinks $track]] sinks at y [format %.2f $lane($track)]"
}

# Clock gates and banks ride on their lane's tap, ahead of the local tree:
# the gates through a buffer for every seven, so the gated registers come out
# level with the free ones, and each bank through a buffer beside its clock
# pin. The riders come off the tap while the local trees are built.
set riders {}
for {set track 0} {$track < 16} {incr track} {
  set tap_net [lindex $taps $track]
  set gates {}
  set bank {}
  foreach pin [get_pins -of_objects [get_nets $tap_net] -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "sg13g2_slgcp_1"} { lappend gates [list [microns [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2]] $pin] }
    if {[string match RM_IHPSG13_* $cell]} { set bank $pin }
  }
  set gates [lsort -real -index 0 $gates]
  for {set first 0} {$first < [llength $gates]} {incr first 7} {
    set group [lrange $gates $first [expr {$first + 6}]]
    set y [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $tap_net -load_pins [lmap item $group { lindex $item 1 }] \
      -location [list [expr {$trunk_x + 20.0}] $y] -buffer_name clk_gates_$track -net_name clk_gates_$track]
    lappend riders [list $tap_net [sta::sta_to_db_pin [get_pins [get_full_name $buffer]/A]]]
  }
  lassign [[sta::sta_to_db_pin $bank] getAvgXY] -> x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $tap_net -load_pins $bank \
    -location [list [microns $x] [expr {[microns $y] - 14.0}]] -buffer_name clk_bank_$track -net_name clk_bank_$track]
  set bank_buffer($track) [get_full_name $buffer]
  lappend riders [list $tap_net [sta::sta_to_db_pin [get_pins $bank_buffer($track)/A]]]
}
foreach rider $riders { [lindex $rider 1] disconnect }

# clk trunk, a balanced binary tree along the corridor from the mux to the taps
set level {}
for {set track 0} {$track < 16} {incr track} {
  lappend level [list $lane($track) $tap_input($track)]
}
set depth 3
while {[llength $level] > 1} {
  set next {}
  foreach {north south} $level {
    set y [expr {([lindex $north 0] + [lindex $south 0]) / 2}]
    set name clk_trunk_${depth}_[llength $next]
    set loads {}
    foreach child [list $north $south] {
      lappend loads [clock_leg clk [lindex $child 1] [list $trunk_x $y] [list $trunk_x [lindex $child 0]] \
        ${name}_[expr {$child eq $north ? "n" : "s"}]]
    }
    lappend next [list $y [clock_node clk $loads [list $trunk_x $y] $name]]
  }
  set level $next
  incr depth -1
}
clock_node clk [lindex $level 0 1] [list [expr {$trunk_x - 3.0}] [expr {$middle - 4.0}]] clk_root

# Partition branches of core_clk and scan_clk: a node between each pair of
# partitions, then one leg to each partition's pin, the same length for all
# four. The mux takes its input at the root, beside the branch.
foreach clock {core_clk scan_clk} {
  set box [[$block findBTerm $clock] getBBox]
  set port_xy [list [microns [$box xMin]] [microns [$box yMin]]]
  set loads {}
  foreach {north south} {0 1 2 3} {
    set y [expr {($lane([expr {4 * $north + 3}]) + $lane([expr {4 * $south}])) / 2}]
    set legs {}
    foreach index [list $north $south] {
      set inst [lindex $groups $index 1]
      lassign [[$inst findITerm $clock] getAvgXY] -> pin_x pin_y
      set pin [get_pins u_group$index/$clock]
      set at [list [expr {[microns $pin_x] + 8.0}] [microns $pin_y]]
      set pin [clock_node $clock $pin $at ${clock}_pin_$index]
      set pin_buffer($clock,$index) [get_full_name [get_cells -of_objects $pin]]
      lappend legs [clock_leg $clock $pin [list $trunk_x $y] $at ${clock}_leg_$index]
    }
    lappend loads [clock_leg $clock [clock_node $clock $legs [list $trunk_x $y] ${clock}_branch_$north] \
      [list $trunk_x $middle] [list $trunk_x $y] ${clock}_trunk_$north]
  }
  lappend loads [get_pins u_core_clock_mux/u_mux/[expr {$clock eq "core_clk" ? "A0" : "A1"}]]
  set root [clock_node $clock $loads [list [expr {$trunk_x - 6.0}] $middle] ${clock}_root]
  clock_leg $clock $root $port_xy [list [expr {$trunk_x - 6.0}] $middle] ${clock}_feed
}

# each group clock straight from its west pin to its partition
foreach item $groups {
  lassign $item index inst
  lassign [[$inst findITerm grp_clk] getAvgXY] -> pin_x pin_y
  insert_buffer -buffer_cell sg13g2_buf_8 -net grp_clk$index -load_pins [get_pins u_group$index/grp_clk] \
    -location [list [expr {[microns $pin_x] - 10.0}] [microns $pin_y]] -buffer_name grp_clk${index}_pin -net_name grp_clk${index}_pin
}
detailed_placement

# Local trees below the taps and below every clock gate, eight sinks a leaf
# because the Liberty fanout limit binds clock nets too. The tree builder
# skips a net whose driver is one of its own buffer cells, so the taps are
# sg13g2_buf_8 and the local trees use the other sizes.
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lappend gated [[[$inst findITerm GCLK] getNet] getName]
}
set roots $gated
foreach tap $taps {
  if {[[$block findNet $tap] getITermCount] > 1} { lappend roots $tap }
}
clock_tree_synthesis -clk_nets [join $roots] -buf_list {sg13g2_buf_4 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100

foreach rider $riders {
  lassign $rider net pin
  $pin connect [$block findNet $net]
}
set_propagated_clock [all_clocks]
detailed_placement

# Balance at the slow corner. Every branch that leaves a lane tap (the local
# tree's root, each buffer of clock gates, each bank buffer) and every
# partition pin gets its own delay cells in front of it, one a round, the
# largest that does not overshoot. Registers aim at the middle of the latest
# branch of the first round, partitions at it less the internal latency of
# their view, and banks at it less the planned lead, which gives the bank's
# write hold and read path that much margin. The lead was 0.6 ns until the
# routed registers spread over 0.58 ns and the banks took core_clk's skew to
# 1.07 ns (clock report on the layout of top_signoff_1), and 0.3 ns until the
# same report read 0.867 ns on the layout of top_route_15.
set bank_lead 0.2
set tolerance 0.06
set delays {
  0.70 sg13g2_dlygate4sd3_1
  0.40 sg13g2_dlygate4sd2_1
  0.28 sg13g2_dlygate4sd1_1
  0.10 sg13g2_buf_2
}
set view [lindex [lsearch -all -inline $::env(TSD_SLOW_LIBS) *tsd_group*] 0]
set text [read [open $view]]
set start [string first {pin("core_clk")} $text]
regexp -start $start {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> internal_min
regexp -start $start {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> internal_max
set internal [expr {($internal_min + $internal_max) / 2}]
puts [format "partition core_clk internal latency %.3f to %.3f ns" $internal_min $internal_max]

# registers wired straight to a tap get a branch buffer of their own
foreach tap_net $taps {
  set direct {}
  foreach iterm [[$block findNet $tap_net] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend direct [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $direct]} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net $tap_net -load_pins $direct -buffer_name clk_direct -net_name clk_direct
  }
}

# Each register's branch: its clock gate, or else the cell that its clock
# path leaves the tap net by. The gates of a lane share one buffer, and
# aligning only that buffer's middle left the gated registers 0.33 ns ahead
# of the partitions' read registers (core_clk skew 0.828 ns, flat clock
# report on top_route_18), so each gate is balanced on its own.
set tap_nets {}
foreach tap_net $taps { dict set tap_nets $tap_net 1 }
proc branch_of {net} {
  global branch_cache tap_nets
  set name [$net getName]
  if {[info exists branch_cache($name)]} { return $branch_cache($name) }
  set branch ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set branch [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    if {[dict exists $tap_nets [[$input getNet] getName]]} {
      set branch [$inst getName]
    } else {
      set branch [branch_of [$input getNet]]
    }
  }
  set branch_cache($name) $branch
  return $branch
}
proc branch_input {branch} {
  set pin [get_pins -quiet $branch/A]
  if {[llength $pin]} { return $pin }
  return [get_pins $branch/CLK]
}
set branch_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set branch [branch_of [$clock_pin getNet]]
  if {$branch ne ""} { dict lappend branch_pins $branch [get_pins [$inst getName]/CLK] }
}
puts "branches: [dict size $branch_pins] off the taps"

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
for {set round 1} {$round <= 16} {incr round} {
  estimate_parasitics -placement
  set places {}
  dict for {branch pins} $branch_pins {
    set times [lmap pin $pins { arrival $pin }]
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    dict set places $branch [list $middle [branch_input $branch]]
  }
  foreach index {0 1 2 3} {
    dict set places group$index [list [expr {[arrival [get_pins u_group$index/core_clk]] + $internal}] \
      [get_pins $pin_buffer(core_clk,$index)/A]]
  }
  if {$round == 1} { set target [tcl::mathfunc::max {*}[lmap {name place} $places { lindex $place 0 }]] }
  for {set track 0} {$track < 16} {incr track} {
    dict set places bank$track [list [expr {[arrival [get_pins u_bank$track/u_sram/A_CLK]] + $bank_lead}] \
      [get_pins $bank_buffer($track)/A]]
  }
  set inserted 0
  dict for {name place} $places {
    lassign $place time pin
    set short [expr {$target - $time}]
    if {$short < $tolerance} continue
    foreach {delay cell} $delays {
      if {$delay > $short + 0.02} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {[microns $x] - 6.0}] [microns $y]] -buffer_name clk_delay -net_name clk_delay
      incr inserted
      break
    }
  }
  set times [lmap {name place} $places { if {[string match bank* $name]} continue; lindex $place 0 }]
  puts [format "balance round %d: target %.3f ns, branches from %.3f to %.3f ns, %d delay cells" \
    $round $target [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $inserted]
  if {!$inserted} break
}
detailed_placement
global_connect

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints constraints/tsd_top_func.sdc
source flow/tsd_top/flow_bounds.tcl
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew
report_setup_by_clock 10
report_worst_slack -min

# setup and hold at both corners
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 80
remove_buffer_chains
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1 -max_utilization 80
detailed_placement

# Hold buffers at the partitions' cw_data ports and on out_ready took setup
# from +0.10 to -0.37 ns once legalized (run top_cts_fix_2), so setup is
# repaired again on the legal placement, keeping the hold buffers.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -max_utilization 80
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1 -max_utilization 80
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_setup_by_clock 20
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}

write_db $build/4_cts.odb
