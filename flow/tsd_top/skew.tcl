source flow/common.tcl
source flow/timing.tcl
source flow/tsd_top/routing.tcl
set ::clock_tree_built 1
load_design $build/5_4_fix.odb constraints/tsd_top_func.sdc
source flow/tsd_top/flow_bounds.tcl
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
rename_nets_apart

# The tree is balanced on placement estimates. Routed and extracted as the
# sign-off extracts it, one-go run 6 read core_clk's skew at 0.897 ns against
# the specification's 0.8 in the flat clock report: the whole tree of lane
# tap 12 came 0.15 ns ahead of the other taps, and partitions 0 and 1 came
# 0.25 and 0.30 ns after the latest top register. This stage moves whole
# branches on the routed database: it takes a delay cell out of the pin chain
# of a partition that is late, and puts one ahead of a tap branch that is
# early. It also gives a smaller hold cell to a path that has little setup
# slack left where the hold slack allows it (out_ready into the output
# buffer read -0.019 ns in flat timing behind a 0.66 ns hold cell).
set skew_aim 0.70
set late_allowed 0.10
set setup_close 0.10
set margin 0.05
set fast_ratio 0.5
set delay_cells {
  0.12 sg13g2_buf_2
  0.28 sg13g2_dlygate4sd1_1
  0.34 sg13g2_dlygate4sd2_1
}

foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract_corners {tag} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $build/reports/${tag}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $build/reports/${tag}_fast.spef
  read_spef -corner slow $build/reports/${tag}_slow.spef
  read_spef -corner fast $build/reports/${tag}_fast.spef
  # port budgets follow the extracted tree, as in the sign-off
  read_constraints constraints/tsd_top_func.sdc
  source flow/tsd_top/flow_bounds.tcl
}

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF"} { error "skew: no arrival at [get_full_name $pin]" }
  return $time
}

proc cell_delay {inst} {
  set input [get_pins -quiet $inst/A]
  if {![llength $input]} { set input [get_pins $inst/CLK] }
  return [expr {[arrival [get_pins $inst/X]] - [arrival $input]}]
}

# partition core_clk latency inside the view
set view [lindex [lsearch -all -inline $::env(TSD_SLOW_LIBS) *tsd_group*] 0]
set text [read [open $view]]
set start [string first {pin("core_clk")} $text]
if {$start < 0} { error "skew: no core_clk pin in $view" }
if {![regexp -start $start {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> internal_min] ||
    ![regexp -start $start {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> internal_max]} {
  error "skew: no core_clk clock tree path in $view"
}
# The view's latency comes from the partition's own extraction and read
# 0.094 ns under the partition's latest register in the flat clock report of
# one-go run 6, which reads the sign-off's parasitics of both levels.
set view_allowance 0.10
set internal_min [expr {$internal_min + $view_allowance}]
set internal_max [expr {$internal_max + $view_allowance}]

# the first cell after a lane tap that a register's clock passes
proc is_tap {inst} { return [string match clk_tap_* [$inst getName]] }
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}
proc branch_of {net} {
  global branch_cache
  set name [$net getName]
  if {[info exists branch_cache($name)]} { return $branch_cache($name) }
  set branch ""
  set inst [driver_inst $net]
  if {$inst ne "NULL" && ![is_tap $inst]} {
    set input [clock_input $inst]
    if {$input ne "NULL"} {
      set above [driver_inst [$input getNet]]
      if {$above ne "NULL" && [is_tap $above]} {
        set branch [$inst getName]
      } else {
        set branch [branch_of [$input getNet]]
      }
    }
  }
  set branch_cache($name) $branch
  return $branch
}

# core_clk at the top's registers and banks by branch, and at each partition
proc clock_spread {} {
  global block internal_min internal_max
  set branches {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_group* $name]} continue
    set time [arrival $pin]
    set branch [branch_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$branch eq ""} { error "skew: no tap branch above $name" }
    if {![dict exists $branches $branch]} {
      dict set branches $branch [list $time $time $name]
    } else {
      lassign [dict get $branches $branch] low high first
      if {$time < $low} { set low $time; set first $name }
      if {$time > $high} { set high $time }
      dict set branches $branch [list $low $high $first]
    }
  }
  set partitions {}
  foreach index {0 1 2 3} {
    set time [arrival [get_pins u_group$index/core_clk]]
    dict set partitions $index [list [expr {$time + $internal_min}] [expr {$time + $internal_max}]]
  }
  return [list $branches $partitions]
}

proc report_spread {tag branches partitions} {
  set lows [lmap {name range} $branches { lindex $range 0 }]
  set highs [lmap {name range} $branches { lindex $range 1 }]
  set top_low [tcl::mathfunc::min {*}$lows]
  set top_high [tcl::mathfunc::max {*}$highs]
  set low $top_low
  set high $top_high
  dict for {index range} $partitions {
    lassign $range part_low part_high
    puts [format "skew %s: partition %d %.3f to %.3f ns" $tag $index $part_low $part_high]
    set low [expr {min($low, $part_low)}]
    set high [expr {max($high, $part_high)}]
  }
  dict for {name range} $branches {
    lassign $range branch_low branch_high first
    if {$branch_low < $low + 0.15} {
      puts [format "skew %s: branch %s %.3f to %.3f ns (%s)" $tag $name $branch_low $branch_high $first]
    }
  }
  puts [format "skew %s: top registers %.3f to %.3f ns, all sinks %.3f to %.3f ns, skew %.3f ns" \
    $tag $top_low $top_high $low $high [expr {$high - $low}]]
  return [list $top_high $low $high]
}

proc worst_slacks {tag} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "skew %s: worst setup %.4f ns, worst hold %.4f ns" $tag $setup $hold]
  return [list $setup $hold]
}

if {![info exists ::env(TSD_SKEW_EDITS)]} {
  extract_corners 5_5_before
  lassign [clock_spread] branches partitions
  lassign [report_spread before $branches $partitions] top_high low high
  set skew_before [expr {$high - $low}]
  lassign [worst_slacks before] setup_before hold_before
  set edits {}

  # late partitions lose the largest delay cell of their pin chain that
  # leaves them no earlier than the latest top register
  dict for {index range} $partitions {
    set late [expr {[lindex $range 1] - $top_high}]
    if {$late <= $late_allowed} continue
    set pin_net [[sta::sta_to_db_pin [get_pins u_group$index/core_clk]] getNet]
    set chain {}
    set inst [driver_inst $pin_net]
    while {$inst ne "NULL" && [llength $chain] < 12} {
      if {[string match clk_delay* [$inst getName]]} { lappend chain [$inst getName] }
      set input [clock_input $inst]
      if {$input eq "NULL"} break
      set inst [driver_inst [$input getNet]]
    }
    set best ""
    set best_delay 0
    foreach name $chain {
      set delay [cell_delay $name]
      if {$delay <= $late && $delay > $best_delay} {
        set best $name
        set best_delay $delay
      }
    }
    if {$best eq ""} continue
    set outputs [get_pins -quiet u_group$index/* -filter "direction==output"]
    set inputs [get_pins -quiet u_group$index/* -filter "direction==input"]
    set hold_room [tcl::mathfunc::min {*}[lmap pin $outputs {
      set slack [get_property $pin slack_min]
      expr {$slack eq "INF" || $slack eq "" ? 1e9 : $slack}
    }]]
    set setup_room [tcl::mathfunc::min {*}[lmap pin $inputs {
      set slack [get_property $pin slack_max]
      expr {$slack eq "INF" || $slack eq "" ? 1e9 : $slack}
    }]]
    if {$hold_room < $best_delay * $fast_ratio + $margin || $setup_room < $best_delay + $margin} {
      puts [format "skew: partition %d late by %.3f ns keeps %s (hold %.3f, setup %.3f ns)" \
        $index $late $best $hold_room $setup_room]
      continue
    }
    puts [format "skew: partition %d late by %.3f ns loses %s (%.3f ns)" $index $late $best $best_delay]
    lappend edits [list remove $best $best_delay]
    dict set partitions $index [lmap time $range { expr {$time - $best_delay} }]
  }

  # early branches get a delay cell ahead of them, the smallest that brings
  # them within the aim, if it keeps them under the new latest sink and
  # their registers' launch setup and capture hold allow it
  set high [tcl::mathfunc::max $top_high {*}[lmap {index range} $partitions { lindex $range 1 }]]
  dict for {branch range} $branches {
    lassign $range branch_low branch_high
    set short [expr {$high - $skew_aim - $branch_low}]
    if {$short <= 0} continue
    set choice ""
    foreach {delay cell} $delay_cells {
      if {$delay >= $short && $branch_high + $delay <= $high} {
        set choice $cell
        break
      }
    }
    if {$choice eq ""} {
      puts [format "skew: branch %s short by %.3f ns has no delay cell that fits" $branch $short]
      continue
    }
    set launch 1e9
    set capture 1e9
    foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[string match u_group* $name]} continue
      if {[branch_of [[sta::sta_to_db_pin $pin] getNet]] ne $branch} continue
      regsub {/[^/]+$} $name {} inst
      foreach output [get_pins -quiet $inst/* -filter "direction==output"] {
        set slack [get_property $output slack_max]
        if {$slack ne "INF" && $slack ne "" && $slack < $launch} { set launch $slack }
      }
      foreach data [get_pins -quiet $inst/* -filter "direction==input"] {
        if {[get_property $data is_clock]} continue
        set slack [get_property $data slack_min]
        if {$slack ne "INF" && $slack ne "" && $slack < $capture} { set capture $slack }
      }
    }
    set delay [dict get [lreverse $delay_cells] $choice]
    if {$launch < $delay + $margin || $capture < $delay * $fast_ratio + $margin} {
      puts [format "skew: branch %s short by %.3f ns left (setup %.3f, hold %.3f ns)" $branch $short $launch $capture]
      continue
    }
    puts [format "skew: branch %s short by %.3f ns gets %s" $branch $short $choice]
    lappend edits [list insert $branch $choice]
  }

  # hold cells on paths near the setup limit get the next smaller cell
  set smaller {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  set swapped {}
  # path objects do not outlive the next query, so their pins are copied first
  set close {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $setup_close] {
    lappend close [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]] \
      [lmap pin [[$path path] pins] { get_full_name $pin }]]
  }
  puts "skew: [llength $close] endpoints within $setup_close ns of the setup limit"
  foreach item $close {
    lassign $item end setup pins
    puts [format "skew: %s setup %.4f ns" $end $setup]
    foreach pin $pins {
      set pin [get_pins -quiet $pin]
      if {![llength $pin]} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {![string match hold* [file tail $name]]} continue
      set master [get_property $inst ref_name]
      if {![dict exists $smaller $master] || [dict exists $swapped $name]} continue
      set delay [cell_delay $name]
      set hold [get_property [get_pins $end] slack_min]
      if {$hold eq "INF" || $hold < $delay * $fast_ratio * 0.5 + $margin} {
        puts [format "skew: %s on the path to %s kept (hold %s ns)" $name $end $hold]
        continue
      }
      puts [format "skew: %s on the path to %s becomes %s" $name $end [dict get $smaller $master]]
      dict set swapped $name 1
      lappend edits [list swap $name [dict get $smaller $master]]
    }
  }

  set list $build/reports/5_5_edits.txt
  set channel [open $list w]
  puts $channel [list before $setup_before $hold_before $skew_before]
  foreach edit $edits { puts $channel $edit }
  close $channel
  puts "skew: [llength $edits] edits"
  if {[info exists ::env(TSD_SKEW_DRY)]} exit
  if {![llength $edits]} {
    file copy -force $build/5_4_fix.odb $build/5_5_skew.odb
    exit
  }
  set ::env(TSD_SKEW_EDITS) $list
  exec openroad -exit -no_init -threads [sta::thread_count] -log $build/logs/5_5_skew_edits.log flow/tsd_top/skew.tcl >@ stdout 2>@ stderr
  exit
}

# edits, in a session of their own so that the check reads only its own extraction
set edits {}
set channel [open $::env(TSD_SKEW_EDITS)]
while {[gets $channel line] >= 0} {
  switch -- [lindex $line 0] {
    before { lassign $line -> setup_before hold_before skew_before }
    remove - insert - swap { lappend edits $line }
    default { error "skew: unparsed edit line: $line" }
  }
}
close $channel

remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set rerouted {}
set count 0
foreach edit $edits {
  lassign $edit kind name value
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "skew: no cell $name" }
  switch -- $kind {
    remove {
      set input [[clock_input $inst] getNet]
      set output [[$inst findITerm X] getNet]
      foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
      }
      if {[$output getWire] ne "NULL"} { odb::dbWire_destroy [$output getWire] }
      odb::dbNet_destroy $output
      odb::dbInst_destroy $inst
      dict set rerouted [$input getName] 1
      puts "skew: $name taken out"
    }
    insert {
      incr count
      set input [clock_input $inst]
      set net [$input getNet]
      lassign [$input getAvgXY] -> x y
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $value] clk_skew_$count]
      $cell setLocation [expr {$x - round(6.0 * $dbu)}] $y
      $cell setPlacementStatus PLACED
      set output [odb::dbNet_create $block clk_skew_net_$count]
      $output setSigType CLOCK
      $input disconnect
      $input connect $output
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $output
      dict set rerouted [$net getName] 1
      dict set rerouted [$output getName] 1
      puts "skew: clk_skew_$count ($value) ahead of $name"
    }
    swap {
      $inst swapMaster [[ord::get_db] findMaster $value]
      puts "skew: $name is now $value"
    }
  }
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
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] 1
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "skew: [llength $edits] edits, [llength $changed] new or resized cells, [dict size $rerouted] nets routed again"
global_route -end_incremental
filler_placement $fill
global_connect
check_placement -verbose

set route_options [list -output_drc $build/reports/5_5_skew_drc.rpt -drc_report_iter_step 10 -verbose 1]
if {[catch {route_with_antennas $build/reports/5_5 $route_options $fill} message]} {
  write_db $build/reports/5_5_skew_failed.odb
  error $message
}
set drc_left 0
set channel [open $build/reports/5_5_skew_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*violation type} $line]} { incr drc_left }
}
close $channel
puts "skew: $drc_left routing violations after the detailed route"
if {$drc_left} {
  write_db $build/reports/5_5_skew_failed.odb
  error "skew: $drc_left routing violations after the detailed route"
}

# written ahead of the extraction, which drops the wires' patches
write_db $build/5_5_skew.odb
extract_corners 5_5_after
lassign [clock_spread] branches partitions
lassign [report_spread after $branches $partitions] top_high low high
lassign [worst_slacks after] setup hold
set failures {}
if {$high - $low > $skew_aim + $margin} { lappend failures [format "skew %.3f ns" [expr {$high - $low}]] }
if {$setup < min(0.0, $setup_before)} { lappend failures [format "setup %.4f ns" $setup] }
if {$hold < min(0.0, $hold_before)} { lappend failures [format "hold %.4f ns" $hold] }
if {[llength $failures]} {
  file rename -force $build/5_5_skew.odb $build/reports/5_5_skew_failed.odb
  error "skew: [join $failures {, }]"
}
